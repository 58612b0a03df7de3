#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUPPLY = {"POWER", "GROUND"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


# ------------------------------------------------------------------ LEF
def lef_tokens(text):
    return re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()


def read_lef(path, design):
    """SIZE, pins ({name: {direction, use, shapes}}) and obstructed layers of the macro."""
    tokens = lef_tokens(pathlib.Path(path).read_text())
    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == design)
    except StopIteration:
        return None
    macro = {"size": None, "pins": {}, "obstructions": set()}
    index = start + 2
    section, pin, layer = None, None, None
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            name = tokens[index + 1] if index + 1 < len(tokens) else ""
            if name == design:
                break
            if section == "pin" and name == pin:
                section, pin = None, None
                index += 2
                continue
            if section == "obs":
                section = None
            index += 1
            continue
        if word == "SIZE" and section is None:
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 5
            continue
        if word == "PIN":
            section, pin, layer = "pin", tokens[index + 1], None
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            continue
        if word == "OBS":
            section, layer = "obs", None
            index += 1
            continue
        if section == "pin" and word in ("DIRECTION", "USE"):
            macro["pins"][pin][word.lower()] = tokens[index + 1]
            index += 3
            continue
        if section in ("pin", "obs") and word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            continue
        if section in ("pin", "obs") and word in ("RECT", "POLYGON"):
            end = tokens.index(";", index)
            numbers = [float(value) for value in tokens[index + 1:end] if value not in ("MASK", "ITERATE")]
            if tokens[index + 1] == "MASK":
                numbers = numbers[1:]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
            if section == "pin":
                macro["pins"][pin]["shapes"].append((layer, box))
            else:
                macro["obstructions"].add(layer)
            index = end + 1
            continue
        index += 1
    return macro


# ------------------------------------------------------------------ DEF
def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


# DEF orientations as (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die box, pins ({name: {net, use, shapes}}) and the layers of the wiring, in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))] if die else []
    box = None
    if points:
        xs, ys = [x for x, _ in points], [y for _, y in points]
        box = tuple(value / scale for value in (min(xs), min(ys), max(xs), max(ys)))

    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = {"net": name, "use": "SIGNAL", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" and pending:
                # a port without its own placement takes none
                pending = []
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = []
                step = index + 2
                while len(numbers) < 4 and step < len(words):
                    if words[step] == "(":
                        numbers += [int(words[step + 1]), int(words[step + 2])]
                        step += 4
                    else:
                        step += 1
                pending.append((layer, numbers))
                index = step
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [ORIENT[orient](*point) for point in ((x0, y0), (x1, y1))]
                    xs, ys = [x + cx for cx, _ in corners], [y + cy for _, cy in corners]
                    pin["shapes"].append((layer, tuple(value / scale for value in (min(xs), min(ys), max(xs), max(ys)))))
                pending = []
                index += 6
                continue
            index += 1
        pins[name] = pin

    wiring = set()
    for section in ("SPECIALNETS", "NETS"):
        wiring.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\w+)", def_section(text, section)))
    return box, pins, wiring


# ------------------------------------------------------------------ netlist
def read_ports(path, design):
    """{port bit: direction} of the design's module."""
    text = pathlib.Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(design), text, re.M)
    if not start:
        return None
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(body):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if high:
                first, last = int(high), int(low)
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
            else:
                ports[name] = DIRECTIONS[direction]
    return ports


# ------------------------------------------------------------------ checks
def inside(inner, outer, slack=0.0005):
    return all(inner[i] >= outer[i] - slack for i in (0, 1)) and all(inner[i] <= outer[i] + slack for i in (2, 3))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(args):
    findings = []
    lef = read_lef(args.lef, args.design)
    if lef is None:
        return [f"{args.lef} has no MACRO {args.design}"], {}
    ports = read_ports(args.netlist, args.design)
    if ports is None:
        return [f"{args.netlist} has no module {args.design}"], {}
    die, def_pins, wiring = read_def(args.definition)
    if die is None:
        return [f"{args.definition} has no DIEAREA"], {}

    # SIZE
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] is None:
        findings.append("size: the abstract has no SIZE")
    elif abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        findings.append(f"size: the abstract is {lef['size'][0]:g} x {lef['size'][1]:g} um, "
                        f"the die {width:g} x {height:g} um")

    # PINS
    for name in sorted(ports):
        if name not in lef["pins"]:
            findings.append(f"pins: {name} of the netlist is missing")
    for name, pin in sorted(lef["pins"].items()):
        if name not in ports:
            findings.append(f"pins: {name} is no port of the netlist")
            continue
        if not pin["shapes"]:
            findings.append(f"pins: {name} has no shape")
        if pin["direction"] != ports[name]:
            findings.append(f"pins: {name} is {pin['direction']} in the abstract, {ports[name]} in the netlist")

    # SUPPLIES
    for name, pin in sorted(def_pins.items()):
        if pin["use"] not in SUPPLY:
            continue
        if name not in lef["pins"]:
            if name not in ports:
                findings.append(f"supply: {name} of the layout is missing")
        elif lef["pins"][name]["use"] != pin["use"]:
            findings.append(f"supply: {name} is USE {lef['pins'][name]['use']} in the abstract, not {pin['use']}")
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in SUPPLY and def_pins.get(name, {}).get("use") not in SUPPLY:
            findings.append(f"supply: {name} is USE {pin['use']} in the abstract but no supply pin of the layout")

    # NETS AND SHAPES
    nets = {}
    for name, pin in def_pins.items():
        nets.setdefault(pin["net"], []).append(name)
    for net, names in sorted(nets.items()):
        if len(names) > 1:
            findings.append(f"nets: pins {', '.join(sorted(names))} share net {net}")
    for name, pin in sorted(def_pins.items()):
        if name not in lef["pins"]:
            continue
        theirs = [(layer, tuple(v - die[i % 2] for i, v in enumerate(box))) for layer, box in pin["shapes"]]
        ours = lef["pins"][name]["shapes"]
        for layer, box in theirs:
            if not any(layer == other and inside(box, shape) for other, shape in ours):
                findings.append(f"shapes: {name} on {layer} at {box} of the layout is not in the abstract")
                break
        for layer, box in ours:
            if not any(layer == other and overlaps(box, shape) for other, shape in theirs):
                findings.append(f"shapes: {name} on {layer} at {box} in the abstract is no pin of the layout")
                break

    # OBSTRUCTIONS
    for layer in sorted(wiring - lef["obstructions"]):
        findings.append(f"obstructions: none on {layer}, which the layout's wires use")

    counts = {"pins": len(lef["pins"]), "supply": sum(1 for pin in lef["pins"].values() if pin["use"] in SUPPLY),
              "obstructed": ", ".join(sorted(lef["obstructions"])), "size": lef["size"]}
    return findings, counts


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF abstract to the netlist and layout that it stands for.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog with the supply ports")
    parser.add_argument("--def", dest="definition", required=True)
    args = parser.parse_args()

    missing = [path for path in (args.lef, args.netlist, args.definition) if not pathlib.Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {' '.join(missing)}")
        sys.exit(1)
    findings, counts = check(args)
    for finding in findings:
        print(f"FAIL: {finding}")
    if counts:
        size = counts["size"]
        print(f"{args.lef}: {size[0]:g} x {size[1]:g} um, {counts['pins']} pins ({counts['supply']} supply), "
              f"obstructions on {counts['obstructed'] or 'no layer'}")
    print(f"abstract check of {args.design}: {'FAIL' if findings else 'PASS'}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
