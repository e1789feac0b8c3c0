#!/usr/bin/env python3
# ============================================================================
# stage.py -- content stamps that decide whether a stage reruns
# ============================================================================
"""A stage's stamp holds one SHA-256 line per input and per setting.

  stage.py check STAMP [--set NAME=VALUE ...] FILE ...   exit 0 if unchanged
  stage.py write STAMP [--set NAME=VALUE ...] FILE ...

A stage reruns when the content of an input or a setting differs from the
stamp, never because of a file date. A missing input is an error.
"""

import hashlib
import os
import sys


def digest_file(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def collect(words):
    lines = []
    files = []
    settings = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "--set":
            settings.append(words[index + 1])
            index += 2
            continue
        files.append(word)
        index += 1
    for setting in settings:
        lines.append("set " + hashlib.sha256(setting.encode()).hexdigest() + " " + setting.split("=", 1)[0])
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        lines.append("file " + digest_file(path) + " " + path)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, stamp = sys.argv[1], sys.argv[2]
    text = collect(sys.argv[3:])

    if action == "write":
        with open(stamp + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(stamp + ".tmp", stamp)
        return

    try:
        with open(stamp) as handle:
            old = handle.read()
    except OSError:
        sys.exit(1)
    sys.exit(0 if old == text else 1)


if __name__ == "__main__":
    main()
