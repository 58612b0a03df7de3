#!/usr/bin/env python3
import argparse
import csv
import sys

COLUMNS = ["action", "instance", "cell", "pin", "net", "x_um", "y_um", "function"]
ACTIONS = ("connect", "disconnect")
SPARE_PREFIX = "spare_"


def plain(name):
    """A name without the DEF's escapes, which the list may or may not carry."""
    return name.replace("\\", "")


def read(path):
    """The rows of a metal-only change's connection list, each a dict of its
    columns with x_um and y_um as floats. Raises ValueError on a bad row."""
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if not line.lstrip().startswith("#")]
    records = list(csv.reader(line for _, line in lines))
    if not records or [field.strip() for field in records[0]] != COLUMNS:
        raise ValueError(f"{path}: the first row is not the header {','.join(COLUMNS)}")
    rows = []
    for (number, _), record in zip(lines[1:], records[1:]):
        if not record or not "".join(record).strip():
            continue
        if len(record) < len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(record)} fields, not {len(COLUMNS)}")
        # the function is free text, commas and all
        record = record[:len(COLUMNS) - 1] + [",".join(record[len(COLUMNS) - 1:])]
        row = dict(zip(COLUMNS, (field.strip() for field in record)))
        if row["action"] not in ACTIONS:
            raise ValueError(f"{path}:{number}: action {row['action']!r} is neither connect nor disconnect")
        for key in ("instance", "cell", "pin", "net"):
            if not row[key]:
                raise ValueError(f"{path}:{number}: no {key}")
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ValueError(f"{path}:{number}: the place {row['x_um']}, {row['y_um']} is not a number pair") from None
        row["line"] = number
        rows.append(row)
    return rows


def used_spares(rows, prefix=SPARE_PREFIX):
    """Spare cells that a connect row names: ordinary cells from now on."""
    return sorted({plain(row["instance"]) for row in rows
                   if row["action"] == "connect" and plain(row["instance"]).startswith(prefix)})


def main():
    parser = argparse.ArgumentParser(description="The spare cells that a metal-only change's connection list "
                                     "connects, on one line.")
    parser.add_argument("connections", help="the connection list (CSV)")
    parser.add_argument("--prefix", default=SPARE_PREFIX, help="name prefix of the spare cells")
    args = parser.parse_args()
    try:
        rows = read(args.connections)
    except (OSError, ValueError) as error:
        print(f"connection_list.py: {error}", file=sys.stderr)
        return 1
    print(" ".join(used_spares(rows, args.prefix)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
