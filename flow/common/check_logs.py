#!/usr/bin/env python3
# ============================================================================
# check_logs.py -- fail on log lines that a pattern file lists
# ============================================================================
"""check_logs.py PATTERNS LOG... : exit 1 if a log line matches a pattern."""

import re
import sys


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() and not line.lstrip().startswith("#"):
                patterns.append(re.compile(line))
    if not patterns:
        sys.exit(f"check_logs.py: no patterns in {path}")
    return patterns


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    patterns = read_patterns(sys.argv[1])
    found = 0
    for log in sys.argv[2:]:
        try:
            with open(log, errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            sys.exit(f"check_logs.py: cannot read {log}: {error}")
        for number, line in enumerate(lines, 1):
            if any(pattern.search(line) for pattern in patterns):
                print(f"{log}:{number}: {line.rstrip()}")
                found += 1
    print(f"check_logs: {len(sys.argv) - 2} logs, {found} failing lines")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
