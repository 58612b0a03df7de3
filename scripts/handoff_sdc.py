#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import tomllib

# Sign-off's port-budget helper stays a source line: every machine that runs
# sign-off has it at this path, and the SDC needs its procedures.
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")
GUARD = re.compile(r"^if \{!\[info exists ::rdc_no_driving_cell\] \|\| !\$::rdc_no_driving_cell\} \{\s*$")


class Failure(Exception):
    pass


def modes(config):
    """The [[mode]] entries of a configuration and of the files it includes
    (paths from the project's root)."""
    settings = tomllib.loads(config.read_text())
    found = list(settings.get("mode", []))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found += modes(pathlib.Path(name))
    return found


def mode_files(config, mode):
    """The SDC files of a mode, in the order that sign-off reads them."""
    for entry in modes(config):
        if entry.get("name") == mode:
            files = entry.get("sdc", [])
            if not files:
                raise Failure(f"{config}: mode {mode} names no SDC")
            return [pathlib.Path(name) for name in files]
    raise Failure(f"{config} has no [[mode]] named {mode}")


def expand(path, driving_cell, found):
    """The file's lines with the files that it sources beside itself written
    in, and its driver guard resolved."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if GUARD.match(line):
            found["guard"] += 1
            end = index + 1
            while end < len(lines) and lines[end] != "}":
                end += 1
            if end == len(lines):
                raise Failure(f"{path}:{index + 1}: the driver guard is not closed")
            if driving_cell:
                body = [text[4:] if text.startswith("    ") else text for text in lines[index + 1:end]]
                out += expand_lines(path, body, driving_cell, found)
            index = end + 1
            continue
        out += expand_lines(path, [line], driving_cell, found)
        index += 1
    return out


def expand_lines(path, lines, driving_cell, found):
    out = []
    for line in lines:
        source = SOURCE.match(line)
        if not source:
            out.append(line)
            continue
        target = source.group(1)
        if target == SIGNOFF_HELPER:
            out.append(line)
            continue
        beside = BESIDE.match(target)
        if not beside:
            raise Failure(f"{path}: cannot resolve '{line.strip()}'")
        included = path.parent / beside.group(1)
        out.append(f"# ---------------------------------------------------------------- {included}")
        out += expand(included, driving_cell, found)
        out.append(f"# ---------------------------------------------------------------- end of {included}")
    return out


def main():
    parser = argparse.ArgumentParser(description="A mode's SDC in one file, as sign-off reads it.")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--no-driving-cell", action="store_true",
                        help="leave out the drivers, as the sessions that write timing views do")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = pathlib.Path(args.config)
    found = {"guard": 0}
    try:
        files = mode_files(config, args.mode)
        text = []
        for path in files:
            text.append(f"# ---------------------------------------------------------------- {path}")
            text += expand(path, not args.no_driving_cell, found)
        drivers = sum(1 for line in text if re.match(r"\s*set_driving_cell\b", line))
        if args.no_driving_cell and not found["guard"]:
            raise Failure(f"{' '.join(map(str, files))}: no driver guard to leave out")
        if args.no_driving_cell and drivers:
            raise Failure(f"{drivers} set_driving_cell lines stay outside the driver guard")
        if not args.no_driving_cell and not drivers:
            raise Failure(f"{' '.join(map(str, files))}: no set_driving_cell, as sign-off reads them")
    except Failure as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    if args.no_driving_cell:
        text.insert(0, "# set_driving_cell left out, as in the sessions that write the timing views")
    pathlib.Path(args.out).write_text("\n".join(text) + "\n")
    variant = "without" if args.no_driving_cell else "with"
    print(f"handoff_sdc: {args.out} from {' '.join(map(str, files))}, {variant} set_driving_cell")


if __name__ == "__main__":
    main()
