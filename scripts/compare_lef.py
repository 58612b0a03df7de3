#!/usr/bin/env python3
"""Holds an abstract's footprint to a released one's.

    compare_lef.py --released OLD.lef --lef NEW.lef --macro NAME

Compared: the macro's class, origin and size, and each pin's direction, use
and port shapes (layer and rectangle). Obstructions follow the routing and
are not compared. Every difference is a line 'FAIL: ...'.
"""
import argparse
import sys


def read_macro(path, name):
    words = open(path).read().replace(";", " ; ").split()
    try:
        start = next(i for i in range(len(words) - 1) if words[i] == "MACRO" and words[i + 1] == name)
    except StopIteration:
        raise SystemExit(f"FAIL: {path} has no MACRO {name}")
    macro = {"class": None, "origin": None, "size": None, "pins": {}}
    i = start + 2
    pin = None
    layer = None
    while i < len(words):
        word = words[i]
        if word == "END" and words[i + 1] == name and pin is None:
            return macro
        if pin is None:
            if word == "CLASS":
                macro["class"] = words[i + 1]
            elif word == "ORIGIN":
                macro["origin"] = (words[i + 1], words[i + 2])
            elif word == "SIZE":
                macro["size"] = (words[i + 1], words[i + 3])
            elif word == "PIN":
                pin = words[i + 1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif word == "OBS":
                while words[i] != "END":
                    i += 1
        else:
            entry = macro["pins"][pin]
            if word == "END" and words[i + 1] == pin:
                entry["shapes"].sort()
                pin = None
                i += 2
                continue
            if word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "LAYER":
                layer = words[i + 1]
            elif word == "RECT":
                entry["shapes"].append((layer, tuple(float(v) for v in words[i + 1:i + 5])))
        i += 1
    raise SystemExit(f"FAIL: {path}: MACRO {name} has no END")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()
    old = read_macro(args.released, args.macro)
    new = read_macro(args.lef, args.macro)
    fails = []
    for key in ("class", "origin", "size"):
        if old[key] != new[key]:
            fails.append(f"{key} {new[key]} against the released {old[key]}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            fails.append(f"pin {pin} is missing")
        elif pin not in old["pins"]:
            fails.append(f"pin {pin} is not in the released abstract")
        else:
            for key in ("direction", "use", "shapes"):
                if old["pins"][pin][key] != new["pins"][pin][key]:
                    fails.append(f"pin {pin}: {key} {new['pins'][pin][key]} against the released {old['pins'][pin][key]}")
    for line in fails:
        print("FAIL:", line)
    print(f"{'FAIL' if fails else 'PASS'}: footprint of {args.macro} in {args.lef} against {args.released}: "
          f"size {' x '.join(new['size'] or ('?', '?'))}, {len(new['pins'])} pins, {len(fails)} differences")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
