#!/usr/bin/env python3
# ============================================================================
# design.py -- read fields of a design description
# ============================================================================
"""Print one field of designs/NAME.json, a word a line."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py DESIGN.json files|inc|defines|top")
    path, field = sys.argv[1], sys.argv[2]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"design.py: cannot read {path}: {error}")

    value = design.get(field)
    if value is None:
        if field in ("files", "top"):
            sys.exit(f"design.py: {path} has no '{field}'")
        return
    if isinstance(value, str):
        value = [value]
    if isinstance(value, dict):
        value = [f"{key}={item}" for key, item in value.items()]
    for word in value:
        print(word)


if __name__ == "__main__":
    main()
