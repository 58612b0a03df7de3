#!/usr/bin/env python3
"""Compares a layout's floorplan with a released one, from two DEFs.

    scripts/compare_floorplan.py --released OLD.def --def NEW.def [--macro PATTERN ...]

Compared: the die, the signal pins (layer, shape, place and orientation, so
also their order along each edge) and the macros whose names match a pattern
(master, place, orientation). Every difference is printed as FAIL; the last
line is PASS or FAIL with the counts. A DEF that lacks a section fails.
"""
import argparse
import fnmatch
import re
import sys


def section(text, name, path):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        sys.exit(f"FAIL: {path} has no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not die or not units:
        sys.exit(f"FAIL: {path} has no DIEAREA or UNITS")
    count, body = section(text, "PINS", path)
    pins = {}
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(.*?);", body, re.S):
        item = match.group(2)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        shapes = tuple(re.findall(r"LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", item))
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        pins[match.group(1)] = (shapes, (place.group(2), place.group(3), place.group(4)) if place else None)
    if len(re.findall(r"^\s*-\s+\S+\s+\+\s+NET", body, re.M)) != count:
        sys.exit(f"FAIL: {path}: PINS {count} does not match the pins read")
    _, comps = section(text, "COMPONENTS", path)
    macros = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", comps, re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        macros[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return " ".join(die.group(1).split()), units.group(1), pins, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--def", dest="new", required=True)
    parser.add_argument("--macro", action="append", default=[], help="instance name pattern")
    args = parser.parse_args()
    old_die, old_units, old_pins, old_comps = read(args.released)
    new_die, new_units, new_pins, new_comps = read(args.new)
    fails = []
    if old_units != new_units:
        fails.append(f"units {old_units} against {new_units}")
    if old_die != new_die:
        fails.append(f"die {new_die} against {old_die}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            fails.append(f"pin {name} missing")
        elif name not in old_pins:
            fails.append(f"pin {name} is new")
        elif old_pins[name] != new_pins[name]:
            fails.append(f"pin {name}: {new_pins[name]} against {old_pins[name]}")
    patterns = args.macro or ["*"]
    old_macros = {n: v for n, v in old_comps.items() if any(fnmatch.fnmatch(n, p) for p in patterns)}
    new_macros = {n: v for n, v in new_comps.items() if any(fnmatch.fnmatch(n, p) for p in patterns)}
    if not old_macros:
        fails.append(f"no instance of the released floorplan matches {' '.join(patterns)}")
    for name in sorted(set(old_macros) | set(new_macros)):
        if name not in new_macros:
            fails.append(f"macro {name} missing")
        elif name not in old_macros:
            fails.append(f"macro {name} is new")
        elif old_macros[name] != new_macros[name]:
            fails.append(f"macro {name}: {new_macros[name]} against {old_macros[name]}")
    for line in fails:
        print("FAIL:", line)
    print(f"die {new_die}; {len(new_pins)} signal pins; {len(new_macros)} macros")
    verdict = "FAIL" if fails else "PASS"
    print(f"{verdict}: {len(fails)} differences in the die, {len(old_pins)} pins and {len(old_macros)} macros of {args.released}")
    sys.exit(1 if fails else 0)


if __name__ == "__main__":
    main()
