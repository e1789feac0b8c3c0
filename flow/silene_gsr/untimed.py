#!/usr/bin/env python3
# ============================================================================
# untimed.py -- endpoints that no mode times
# ============================================================================
"""Fails if an endpoint appears in every mode's list of untimed endpoints.

  untimed.py MODE_LIST ...
"""

import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    lists = []
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                lists.append({line.strip() for line in handle if line.strip()})
        except OSError as error:
            sys.exit(f"untimed: cannot read {path}: {error}")
    never = sorted(set.intersection(*lists))
    for name in never[:50]:
        print(f"untimed: FAIL {name} is timed in no mode")
    print(f"untimed: {len(never)} endpoints timed in no mode, over {len(lists)} modes")
    sys.exit(1 if never else 0)


if __name__ == "__main__":
    main()
