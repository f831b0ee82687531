#!/usr/bin/env python3
"""Stage stamps"""

import hashlib
import os
import sys

import yaml


def stage_variables(stage, extra):
    with open(os.path.join(os.environ["SCRIPTS_DIR"], "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    names = [name for name, entry in known.items() if stage in entry.get("stages", [])]
    return sorted(set(names + extra))


def describe(name):
    value = os.environ.get(name, "")
    lines = [f"{name}={value}"]
    for word in value.split():
        if os.path.isfile(word):
            with open(word, "rb") as handle:
                lines.append(f"  {word} {hashlib.md5(handle.read()).hexdigest()}")
    return lines


def main():
    stamp, stage, *extra = sys.argv[1:]
    # Rewrite the stamp only on a change, so that make reruns the stage only then
    text = "\n".join(line for name in stage_variables(stage, extra) for line in describe(name)) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stage {stage}: settings changed, {os.path.basename(stamp)} renewed")


if __name__ == "__main__":
    main()
