#!/usr/bin/env python3
# ============================================================================
# vt_mix.py -- threshold flavour mix and TT leakage of a level
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_views import ViewError, open_text, read_liberty, read_netlist  # noqa: E402

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
# Cells counted apart from the logic, by base name
APART = (("tie", re.compile(r"^TIE(HI|LO)")),
         ("fill and taps", re.compile(r"^(FILLER|DECAP|TAPCELL)")))


class CheckError(Exception):
    pass


def def_components(path):
    text = open_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise CheckError(f"{path}: {len(masters)} components read, the section declares {match.group(1)}")
    return (design.group(1) if design else os.path.basename(path)), [master for _, master in masters]


def netlist_cells(path, top):
    netlist = read_netlist([path])
    if top not in netlist.modules:
        raise CheckError(f"{path} holds no module {top}")
    module = netlist.modules[top]
    cells = []
    for instance in module.instances:
        if instance.cell in netlist.modules:
            raise CheckError(f"{path}: {top} is hierarchical ({instance.name} is a {instance.cell})")
        cells.append(instance.cell)
    return cells


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold flavour, sums their TT leakage "
                                     "and holds the mix to its limits.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist of the level")
    source.add_argument("--def", dest="def_file", help="DEF of the level")
    parser.add_argument("--top", help="module of the netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="TT Liberty of every flavour and of the macros (repeat)")
    parser.add_argument("--block-report", action="append", default=[],
                        help="NAME=JSON: the report of a hardened block, for its leakage")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share of logic cells, percent")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="smallest RVT share of logic cells, percent")
    parser.add_argument("--report-only", action="store_true", help="report the limits without failing on them")
    parser.add_argument("--label", default="", help="stage named in the report, such as 'before recovery'")
    parser.add_argument("--report", required=True, help="report file; a .json beside it holds the figures")
    args = parser.parse_args()

    lines = []
    failures = []
    figures = {}
    try:
        if args.netlist and not args.top:
            raise CheckError("--netlist needs --top")
        source = args.netlist or args.def_file
        if not os.path.isfile(source):
            raise CheckError(f"input {source} is missing")
        if args.netlist:
            name, masters = args.top, netlist_cells(source, args.top)
        else:
            name, masters = def_components(source)
        if not masters:
            raise CheckError(f"{source} holds no cells")
        library = read_liberty(args.liberty)
        blocks = {}
        for spec in args.block_report:
            block, path = spec.split("=", 1)
            try:
                blocks[block] = json.load(open(path))
            except (OSError, ValueError) as error:
                raise CheckError(f"block report {path} cannot be read: {error}")
            if "logic_leakage_uw" not in blocks[block]:
                raise CheckError(f"block report {path} gives no leakage")

        # Counts and leakage by group
        counts = {}
        leakage = {}
        missing = set()
        macros = {}
        for master in masters:
            match = CELL_NAME.match(master)
            if match:
                base = match.group("base")
                group = dict(FLAVOURS).get(match.group("flavour"), match.group("flavour"))
                for label, pattern in APART:
                    if pattern.match(base):
                        group = label
                counts[group] = counts.get(group, 0) + 1
                cell = library.cells.get(master)
                if cell is None:
                    if group != "fill and taps":
                        missing.add(master)
                    continue
                value = library.leakage_w(cell)
                if value is None and group != "fill and taps":
                    missing.add(master)
                leakage[group] = leakage.get(group, 0.0) + (value or 0.0)
            else:
                macros[master] = macros.get(master, 0) + 1
        if missing:
            raise CheckError(f"no TT leakage for {len(missing)} cells, such as {sorted(missing)[0]}")

        logic = sum(counts.get(name, 0) for _, name in FLAVOURS)
        logic_leakage = sum(leakage.get(name, 0.0) for _, name in FLAVOURS)
        unknown_flavours = [name for name in counts if name not in dict(FLAVOURS).values() and
                            name not in dict(APART)]
        if unknown_flavours:
            raise CheckError(f"cells of flavour {', '.join(unknown_flavours)} are not counted by any rule")
        if logic == 0:
            raise CheckError(f"{source} holds no logic cells")

        title = f"Vt mix and TT leakage of {name}"
        lines += [title + (f", {args.label}" if args.label else ""), "", f"source   {source}", ""]
        header = f"{'Group':<16}{'Cells':>8}{'Share':>9}{'Leakage uW':>14}"
        lines += [header, "-" * len(header)]
        for _, name in FLAVOURS:
            lines.append(f"{name:<16}{counts.get(name, 0):>8}{percent(counts.get(name, 0), logic):>8.1f}%"
                         f"{leakage.get(name, 0.0) * 1e6:>14.3f}")
        lines.append(f"{'logic':<16}{logic:>8}{100.0:>8.1f}%{logic_leakage * 1e6:>14.3f}")
        for label, _ in APART:
            if counts.get(label):
                value = f"{leakage.get(label, 0.0) * 1e6:>14.3f}" if label in leakage else f"{'no view':>14}"
                lines.append(f"{label:<16}{counts[label]:>8}{'':>9}{value}")

        # Macros and hardened blocks
        macro_leakage = 0.0
        for name, count in sorted(macros.items()):
            cell = library.cells.get(name)
            if name in blocks:
                each = blocks[name]["logic_leakage_uw"] * 1e-6 + blocks[name].get("apart_leakage_uw", 0.0) * 1e-6
                note = "from the block's own report"
            elif cell is not None and library.leakage_w(cell) is not None:
                each = library.leakage_w(cell)
                note = "from its Liberty"
            else:
                raise CheckError(f"no leakage for macro {name}: give its Liberty or --block-report")
            macro_leakage += each * count
            lines.append(f"{name:<16}{count:>8}{'':>9}{each * count * 1e6:>14.3f}  {note}")

        apart_leakage = sum(leakage.get(label, 0.0) for label, _ in APART)
        total = logic_leakage + apart_leakage + macro_leakage
        lines += ["", f"TT leakage of the logic cells  {logic_leakage * 1e6:.3f} uW ({logic_leakage * 1e3:.4f} mW)",
                  f"TT leakage of the level        {total * 1e6:.3f} uW ({total * 1e3:.4f} mW)", ""]
        lines.append("Cells without cell_leakage_power take the mean of their state-dependent "
                     "leakage_power over the listed states.")
        if macros:
            lines.append("A macro's figure is an estimate where its Liberty serves every corner.")

        # Limits
        slvt = percent(counts.get("SLVT", 0), logic)
        rvt = percent(counts.get("RVT", 0), logic)
        checks = [(f"SLVT {slvt:.1f}% of logic cells, limit at most {args.max_slvt:g}%", slvt <= args.max_slvt),
                  (f"RVT {rvt:.1f}% of logic cells, limit at least {args.min_rvt:g}%", rvt >= args.min_rvt)]
        lines.append("")
        for text, met in checks:
            lines.append(f"{'met   ' if met else 'missed'} {text}")
            if not met and not args.report_only:
                failures.append(text)
        figures = {"source": source, "label": args.label, "cells": counts, "logic_cells": logic,
                   "slvt_pct": round(slvt, 3), "rvt_pct": round(rvt, 3),
                   "logic_leakage_uw": logic_leakage * 1e6, "apart_leakage_uw": apart_leakage * 1e6,
                   "macro_leakage_uw": macro_leakage * 1e6, "total_leakage_uw": total * 1e6,
                   "macros": macros, "limits_met": all(met for _, met in checks)}
    except (CheckError, ViewError, OSError) as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else ("PASS (limits reported only)" if args.report_only else "PASS")
    lines.append(f"vt mix: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.report)[0] + ".json", "w") as out:
        json.dump(dict(figures, verdict=verdict, failures=failures), out, indent=2)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
