#!/usr/bin/env python3
# ============================================================================
# equiv_job.py -- eqcheck job file for a netlist against its RTL
# ============================================================================
"""Write the eqcheck job that proves a placed netlist equal to the RTL.

Scan is off (scan_en held at 0), the scan outputs are off both designs, and
gatesyn's stages guide the search.
"""

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"hints: {quoted([args.hints])}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    if args.hold:
        pairs = ", ".join(f"{port}: {value}" for port, value in (item.split("=") for item in args.hold))
        lines.append(f"constants: {{{pairs}}}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
