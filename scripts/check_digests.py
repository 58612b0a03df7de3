#!/usr/bin/env python3
"""Compare the final DEFs of the released levels with their recorded SHA-256 digests."""

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})\s+(\S+)$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_digests(path):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                raise SystemExit(f"FAIL {path}:{number}: unparsed line '{text}'")
            entries.append((match.group(2), match.group(1)))
    if not entries:
        raise SystemExit(f"FAIL {path}: no digest")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", required=True)
    parser.add_argument("--build", required=True, help="folder that holds LEVEL/final.def")
    parser.add_argument("--write", nargs="+", metavar="LEVEL",
                        help="record these levels' digests from the build instead of checking")
    parser.add_argument("--source", default="", help="the build that --write reads, for the header")
    args = parser.parse_args()

    if args.write:
        with open(args.digests, "w") as stream:
            stream.write("# SHA-256 of the released levels' final DEFs (LEVEL/final.def),\n")
            stream.write("# written by scripts/check_digests.py --write")
            stream.write(f" from {args.source}\n" if args.source else "\n")
            for level in args.write:
                stream.write(f"{digest(os.path.join(args.build, level, 'final.def'))}  {level}\n")
        return 0

    failed = 0
    for level, recorded in read_digests(args.digests):
        path = os.path.join(args.build, level, "final.def")
        if not os.path.isfile(path):
            print(f"FAIL {level}: {path} does not exist")
            failed += 1
            continue
        actual = digest(path)
        if actual == recorded:
            print(f"ok   {level}: {actual}")
        else:
            print(f"FAIL {level}: {actual} differs from the released {recorded}")
            failed += 1
    print("digests: " + ("FAIL" if failed else "PASS") + f" ({failed} differ or missing)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
