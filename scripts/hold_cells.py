#!/usr/bin/env python3
# ============================================================================
# hold_cells.py -- hold repair cells of a routed level by class
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_views import ViewError, pin_bit_names, read_liberty, read_netlist  # noqa: E402

CLASSES = ("scan", "register", "sram", "block", "port")
CLASS_TITLES = {
    "scan": "reach a scan input",
    "register": "reach register data pins alone",
    "sram": "reach an SRAM input",
    "block": "reach a block's functional input",
    "port": "reach an output port",
}
RELATIONS = ("same leaf", "same gate", "other gate", "lockup latch", "block or port")


class CountError(ViewError):
    pass


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, library, top, blocks, macros):
        if top not in netlist.modules:
            raise CountError(f"no module {top} in the netlist")
        module = netlist.modules[top]
        self.library = library
        self.blocks = set(blocks)
        self.macros = set(macros)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.pins = {}
        for bit, direction in module.port_bits().items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for net, source in module.assigns:
            raise CountError(f"assign {net} = {source}: the netlist must be a plain gate netlist")
        missing = set()
        for instance in module.instances:
            if instance.cell not in library.cells:
                # Physical cells (taps, fill) connect no signal and have no view.
                if any(instance.pins.values()):
                    missing.add(instance.cell)
                continue
            self.instances[instance.name] = instance
            pins = {}
            for bit, net, direction in pin_bit_names(instance, library, None):
                pins[bit] = (net, direction)
                if net is None or net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise CountError(f"net {net} has two drivers: {self.driver[net]} and {instance.name}/{bit}")
                    self.driver[net] = (instance.name, bit)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance.name, bit))
                else:
                    raise CountError(f"{instance.name}/{bit} has direction {direction}")
            self.pins[instance.name] = pins
        if missing:
            raise CountError(f"no Liberty view of {len(missing)} cells: {', '.join(sorted(missing)[:8])}")

    def cell(self, name):
        return self.library.cells[self.instances[name].cell]

    def is_sequential(self, name):
        cell = self.cell(name)
        return cell.ff is not None or cell.latch is not None or cell.clock_gate is not None

    def is_repeater(self, name):
        """One input, one output, combinational: a buffer or an inverter."""
        cell = self.cell(name)
        if self.instances[name].cell in self.blocks | self.macros or self.is_sequential(name) or cell.buses:
            return False
        inputs = [pin for pin, entry in cell.pins.items() if entry["direction"] == "input"]
        outputs = [pin for pin, entry in cell.pins.items() if entry["direction"] == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and cell.pins[outputs[0]]["function"] is not None

    def is_buffer(self, name):
        if not self.is_repeater(name):
            return False
        cell = self.cell(name)
        inputs = [pin for pin, entry in cell.pins.items() if entry["direction"] == "input"]
        outputs = [pin for pin, entry in cell.pins.items() if entry["direction"] == "output"]
        return cell.pins[outputs[0]]["function"].replace(" ", "").strip("()") == inputs[0]

    def net_of(self, name, pin):
        return self.pins[name][pin][0]

    def input_pins(self, name):
        return [pin for pin, (net, direction) in self.pins[name].items() if direction == "input"]

    def output_nets(self, name):
        return [net for pin, (net, direction) in self.pins[name].items()
                if direction == "output" and net is not None and not net.startswith("1'b")]

    def clock_pin(self, name):
        cell = self.cell(name)
        if self.instances[name].cell in self.blocks | self.macros:
            for pin in ("clk", "CLK", "clk_i"):
                if pin in self.pins[name]:
                    return pin
            return None
        clocks = [pin for pin, entry in cell.pins.items() if entry["direction"] == "input" and entry["clock"]]
        return clocks[0] if len(clocks) == 1 else None


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
class Classifier:
    def __init__(self, design, scan_pin, block_scan_prefix):
        self.design = design
        self.scan_pin = scan_pin
        self.block_scan_prefix = block_scan_prefix
        self.kinds_of_net = {}

    def endpoint_kind(self, name, pin):
        """Kind of a load pin, or None where the path goes on through logic."""
        design = self.design
        if name == "port":
            return "port"
        cell_name = design.instances[name].cell
        if cell_name in design.blocks:
            return "scan" if pin.startswith(self.block_scan_prefix) else "block"
        if cell_name in design.macros:
            return "sram"
        if design.is_sequential(name):
            if pin == design.clock_pin(name):
                raise CountError(f"a data path reaches the clock pin {name}/{pin}")
            if design.cell(name).latch is not None and self.feeds_scan(name):
                return "scan"
            return "scan" if pin == self.scan_pin else "register"
        return None

    def feeds_scan(self, name):
        """True for a lockup latch, whose output reaches scan inputs alone."""
        loads = [self.endpoint_kind(*load) for net in self.design.output_nets(name) for load in self.endpoints(net)]
        return bool(loads) and all(kind == "scan" for kind in loads)

    def kinds(self, net):
        """Endpoint kinds in the fanout of a net, through any logic."""
        if net in self.kinds_of_net:
            return self.kinds_of_net[net]
        found = set()
        stack = [(net, iter(self.design.loads.get(net, [])))]
        pending = {net}
        partial = {net: found}
        while stack:
            current, loads = stack[-1]
            step = next(loads, None)
            if step is None:
                stack.pop()
                pending.discard(current)
                self.kinds_of_net[current] = partial.pop(current)
                if stack:
                    partial[stack[-1][0]] |= self.kinds_of_net[current]
                continue
            name, pin = step
            kind = self.endpoint_kind(name, pin)
            if kind is not None:
                partial[current].add(kind)
                continue
            for output in self.design.output_nets(name):
                if output in self.kinds_of_net:
                    partial[current] |= self.kinds_of_net[output]
                elif output not in pending:
                    pending.add(output)
                    partial[output] = set()
                    stack.append((output, iter(self.design.loads.get(output, []))))
                else:
                    raise CountError(f"combinational loop through net {output}")
        return self.kinds_of_net[net]

    def endpoints(self, net):
        """Endpoint pins behind a net, through repeaters only."""
        result = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.design.loads.get(current, []):
                if name != "port" and self.design.is_repeater(name):
                    stack.extend(self.design.output_nets(name))
                else:
                    result.append((name, pin))
        return result


def classify(kinds):
    for kind in ("scan", "sram", "block", "port", "register"):
        if kind in kinds:
            return kind
    return None


# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
def clock_path(design, name):
    """Leaf driver and nearest clock gate above a sequential cell or block."""
    pin = design.clock_pin(name)
    if pin is None:
        return None, None
    net = design.net_of(name, pin)
    leaf = None
    gate = None
    for _ in range(64):
        if net is None or net not in design.driver:
            return leaf, gate
        driver, output = design.driver[net]
        if driver == "port":
            return leaf or output, gate
        if leaf is None:
            leaf = driver
        if design.cell(driver).clock_gate is not None:
            if gate is None:
                gate = driver
            net = design.net_of(driver, design.clock_pin(driver))
        elif design.is_repeater(driver):
            net = design.net_of(driver, design.input_pins(driver)[0])
        else:
            return leaf, gate
    raise CountError(f"clock of {name} is deeper than 64 cells")


def launch_of(design, net):
    """Driver behind a net through repeaters, with the repeaters passed."""
    passed = []
    for _ in range(256):
        if net not in design.driver:
            return None, None, passed
        name, pin = design.driver[net]
        if name == "port" or not design.is_repeater(name):
            return name, pin, passed
        passed.append(name)
        net = design.net_of(name, design.input_pins(name)[0])
    raise CountError(f"more than 256 repeaters ahead of net {net}")


def relation(design, launch, capture, clocks):
    for name in (launch, capture):
        if name == "port" or design.instances[name].cell in design.blocks:
            return "block or port"
    launch_leaf, launch_gate = clocks(launch)
    capture_leaf, capture_gate = clocks(capture)
    if launch_leaf is None or capture_leaf is None:
        raise CountError(f"no clock found for {launch} or {capture}")
    if launch_leaf == capture_leaf:
        return "same leaf"
    if launch_gate == capture_gate:
        return "same gate"
    return "other gate"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the hold repair cells of a routed level by class.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block cell")
    parser.add_argument("--macro", action="append", default=[], help="SRAM cell")
    parser.add_argument("--scan-pin", default="SI")
    parser.add_argument("--block-scan-prefix", default="scan_in")
    parser.add_argument("--name", default=r"hold\d+", help="instance names of hold repair cells")
    parser.add_argument("--cells", default="", help="cells hold repair may use, blank separated")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", help="table of the scan hops and of the endpoints behind hold cells")
    parser.add_argument("--limit", type=int, help="most hold cells allowed; more fail the check")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        netlist = read_netlist([args.netlist])
        design = Design(netlist, library, args.top, args.block, args.macro)
        pattern = re.compile(args.name)
        allowed = set(args.cells.split())

        # Hold cells and what they are
        hold = sorted(name for name in design.instances if pattern.fullmatch(name))
        if not hold:
            raise CountError(f"no instance of {args.top} is named like {args.name}")
        masters = {}
        for name in hold:
            if not design.is_buffer(name):
                raise CountError(f"{name} is a {design.instances[name].cell}, not a buffer")
            masters[design.instances[name].cell] = masters.get(design.instances[name].cell, 0) + 1
        strays = sorted(name for name, instance in design.instances.items()
                        if instance.cell in allowed and not pattern.fullmatch(name))
        delay_cells = sum(count for cell, count in masters.items() if cell.startswith("HB"))

        # Class of each hold cell, by every endpoint behind it and by the
        # endpoints that it reaches through repeaters alone
        classifier = Classifier(design, args.scan_pin, args.block_scan_prefix)
        counts = {kind: 0 for kind in CLASSES}
        nearest_counts = {kind: 0 for kind in CLASSES}
        mixed = {kind: 0 for kind in CLASSES}
        cell_class = {}
        for name in hold:
            kinds = set()
            nearest = set()
            for net in design.output_nets(name):
                kinds |= classifier.kinds(net)
                for endpoint, pin in classifier.endpoints(net):
                    kind = classifier.endpoint_kind(endpoint, pin)
                    if kind is not None:
                        nearest.add(kind)
            kind = classify(kinds)
            if kind is None:
                raise CountError(f"{name} reaches no register, SRAM, block or port")
            cell_class[name] = kind
            counts[kind] += 1
            nearest_counts[classify(nearest) or kind] += 1
            if len(kinds) > 1:
                mixed[kind] += 1

        # Every scan hop, by the clocks of its launch and capture
        clock_cache = {}

        def clocks(name):
            if name not in clock_cache:
                clock_cache[name] = clock_path(design, name)
            return clock_cache[name]

        rows = []
        hops = {item: [0, 0, set()] for item in RELATIONS}
        scan_pins = []
        for name, instance in design.instances.items():
            if instance.cell in design.blocks:
                scan_pins += [(name, pin) for pin in design.input_pins(name) if pin.startswith(args.block_scan_prefix)]
            elif design.is_sequential(name) and args.scan_pin in design.pins[name]:
                scan_pins.append((name, args.scan_pin))
        for name, pin in scan_pins:
            net = design.net_of(name, pin)
            if net is None or net.startswith("1'b"):
                continue
            launch, launch_pin, passed = launch_of(design, net)
            if launch is None:
                raise CountError(f"scan pin {name}/{pin} has no driver")
            if launch != "port" and not design.is_sequential(launch) and design.instances[launch].cell not in design.blocks:
                raise CountError(f"scan pin {name}/{pin} is driven through logic ({launch})")
            if launch != "port" and design.cell(launch).latch is not None:
                link = "lockup latch"
            else:
                link = relation(design, launch, name, clocks)
            on_path = [cell for cell in passed if cell in cell_class]
            hops[link][0] += 1
            if on_path:
                hops[link][1] += 1
                hops[link][2].update(on_path)
            clock_text = f"{clocks(launch)[1] if launch != 'port' else '-'}>{clocks(name)[1]}"
            rows.append(("scan", f"{name}/{pin}", f"{launch}/{launch_pin}" if launch != "port" else launch_pin,
                         link, clock_text, len(on_path)))

        # Macro and block pins behind hold cells
        pin_cells = {}
        seen = set()
        for name in hold:
            for net in design.output_nets(name):
                for endpoint, pin in classifier.endpoints(net):
                    if (endpoint, pin) in seen or classifier.endpoint_kind(endpoint, pin) not in ("sram", "block", "register", "port"):
                        continue
                    seen.add((endpoint, pin))
                    kind = classifier.endpoint_kind(endpoint, pin)
                    end_net = design.net_of(endpoint, pin) if endpoint != "port" else pin
                    launch, launch_pin, passed = launch_of(design, end_net)
                    on_path = [cell for cell in passed if cell in cell_class]
                    if kind in ("sram", "block"):
                        base = f"{design.instances[endpoint].cell}/{pin.split('[')[0]}"
                        pin_cells.setdefault(base, set()).update(on_path)
                    launch_text = "-" if launch is None else (launch_pin if launch == "port" else f"{launch}/{launch_pin}")
                    rows.append((kind, f"{endpoint}/{pin}" if endpoint != "port" else pin, launch_text,
                                 "-", "-", len(on_path)))
    except (ViewError, OSError, KeyError, IndexError) as error:
        print(f"hold cells: FAIL {error}", file=sys.stderr)
        return 1

    # Report
    total = len(hold)
    lines = [f"Hold repair cells of {args.top}", "",
             f"netlist      {args.netlist}",
             f"hold cells   instances named {args.name}: {total}, {delay_cells} of them delay cells",
             f"other cells  {len(strays)} cells of the hold repair kinds under other names, not counted", "",
             "A cell takes the first class that any endpoint behind it has, in the order",
             "scan, SRAM, block, port, register, through any logic or through repeaters alone.", "",
             f"{'class':<36} {'any logic':>10} {'share':>7} {'repeaters':>10} {'mixed':>7}"]
    for kind in CLASSES:
        lines.append(f"{CLASS_TITLES[kind]:<36} {counts[kind]:>10} {100.0 * counts[kind] / total:>6.1f}% "
                     f"{nearest_counts[kind]:>10} {mixed[kind]:>7}")
    lines.append(f"{'total':<36} {total:>10} {'':>7} {sum(nearest_counts.values()):>10} {sum(mixed.values()):>7}")
    lines += ["", "Mixed cells also reach endpoints of a later class.", "",
              "Scan hops by the clocks of launch and capture (leaf driver, nearest clock gate):", "",
              f"{'relation':<20} {'hops':>8} {'with hold':>10} {'hold cells':>11}"]
    for item in RELATIONS:
        count, held, cells = hops[item]
        lines.append(f"{item:<20} {count:>8} {held:>10} {len(cells):>11}")
    if pin_cells:
        lines += ["", f"{'macro and block pins':<36} {'hold cells':>11}"]
        for base, cells in sorted(pin_cells.items(), key=lambda entry: -len(entry[1])):
            lines.append(f"{base:<36} {len(cells):>11}")
    lines += ["", f"{'cell':<36} {'count':>11}"]
    for cell, count in sorted(masters.items(), key=lambda entry: -entry[1]):
        lines.append(f"{cell:<36} {count:>11}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            handle.write("class\tendpoint\tlaunch\trelation\tgates\thold_cells\n")
            for row in rows:
                handle.write("\t".join(str(item) for item in row) + "\n")
    if args.limit is not None:
        verdict = "PASS" if total <= args.limit else "FAIL"
        print(f"hold cells: {verdict} {total} hold cells, limit {args.limit}")
        if verdict == "FAIL":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
