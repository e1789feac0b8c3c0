#!/usr/bin/env python3
# ============================================================================
# vt_mix.py -- threshold flavour mix and leakage of a level
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_views import ViewError, open_text, read_liberty, read_netlist  # noqa: E402

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
CORNER_NAME = re.compile(r"_(TT|SS|FF|SF|FS)_")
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


def liberty_conditions(library):
    """Corner, voltage and temperature shared by every Liberty file read."""
    corners = set()
    points = set()
    for path in library.files:
        conditions = library.conditions_of[path]
        if conditions["voltage"] is None or conditions["temperature"] is None:
            raise CheckError(f"{path} gives no nominal voltage or temperature")
        points.add((conditions["voltage"], conditions["temperature"]))
        match = CORNER_NAME.search(conditions["library"] or "")
        if match:
            corners.add(match.group(1))
    if len(points) != 1:
        listed = ", ".join(f"{volts:g} V {degrees:g} C" for volts, degrees in sorted(points))
        raise CheckError(f"the Liberty files disagree on conditions ({listed})")
    if len(corners) != 1:
        raise CheckError(f"the Liberty files name {len(corners)} corners ({', '.join(sorted(corners))})")
    volts, degrees = points.pop()
    return corners.pop(), volts, degrees


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_leakage(path, source):
    """Leakage figure of a sign-off run in uW, and whether that run read the
    same layout."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"sign-off report {path} cannot be read: {error}")
    value = report.get("figures", {}).get("leakage_power_mw")
    if not isinstance(value, (int, float)):
        raise CheckError(f"sign-off report {path} gives no leakage_power_mw")
    corner = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    same = file_digest(source) in report.get("inputs", {}).values()
    return value * 1e3, corner, same


def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold flavour, sums their leakage "
                                     "and holds the mix to its limits.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist of the level")
    source.add_argument("--def", dest="def_file", help="DEF of the level")
    parser.add_argument("--top", help="module of the netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of every flavour and of the macros at one corner (repeat)")
    parser.add_argument("--block-report", action="append", default=[],
                        help="NAME=JSON: the report of a hardened block, for its leakage")
    parser.add_argument("--signoff-report", help="report.json of the level's last sign-off run, whose "
                        "leakage is quoted beside this report's")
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
        corner, volts, degrees = liberty_conditions(library)
        blocks = {}
        for spec in args.block_report:
            block, path = spec.split("=", 1)
            try:
                blocks[block] = json.load(open(path))
            except (OSError, ValueError) as error:
                raise CheckError(f"block report {path} cannot be read: {error}")
            if "total_leakage_uw" not in blocks[block]:
                raise CheckError(f"block report {path} gives no leakage")
            if blocks[block].get("conditions", {}).get("corner") != corner:
                raise CheckError(f"block report {path} is not at the {corner} corner")

        # Counts and leakage by group
        counts = {}
        leakage = {}
        attributes = {}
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
                value, attribute = library.leakage_w(cell)
                if value is None:
                    if group != "fill and taps":
                        missing.add(master)
                    continue
                leakage[group] = leakage.get(group, 0.0) + value
                attributes[attribute] = attributes.get(attribute, 0) + 1
            else:
                macros[master] = macros.get(master, 0) + 1
        if missing:
            raise CheckError(f"no {corner} leakage for {len(missing)} cells, such as {sorted(missing)[0]}")

        logic = sum(counts.get(flavour, 0) for _, flavour in FLAVOURS)
        logic_leakage = sum(leakage.get(flavour, 0.0) for _, flavour in FLAVOURS)
        unknown_flavours = [group for group in counts if group not in dict(FLAVOURS).values() and
                            group not in dict(APART)]
        if unknown_flavours:
            raise CheckError(f"cells of flavour {', '.join(unknown_flavours)} are not counted by any rule")
        if logic == 0:
            raise CheckError(f"{source} holds no logic cells")

        title = f"Vt mix and {corner} leakage of {name}"
        lines += [title + (f", {args.label}" if args.label else ""), "", f"source   {source}", ""]
        header = f"{'Group':<16}{'Cells':>8}{'Share':>9}{'Leakage uW':>14}"
        lines += [header, "-" * len(header)]
        for _, flavour in FLAVOURS:
            lines.append(f"{flavour:<16}{counts.get(flavour, 0):>8}{percent(counts.get(flavour, 0), logic):>8.1f}%"
                         f"{leakage.get(flavour, 0.0) * 1e6:>14.3f}")
        lines.append(f"{'logic':<16}{logic:>8}{100.0:>8.1f}%{logic_leakage * 1e6:>14.3f}")
        for label, _ in APART:
            if counts.get(label):
                value = f"{leakage.get(label, 0.0) * 1e6:>14.3f}" if label in leakage else f"{'no view':>14}"
                lines.append(f"{label:<16}{counts[label]:>8}{'':>9}{value}")

        # Macros and hardened blocks
        macro_leakage = 0.0
        block_signoff = 0.0
        blocks_compared = True
        estimate = False
        for macro, count in sorted(macros.items()):
            cell = library.cells.get(macro)
            if macro in blocks:
                each = blocks[macro]["total_leakage_uw"] * 1e-6
                note = "the block's own report"
                if blocks[macro].get("signoff_leakage_uw") is None:
                    blocks_compared = False
                else:
                    block_signoff += blocks[macro]["signoff_leakage_uw"] * count
            else:
                each, attribute = library.leakage_w(cell) if cell is not None else (None, None)
                if each is None:
                    raise CheckError(f"no leakage for macro {macro}: give its Liberty or --block-report")
                attributes[attribute] = attributes.get(attribute, 0) + count
                note = f"{attribute}, typical-only model, estimate"
                estimate = True
            macro_leakage += each * count
            lines.append(f"{macro:<16}{count:>8}{'':>9}{each * count * 1e6:>14.3f}  {note}")

        apart_leakage = sum(leakage.get(label, 0.0) for label, _ in APART)
        total = logic_leakage + apart_leakage + macro_leakage
        mark = " (estimate)" if estimate else ""
        lines += ["", f"{corner} leakage of the logic cells  {logic_leakage * 1e6:10.3f} uW",
                  f"{corner} leakage of the level        {total * 1e6:10.3f} uW ({total * 1e3:.4f} mW){mark}", ""]

        # Conditions of the figure
        used = ", ".join(f"{attribute} {count}" for attribute, count in sorted(attributes.items()))
        lines += ["Conditions",
                  f"  corner       {corner}, {volts:g} V, {degrees:g} C, the nominal point of all "
                  f"{len(library.files)} Liberty files",
                  "  attribute    state-independent leakage: cell_leakage_power, else the leakage_power",
                  "               groups without a when condition summed over supply pins, else the mean",
                  "               of the conditional groups over their states",
                  f"  cells        {used}",
                  "  counted      every placed cell with a Liberty view, clock tree and tie cells included",
                  "               (fill, decap and tap cells have no view and count as zero)",
                  "  units        each file's leakage_power_unit, reported in uW"]
        if blocks:
            lines.append("  blocks       each hardened block at the level figure of its own report")

        # Sign-off's figure of the same level
        signoff = None
        if args.signoff_report:
            value, signoff_corner, same = signoff_leakage(args.signoff_report, source)
            lines += ["", "Sign-off's leakage",
                      f"  report       {args.signoff_report}"]
            if not same:
                lines.append("  not compared: that run read another layout than this report")
            else:
                signoff = value
                lines += [f"  figure       {value:.3f} uW at corner {signoff_corner}",
                          "  definition   each conditional leakage_power group weighted by the probability of its",
                          "               when condition under the workload's pin duty cycles, every pin of the",
                          "               condition, the output included, taken as independent. The weights of a",
                          "               cell can then sum to less than one. The groups without a condition are",
                          "               not read, and fill, decap and tap cells count as zero."]
                if blocks:
                    lines.append("               Hardened blocks are not in it, since each adds its own run's total")
                    lines.append("               power as macro power.")
                    if blocks_compared:
                        whole = value + block_signoff
                        lines.append(f"  with blocks  {whole:.3f} uW, adding each block's own sign-off leakage")
                        signoff = whole
                    else:
                        lines.append("  with blocks  not summed: a block report carries no sign-off figure")
                        signoff = None
                if signoff is not None:
                    lines.append(f"  ratio        sign-off / this report {signoff / (total * 1e6):.3f}")
        if macros:
            lines.append("")
            lines.append("A macro's figure from a Liberty that serves every corner is an estimate.")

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
                   "conditions": {"corner": corner, "voltage_v": volts, "temperature_c": degrees,
                                  "attributes": attributes, "liberty": library.files},
                   "logic_leakage_uw": logic_leakage * 1e6, "apart_leakage_uw": apart_leakage * 1e6,
                   "macro_leakage_uw": macro_leakage * 1e6, "total_leakage_uw": total * 1e6,
                   "leakage_estimate": estimate, "signoff_leakage_uw": signoff,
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
