#!/usr/bin/env python3
"""Slice Liberty view with one pin removed"""

import sys

# Drop the pin group of in_valid from a copy of the view
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
start = text.find('pin("in_valid")')
if start < 0:
    sys.exit(f"liberty_missing_pin: no pin in_valid in {source}")
depth = 0
end = text.index("{", start)
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
with open(target, "w") as handle:
    handle.write(text[:start] + text[end + 1:])
print(f"liberty_missing_pin: {target} lacks pin in_valid")
