#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- workload power of a level by unit and cell class
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_views import ViewError, pin_bit_names, read_liberty, read_netlist  # noqa: E402

CLASSES = ("clock buffers", "clock gates", "flip-flops", "lockup latches", "hold cells",
           "other logic", "macros")


class BreakdownError(ViewError):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not power:
        raise BreakdownError(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


# The annotation is one line a pin, then the loop that applies them.
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise BreakdownError(f"{path}:{number}: unparsed line {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, library, top):
        if top not in netlist.modules:
            raise BreakdownError(f"no module {top} in the netlist")
        module = netlist.modules[top]
        if module.assigns:
            raise BreakdownError(f"{top}: the netlist must be a plain gate netlist")
        self.cells = {}
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.loads = defaultdict(list)
        self.ports = {bit for bit, direction in module.port_bits().items()}
        missing = set()
        for instance in module.instances:
            if instance.cell not in library.cells:
                if any(instance.pins.values()):
                    missing.add(instance.cell)
                continue
            self.cells[instance.name] = instance.cell
            for bit, net, direction in pin_bit_names(instance, library, None):
                if net is None:
                    continue
                if direction == "output":
                    self.outputs[instance.name][bit] = net
                else:
                    self.inputs[instance.name][bit] = net
                    self.loads[net].append((instance.name, bit))
        if missing:
            raise BreakdownError(f"no Liberty view of {', '.join(sorted(missing))}")


def cell_kind(library, cell, macros):
    view = library.cells[cell]
    if cell in macros:
        return "macro"
    if view.clock_gate is not None or cell.startswith("ICG"):
        return "gate"
    if view.ff is not None:
        return "flop"
    if view.latch is not None:
        return "latch"
    return "logic"


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB\d|CKINV)", cell) is not None


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# From the clock port through buffers, inverters and clock gates. Returns the
# buffers, the gate of each net and, for each register, the gates above it.
def clock_network(design, library, root, macros):
    buffers = set()
    gates_above = {}
    sinks = {}
    stack = [(root, ())]
    seen = set()
    while stack:
        net, gates = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, ()):
            cell = design.cells[name]
            kind = cell_kind(library, cell, macros)
            if kind == "gate" and pin == "CLK":
                gates_above[name] = gates
                for out in design.outputs[name].values():
                    stack.append((out, gates + (name,)))
            elif kind in ("flop", "latch", "macro") and pin in ("CLK", "clk", "CLKB"):
                sinks[name] = gates
            elif kind == "logic" and is_buffer(cell) and pin == "A":
                buffers.add(name)
                for out in design.outputs[name].values():
                    stack.append((out, gates))
    return buffers, gates_above, sinks


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A named register or cell belongs to the unit of its first hierarchy level.
# Unnamed logic is charged to the unit that most of its direct loads belong
# to, so each cone counts with the registers that it feeds.
def unit_of_name(name, own):
    if "." in name:
        head = name.split(".", 1)[0]
        return re.sub(r"\[\d+\]$", "", head)
    return own


SYNTHESIZED = re.compile(r"^(_\d+_|rebuffer\d+|remap\d+|split\d+|wire\d+|max_length\d+|input\d+|output\d+|"
                         r"hold\d+|clkbuf_.*|clkload\d+|place\d+|rebuf\w*|load_slew\d+|net\d+|.*load_buffer)$")


def assign_units(design, power, own, registers):
    units = {}
    for name in design.cells:
        if name in registers or not SYNTHESIZED.match(name):
            units[name] = unit_of_name(name, own)
    order = [name for name in design.cells if name not in units]
    pending = set(order)

    def resolve(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            waiting = []
            votes = Counter()
            for net in design.outputs[name].values():
                if net in design.ports:
                    votes["(ports)"] += 1
                for load, _ in design.loads.get(net, ()):
                    if load in units:
                        votes[units[load]] += 1
                    elif load in pending and load not in stack:
                        waiting.append(load)
            if waiting:
                stack.extend(waiting)
                continue
            units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else own
            stack.pop()

    for name in order:
        if name not in units:
            resolve(name)
    return units


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def register_group(name):
    base = name.split(".")[-1] if "." in name else name
    base = re.sub(r"\$.*$", "", base)
    base = re.sub(r"\[\d+\]", "", base)
    prefix = name.rsplit(".", 1)[0] + "." if "." in name else ""
    prefix = re.sub(r"\[\d+\]", "[*]", prefix)
    return prefix + base


def milliwatts(value):
    return f"{value * 1000:9.3f}"


def main():
    parser = argparse.ArgumentParser(description="Break a level's workload power down by unit and cell class.")
    parser.add_argument("--instances", required=True, help="sign-off's power table of instances")
    parser.add_argument("--activity", required=True, help="sign-off's activity annotation")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk", help="core clock port, which gives the clock rate")
    parser.add_argument("--other-clock", action="append", default=[], help="other clock ports")
    parser.add_argument("--hold", default=r"hold\d+", help="instance names of hold repair cells")
    parser.add_argument("--lockup", default=r"scan_lockup_\d+", help="instance names of lockup latches")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=REPORT, a hardened block counted with the power of its own sign-off report")
    parser.add_argument("--macro", action="append", default=[], help="other macro cells")
    parser.add_argument("--limits", help="limits file whose power.macro_mw gives the fixed power of each macro")
    parser.add_argument("--report", required=True)
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    args = parser.parse_args()

    try:
        power = read_instances(args.instances)
        activity = read_activity(args.activity)
        library = read_liberty(args.liberty)
        design = Design(read_netlist([args.netlist]), library, args.top)
    except (OSError, ViewError) as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        return 1

    if args.clock not in activity:
        print(f"power breakdown: FAIL no activity on the clock port {args.clock}", file=sys.stderr)
        return 1
    clock_rate = activity[args.clock][0]
    if clock_rate <= 0:
        print(f"power breakdown: FAIL clock {args.clock} does not toggle", file=sys.stderr)
        return 1

    unmatched = [name for name in design.cells if name not in power]
    if unmatched:
        print(f"power breakdown: FAIL {len(unmatched)} cells missing from the power table, "
              f"such as {unmatched[0]}", file=sys.stderr)
        return 1

    fixed = {}
    if args.limits:
        try:
            with open(args.limits, "rb") as handle:
                fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"power breakdown: FAIL {error}", file=sys.stderr)
            return 1
    macros = {item.partition("=")[0] for item in args.block} | set(fixed) | set(args.macro)
    buffers, gates_above, sinks = set(), {}, {}
    for root in [args.clock] + args.other_clock:
        root_buffers, root_gates, root_sinks = clock_network(design, library, root, macros)
        buffers |= root_buffers
        gates_above.update(root_gates)
        sinks.update(root_sinks)
    hold = re.compile(args.hold)
    lockup = re.compile(args.lockup)
    kinds = {name: cell_kind(library, cell, macros) for name, cell in design.cells.items()}
    registers = {name for name, kind in kinds.items() if kind == "flop"}

    def cell_class(name):
        kind = kinds[name]
        if name in buffers:
            return "clock buffers"
        if kind == "gate":
            return "clock gates"
        if kind == "flop":
            return "flip-flops"
        if kind == "latch" and lockup.fullmatch(name):
            return "lockup latches"
        if hold.fullmatch(name):
            return "hold cells"
        if kind == "macro":
            return "macros"
        return "other logic"

    own = f"{args.top} own"
    units = assign_units(design, power, own, registers)
    classes = {name: cell_class(name) for name in design.cells}
    for name in design.cells:
        if classes[name] in ("clock buffers", "clock gates", "lockup latches", "macros"):
            if classes[name] != "clock gates" or unit_of_name(name, own) == own:
                units[name] = {"clock buffers": "clock tree", "clock gates": units[name],
                               "lockup latches": "scan lockup latches", "macros": "macros"}[classes[name]]

    # Sums
    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    matrix = defaultdict(float)
    for name in design.cells:
        _, internal, switching, leakage, total = power[name]
        for table, key in ((by_unit, units[name]), (by_class, classes[name])):
            row = table[key]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
            row[3] += total
            row[4] += 1
        matrix[(units[name], classes[name])] += total
    total_w = sum(row[3] for row in by_class.values())

    # Clock gating of the registers
    gated = Counter()
    ungated = Counter()
    for name in registers:
        (gated if sinks.get(name) else ungated)[units[name]] += 1
    missing_sinks = [name for name in registers if name not in sinks]
    if missing_sinks:
        print(f"power breakdown: FAIL {len(missing_sinks)} registers not reached from a clock port, "
              f"such as {missing_sinks[0]}", file=sys.stderr)
        return 1

    # Gate groups: the registers behind each gate, and the gate's enable rate
    behind = defaultdict(list)
    for name, gates in sinks.items():
        if gates and name in registers:
            behind[gates[-1]].append(name)
    group_rows = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, flops in behind.items():
        pin = f"{gate}.ENA"
        if pin not in activity:
            print(f"power breakdown: FAIL no activity on {pin}", file=sys.stderr)
            return 1
        duty = activity[pin][1]
        # A gate over many register groups is named by its own instance.
        groups = Counter(register_group(flop) for flop in flops)
        group, count = groups.most_common(1)[0]
        if count * 2 < len(flops):
            group = f"{gate} ({len(groups)} groups)"
        unit = Counter(units[flop] for flop in flops).most_common(1)[0][0]
        row = group_rows[(unit, group)]
        row[0] += 1
        row[1] += len(flops)
        row[2] += duty * len(flops)
        row[3] += sum(power[flop][4] for flop in flops)

    # Register groups by power, gated or not
    register_rows = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name in registers:
        group = register_group(name)
        row = register_rows[(units[name], group)]
        row[0] += 1
        if sinks.get(name):
            row[1] += 1
        row[2] += power[name][4]
        clock_pin = f"{name}.CLK"
        if clock_pin in activity:
            row[3] += activity[clock_pin][0] / clock_rate

    # Power that sign-off adds outside its table: hardened blocks at their
    # own run's figure, and a fixed figure for each macro of a kind
    counts = Counter(design.cells.values())
    extra = []
    try:
        for item in args.block:
            cell, _, path = item.partition("=")
            with open(path) as handle:
                block_mw = json.load(handle)["figures"]["power_mw"]
            extra.append((f"{counts[cell]} x {cell} at {block_mw:.3f}", counts[cell] * block_mw / 1000))
        for cell, value in fixed.items():
            extra.append((f"{counts[cell]} x {cell} fixed", counts[cell] * float(value) / 1000))
    except (OSError, KeyError, ValueError) as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        return 1
    if any(counts[item.partition("=")[0]] == 0 for item in args.block + list(fixed)):
        print("power breakdown: FAIL a block or macro named is not in the netlist", file=sys.stderr)
        return 1

    lines = ["Generated by make power-breakdown (scripts/power_breakdown.py)", "",
             f"Workload power of {args.top} by unit and cell class, from sign-off's table of instances",
             f"({len(design.cells)} cells, {total_w * 1000:.3f} mW in the table).", ""]
    lines.append(f"{'unit':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    grand = total_w + sum(value for _, value in extra)
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        lines.append(f"{unit:<28} {row[4]:>7} {milliwatts(row[0])} {milliwatts(row[1])} {milliwatts(row[2])} "
                     f"{milliwatts(row[3])} {100 * row[3] / grand:5.1f}%")
    for label, value in extra:
        lines.append(f"{label:<28} {'':>7} {'':>9} {'':>9} {'':>9} {milliwatts(value)} {100 * value / grand:5.1f}%")
    lines.append(f"{'total':<28} {'':>7} {'':>9} {'':>9} {'':>9} {milliwatts(grand)}")
    lines += ["", f"{'cell class':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}"]
    for cls in CLASSES:
        row = by_class.get(cls, [0.0, 0.0, 0.0, 0.0, 0])
        lines.append(f"{cls:<28} {row[4]:>7} {milliwatts(row[0])} {milliwatts(row[1])} {milliwatts(row[2])} "
                     f"{milliwatts(row[3])} {100 * row[3] / total_w:5.1f}%")

    unit_names = [unit for unit, _ in sorted(by_unit.items(), key=lambda item: -item[1][3])]
    lines += ["", "Power in mW by unit and class:", "",
              f"{'unit':<28} " + " ".join(f"{cls.split()[0][:9]:>9}" for cls in CLASSES)]
    for unit in unit_names:
        lines.append(f"{unit:<28} " + " ".join(milliwatts(matrix[(unit, cls)]) for cls in CLASSES))

    lines += ["", "Flip-flops behind a clock gate:", "",
              f"{'unit':<28} {'flops':>7} {'gated':>7} {'share':>6}"]
    for unit in unit_names:
        count = gated[unit] + ungated[unit]
        if count:
            lines.append(f"{unit:<28} {count:>7} {gated[unit]:>7} {100 * gated[unit] / count:5.1f}%")
    all_flops = sum(gated.values()) + sum(ungated.values())
    lines.append(f"{'total':<28} {all_flops:>7} {sum(gated.values()):>7} "
                 f"{100 * sum(gated.values()) / all_flops:5.1f}%")

    lines += ["", "Clock gate groups, with the enable rate (share of cycles enabled, flop-weighted):", "",
              f"{'unit':<22} {'register group':<40} {'gates':>5} {'flops':>6} {'enable':>7} {'flops mW':>9}"]
    for (unit, group), row in sorted(group_rows.items(), key=lambda item: -item[1][3]):
        lines.append(f"{unit:<22} {group[:40]:<40} {row[0]:>5} {row[1]:>6} {row[2] / row[1]:7.3f} {milliwatts(row[3])}")

    lines += ["", f"The {args.groups} register groups that take most power, with the clock rate at their pins:", "",
              f"{'unit':<22} {'register group':<40} {'flops':>6} {'gated':>6} {'clocked':>7} {'flops mW':>9}"]
    ranked = sorted(register_rows.items(), key=lambda item: -item[1][2])[:args.groups]
    for (unit, group), row in ranked:
        lines.append(f"{unit:<22} {group[:40]:<40} {row[0]:>6} {row[1]:>6} {row[3] / row[0]:7.3f} {milliwatts(row[2])}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power breakdown: {args.top} {grand * 1000:.2f} mW, report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
