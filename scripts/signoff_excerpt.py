#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py -- short excerpt of a sign-off report
# ============================================================================
"""Prints the verdict, one line per check, the failed and open items and the
main figures of a sign-off report.json, for the run records under runs/."""

import argparse
import json
import os
import subprocess
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "synth_cells", "die_area_um2",
           "cell_area_um2", "bench_item_cycles", "bench_lane_pixels"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--commit", help="commit that the run judged; default the checkout's")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_excerpt: {args.report} cannot be read: {error}")

    commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"],
                                           capture_output=True, text=True).stdout.strip()
    print(f"{report.get('name', '?')} sign-off (excerpt of report.json), signoff {report.get('version', '?')}, "
          f"commit {commit or 'unknown'}")
    print(f"verdict {verdict}")
    print()
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"{check.get('status', '?').upper():<6} {name:<12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "na"):
                text = item.get("text", "").replace(os.path.realpath("build"), "build")
                print(f"         {item.get('status')} {item.get('name')}: {text[:300]}")
    print()
    figures = report.get("figures", {})
    print("figures: " + " ".join(f"{key}={figures[key]:.6g}" if isinstance(figures[key], float) else f"{key}={figures[key]}"
                                 for key in FIGURES if key in figures))


if __name__ == "__main__":
    main()
