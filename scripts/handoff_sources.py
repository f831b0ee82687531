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
        elif digest(first) != digest(second):
            failures.append(f"{first} differs from {second}")
        else:
            print(f"handoff_sources: {first} equals {second}")

    for failure in failures:
        print(f"handoff_sources: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("handoff_sources: PASS")


if __name__ == "__main__":
    main()
