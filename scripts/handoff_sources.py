#!/usr/bin/env python3
"""Hand-off sources"""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def content(path):
    """Digest of a file, leaving out a SPEF header's *DATE line

    Two extractions of one database with the same rules differ only in the
    time that their header gives."""
    if not path.endswith(".spef"):
        return digest(path)
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                sha.update(line)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], metavar="RUN=DATABASE",
                        help="a sign-off run folder and the database it must have read")
    parser.add_argument("--same", action="append", nargs=2, default=[], metavar=("FILE", "OTHER"),
                        help="two files that must be equal")
    args = parser.parse_args()
    failures = []

    # Check that each sign-off run read the database handed on
    for pair in args.run:
        run, database = pair.split("=", 1)
        report = os.path.join(run, "report.json")
        if not os.path.isfile(report):
            failures.append(f"no sign-off report {report}")
            continue
        if not os.path.isfile(database):
            failures.append(f"no database {database}")
            continue
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        wanted = digest(database)
        read = [name for name, value in inputs.items() if name.endswith(".odb")]
        if wanted not in inputs.values():
            failures.append(f"{report} is of {', '.join(read) or 'no database'}, not of {database}")
        else:
            print(f"handoff_sources: {run} signed off {database}")

    # Check that the files of each pair are equal
    for first, second in args.same:
        missing = [path for path in (first, second) if not os.path.isfile(path)]
        if missing:
            failures.append(f"no file {missing[0]}")
        elif content(first) != content(second):
            failures.append(f"{first} differs from {second}")
        else:
            note = " (but for the SPEF header's date)" if first.endswith(".spef") else ""
            print(f"handoff_sources: {first} equals {second}{note}")

    for failure in failures:
        print(f"handoff_sources: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("handoff_sources: PASS")


if __name__ == "__main__":
    main()
