#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- placed block against its floorplan and scan targets
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan targets.

A check that cannot be made counts as failed.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Reading LEF and DEF
# ----------------------------------------------------------------------------
def read_routing_layers(path):
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(name)
                name = None
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return layers


def read_cells(paths):
    """Master name -> (width, height, class, set of pin names)."""
    cells = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "pins": set()}
                    cells[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and not current["class"]:
                    current["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    current["pins"].add(words[1])
    return cells


def def_statements(text, section):
    """The '- ... ;' statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\b.*?$(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    statements = []
    for chunk in match.group(1).split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def pin_box(origin, shapes):
    """Bounding box of a pin's shapes on the die."""
    x, y, orient = origin
    turn = ORIENTATIONS[orient]
    points = [turn(px, py) for x0, y0, x1, y1 in shapes for px, py in ((x0, y0), (x1, y1))]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x)))

    design["components"] = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = unescape(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (master, place)

    design["pins"] = {}
    for words in def_statements(text, "PINS"):
        name = unescape(words[0])
        info = {"special": "SPECIAL" in words, "layers": set(), "place": None, "use": "SIGNAL"}
        shapes = []
        origin = None
        for index, word in enumerate(words):
            if word == "LAYER":
                info["layers"].add(words[index + 1])
                numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append(numbers)
            elif word in ("PLACED", "FIXED"):
                origin = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "USE":
                info["use"] = words[index + 1]
        if origin and shapes:
            info["place"] = pin_box(origin, shapes)
        design["pins"][name] = info

    design["nets"] = {}
    for words in def_statements(text, "NETS"):
        name = unescape(words[0])
        members = []
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(words[1:])):
            # Routed nets also hold wire points, ( x y ) and ( * y ).
            if re.match(r"-?\d|\*$", match.group(1)):
                continue
            members.append((unescape(match.group(1)), unescape(match.group(2))))
        design["nets"][name] = members

    design["special_layers"] = set()
    for words in def_statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def line(self, check, value, target, passed):
        verdict = "pass" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{check:<24} {value:<34} {target:<26} {verdict}")


def core_box(design, cells_site):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    row_height = round(cells_site[1] * design["dbu"])
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + row[3] * row[5] for row in rows)
    y1 = max(row[2] + row_height for row in rows)
    return x0, y0, x1, y1


def component_box(design, cells, name):
    master, place = design["components"][name]
    width, height = cells[master]["size"]
    x, y, orient = place
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def check_area(report, design, cells, core, target, tolerance):
    dbu = design["dbu"]
    area = 0.0
    outside = []
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in cells:
            raise ValueError(f"no LEF for {master}")
        if "SPACER" in cells[master]["class"]:
            continue
        if place is None:
            unplaced.append(name)
            continue
        width, height = cells[master]["size"]
        area += width * height
        box = component_box(design, cells, name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * area / core_area
    report.line("utilization", f"{utilization:.2f} % ({area:.0f} of {core_area:.0f} um2)",
                f"{target:g} +- {tolerance:g} %", abs(utilization - target) <= tolerance)
    report.line("placed", f"{len(unplaced)} cells unplaced", "0", not unplaced)
    report.line("keep-out cells", f"{len(outside)} cells outside the core", "0", not outside)
    for name in outside[:5]:
        print(f"    outside the core: {name}")


def check_taps(report, design, cells, limit):
    """Every cell within the limit (um) of a well tap in its own row."""
    dbu = design["dbu"]
    taps = defaultdict(list)
    others = []
    for name, (master, place) in design["components"].items():
        if place is None or "SPACER" in cells[master]["class"]:
            continue
        box = component_box(design, cells, name)
        centre = (box[0] + box[2]) / 2
        if "WELLTAP" in cells[master]["class"]:
            taps[box[1]].append(centre)
        else:
            others.append((box[1], centre))
    worst = 0.0
    for row, centre in others:
        if not taps[row]:
            worst = float("inf")
            break
        worst = max(worst, min(abs(centre - tap) for tap in taps[row]) / dbu)
    report.line("well taps", f"farthest cell {worst:.1f} um from a tap", f"at most {limit:g} um", worst <= limit)


def check_outline(report, design, core, aspect, tolerance, margins):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report.line("aspect", f"{ratio:.3f} ({(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um)",
                f"{aspect:g} +- {tolerance:g}", abs(ratio - aspect) <= tolerance)
    want_x, want_y = (round(margin * dbu) for margin in margins)
    got = (core[0] - x0, x1 - core[2], core[1] - y0, y1 - core[3])
    text = " ".join(f"{value / dbu:.3f}" for value in got)
    passed = got[0] == got[1] == want_x and got[2] == got[3] == want_y
    report.line("keep-out margins", f"l r b t {text} um", f"{margins[0]:g} / {margins[1]:g} um", passed)


def pin_edge(design, box):
    x0, y0, x1, y1 = design["die"]
    edges = [edge for edge, touches in (("left", box[0] == x0), ("right", box[2] == x1),
                                        ("bottom", box[1] == y0), ("top", box[3] == y1)) if touches]
    if len(edges) != 1:
        return "corner" if edges else "inside"
    return edges[0]


def check_pins(report, design, rules, layers, max_layer):
    allowed = layers[: layers.index(max_layer) + 1]
    wrong = []
    unmatched = []
    high = []
    for name, info in sorted(design["pins"].items()):
        for layer in info["layers"]:
            if layer not in allowed:
                high.append(f"{name} on {layer}")
        if info["special"] or info["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, p) for p in rule[2])), None)
        if rule is None:
            unmatched.append(name)
            continue
        edge, layer, _ = rule
        if info["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        got_edge = pin_edge(design, info["place"])
        if got_edge != edge or info["layers"] != {layer}:
            wrong.append(f"{name} on {got_edge} {','.join(sorted(info['layers']))}, wants {edge} {layer}")
    count = sum(1 for info in design["pins"].values() if not info["special"])
    report.line("pin sides", f"{len(wrong)} of {count} misplaced", "0", not wrong)
    for item in wrong[:8]:
        print(f"    {item}")
    report.line("pin rules", f"{len(unmatched)} pins without a rule", "0", not unmatched)
    for item in unmatched[:8]:
        print(f"    no rule: {item}")
    report.line("pin layers", f"{len(high)} pin shapes above {max_layer}", "0", not high)
    for item in high[:8]:
        print(f"    {item}")


def check_layers(report, design, layers, max_layer, settings):
    allowed = layers[: layers.index(max_layer) + 1]
    above = sorted(layer for layer in design["special_layers"] if layer in layers and layer not in allowed)
    report.line("supply wires", "on " + " ".join(sorted(design["special_layers"] & set(layers))),
                f"up to {max_layer}", not above)
    bad = []
    if settings:
        with open(settings) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0]
                match = re.match(r"\s*\S*?(ROUTING_LAYER|IO_PLACER_[HV]|STRAP_LAYER)\s*:?=\s*(\S+)", line)
                if match and match.group(2) in layers and match.group(2) not in allowed:
                    bad.append(f"{settings}:{number}: {line.strip()}")
    report.line("layer settings", f"{len(bad)} settings above {max_layer}", "0", not bad)
    for item in bad:
        print(f"    {item}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def net_index(design):
    """(instance, pin) -> net name, and net name -> port names on it."""
    pin_net = {}
    ports = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                ports[net].append(pin)
            else:
                pin_net[(inst, pin)] = net
    return pin_net, ports


def is_repeater(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


def is_lockup(master):
    return master.startswith("DLL")


def check_scan(report, design, cells, chains, clock, enable, no_end):
    pin_net, ports = net_index(design)
    port_net = {port: net for net, names in ports.items() for port in names}
    flops = sorted(name for name, (master, _) in design["components"].items()
                   if "SI" in cells.get(master, {}).get("pins", ()))
    latches = {name for name, (master, _) in design["components"].items() if is_lockup(master)}

    loads = defaultdict(list)
    for (inst, pin), net in pin_net.items():
        loads[net].append((inst, pin))

    def follow(net):
        """Scan inputs and ports reached from a net through repeaters."""
        reached, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            reached += [("PORT", port) for port in ports.get(current, [])]
            for inst, pin in loads[current]:
                master = design["components"][inst][0]
                if (pin == "SI" and inst in flops) or (pin == "D" and inst in latches):
                    reached.append((inst, pin))
                elif is_repeater(master) and pin == "A" and (inst, "Y") in pin_net:
                    todo.append(pin_net[(inst, "Y")])
        return reached

    def driver_chain(net):
        """Nets from a clock or enable pin back to its source through repeaters and gates."""
        path = []
        for _ in range(64):
            path.append(net)
            if ports.get(net):
                return ports[net]
            drivers = [(inst, pin) for inst, pin in loads[net]
                       if pin in ("Y", "GCLK") and inst in design["components"]]
            if len(drivers) != 1:
                return []
            inst, pin = drivers[0]
            source = "CLK" if pin == "GCLK" else "A"
            if (inst, source) not in pin_net:
                return []
            net = pin_net[(inst, source)]
        return []

    in_ports = [f"scan_in[{index}]" for index in range(chains)]
    out_ports = [f"scan_out[{index}]" for index in range(chains)]
    covered = []
    problems = []
    lengths = []
    # A lockup latch passes the chain on from D to Q, and must take the
    # clock net of the flop ahead of it.
    chain_latches = []
    wrong_latches = []
    for chain, (start, end) in enumerate(zip(in_ports, out_ports)):
        if start not in port_net:
            problems.append(f"chain {chain}: {start} is on no net")
            continue
        order, net = [], port_net[start]
        while True:
            reached = [item for item in follow(net) if item != ("PORT", start)]
            if reached == [("PORT", end)]:
                break
            flops_here = [inst for inst, pin in reached if inst != "PORT"]
            if len(flops_here) != 1:
                problems.append(f"chain {chain}: after {order[-1] if order else start} "
                                f"{len(flops_here)} next flops")
                break
            flop = flops_here[0]
            if flop in latches:
                if flop in chain_latches:
                    problems.append(f"chain {chain}: loops at {flop}")
                    break
                chain_latches.append(flop)
                if not order or pin_net.get((flop, "CLK")) != pin_net.get((order[-1], "CLK")):
                    wrong_latches.append(flop)
                if (flop, "Q") not in pin_net:
                    problems.append(f"chain {chain}: {flop} drives nothing")
                    break
                net = pin_net[(flop, "Q")]
                continue
            if flop in order:
                problems.append(f"chain {chain}: loops at {flop}")
                break
            order.append(flop)
            if (flop, "QN") not in pin_net:
                problems.append(f"chain {chain}: {flop} drives nothing")
                break
            net = pin_net[(flop, "QN")]
        lengths.append(len(order))
        covered += order
        if order and any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in no_end):
            problems.append(f"chain {chain} ends on {order[-1]}, a first synchronizer stage")

    missing = sorted(set(flops) - set(covered))
    report.line("scan chains", f"{len(lengths)} chains of {' and '.join(map(str, lengths)) or '0'}",
                f"{chains} from scan_in to scan_out", len(lengths) == chains and not problems)
    for item in problems[:8]:
        print(f"    {item}")
    report.line("scan cover", f"{len(covered)} of {len(flops)} scan flops", "all, once each",
                not missing and len(covered) == len(set(covered)) and flops)
    for item in missing[:5]:
        print(f"    not in a chain: {item}")
    report.line("lockup latches", f"{len(chain_latches)} of {len(latches)} on a chain, {len(wrong_latches)} off "
                "the clock ahead", "all, on the clock ahead", set(chain_latches) == latches and not wrong_latches)
    for item in wrong_latches[:5]:
        print(f"    not on the clock net of the flop ahead: {item}")

    off_clock = [flop for flop in flops
                 if clock not in driver_chain(pin_net.get((flop, "CLK"), ""))]
    report.line("scan clock", f"{len(off_clock)} flops off {clock}", "0", not off_clock)
    for item in off_clock[:5]:
        print(f"    not clocked by {clock}: {item}")
    off_enable = [flop for flop in flops
                  if enable not in driver_chain(pin_net.get((flop, "SE"), ""))]
    report.line("scan enable", f"{len(off_enable)} flops off {enable}", "0", not off_enable)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def parse_side(text):
    try:
        edge, layer, patterns = text.split(":", 2)
    except ValueError:
        raise argparse.ArgumentTypeError(f"--side wants EDGE:LAYER:PATTERN,...: {text}")
    if edge not in ("left", "right", "bottom", "top"):
        raise argparse.ArgumentTypeError(f"--side: unknown edge {edge}")
    return edge, layer, patterns.split(",")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--margin", type=float, nargs=2, required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--tap-distance", type=float, default=30.0)
    parser.add_argument("--side", type=parse_side, action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--scan-chains", type=int, default=2)
    parser.add_argument("--scan-clock", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--no-end", action="append", default=[])
    args = parser.parse_args()

    report = Report()
    try:
        layers = read_routing_layers(args.tech_lef)
        if args.max_layer not in layers:
            sys.exit(f"check_floorplan: {args.max_layer} is no routing layer")
        cells = read_cells([args.tech_lef] + args.cell_lef)
        site = None
        with open(args.cell_lef[0]) as handle:
            match = re.search(r"SITE %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(args.site), handle.read(), re.S)
            if match:
                site = (float(match.group(1)), float(match.group(2)))
        if site is None:
            sys.exit(f"check_floorplan: no site {args.site}")
        design = read_def(args.def_file)
        core = core_box(design, site)

        print(f"{'check':<24} {'found':<34} {'target':<26} verdict")
        check_area(report, design, cells, core, args.utilization, args.utilization_tolerance)
        check_taps(report, design, cells, args.tap_distance)
        check_outline(report, design, core, args.aspect, args.aspect_tolerance, args.margin)
        check_pins(report, design, args.side, layers, args.max_layer)
        check_layers(report, design, layers, args.max_layer, args.settings)
        check_scan(report, design, cells, args.scan_chains, args.scan_clock, args.scan_enable, args.no_end)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        sys.exit(1)

    print(f"check_floorplan: {report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
