#!/usr/bin/env python3
# ============================================================================
# cache_latency.py -- register stages from cache read to lane input
# ============================================================================

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_views import (ViewError, parse_function, pin_bit_names, read_liberty,  # noqa: E402
                        read_netlist, variables)


class CheckError(ViewError):
    pass


class Graph:
    """Drivers and loads of every net of one flat module."""

    def __init__(self, module, library, blocks, scan_pins):
        self.library = library
        self.blocks = blocks
        self.scan_pins = scan_pins
        self.driver = {}
        self.loads = {}
        self.pins = {}
        self.data_pins = {}
        modules = {name: block for name, block in blocks.items()}
        for bit, direction in module.port_bits().items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            if instance.cell not in library.cells and instance.cell not in blocks:
                raise CheckError(f"{instance.name}: no view of cell {instance.cell}")
            nets = self.pins[instance.name] = {}
            for bit, net, direction in pin_bit_names(instance, library, modules):
                nets[bit] = net
                if net is None or net.startswith("1'b"):
                    continue
                if direction == "output":
                    self.driver[net] = (instance, bit)
                else:
                    self.loads.setdefault(net, []).append((instance, bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.driver[left] = ("assign", right)

    def kind(self, instance):
        if instance.cell in self.blocks:
            return "block"
        cell = self.library.cells[instance.cell]
        if cell.clock_gate:
            return "clock gate"
        if cell.ff is not None:
            return "flop"
        if cell.latch is not None or cell.statetable:
            return "latch"
        if cell.buses or any(not cell.pins[name]["function"] for name in cell.outputs()):
            return "macro"
        return "combinational"

    def flop_data_pins(self, instance):
        cell = self.library.cells[instance.cell]
        if cell.name not in self.data_pins:
            names = variables(parse_function(cell.ff["next_state"])) - set(self.scan_pins)
            self.data_pins[cell.name] = names
        return self.data_pins[cell.name]

    def outputs(self, instance):
        cell = self.library.cells[instance.cell]
        return [self.pins[instance.name].get(name) for name in cell.outputs()]

    def inputs(self, instance):
        cell = self.library.cells[instance.cell]
        return [net for bit, net in self.pins[instance.name].items()
                if cell.direction(bit) == "input" and net is not None and not net.startswith("1'b")]


# ----------------------------------------------------------------------------
# Forward from the SRAM outputs
# ----------------------------------------------------------------------------
def scan_only(graph, net, depth=0):
    """True if a net reaches flop scan pins and block scan inputs alone."""
    if depth > 16:
        return False
    for load in graph.loads.get(net, []):
        if load[0] in ("port", "assign"):
            return False
        instance, pin = load
        kind = graph.kind(instance)
        if kind == "flop" and pin in graph.scan_pins:
            continue
        if kind == "block" and pin.startswith("scan_in"):
            continue
        if kind == "combinational" and all(scan_only(graph, out, depth + 1)
                                           for out in graph.outputs(instance) if out is not None):
            continue
        return False
    return True



def forward(graph, net, limit, block_pin):
    """Block input pins that a net reaches, with the registers passed."""
    reached = {}
    others = set()
    queue = deque([(net, 0)])
    seen = {(net, 0)}
    while queue:
        current, stages = queue.popleft()
        for load in graph.loads.get(current, []):
            if load[0] == "port":
                others.add(f"port {load[1]}")
                continue
            if load[0] == "assign":
                following = [(load[1], stages)]
            else:
                instance, pin = load
                kind = graph.kind(instance)
                if kind == "block":
                    if pin.split("[")[0] == block_pin:
                        reached.setdefault((instance.name, pin), set()).add(stages)
                    else:
                        others.add(f"{instance.cell} pin {pin}")
                    continue
                if kind == "flop":
                    if pin not in graph.flop_data_pins(instance):
                        continue
                    following = [(out, stages + 1) for out in graph.outputs(instance)]
                elif kind == "combinational":
                    following = [(out, stages) for out in graph.outputs(instance)]
                elif kind == "latch":
                    # A lockup latch between scan hops feeds scan inputs alone
                    # and carries no data; any other latch is an uncounted stage.
                    if all(scan_only(graph, out) for out in graph.outputs(instance) if out is not None):
                        continue
                    raise CheckError(f"data reaches latch {instance.name}, whose stages are not counted")
                else:
                    others.add(f"{instance.cell} pin {pin}")
                    continue
            for item in following:
                if item[0] is None or item[1] > limit or item in seen:
                    continue
                seen.add(item)
                queue.append(item)
    return reached, others


# ----------------------------------------------------------------------------
# Backward from the SRAM address
# ----------------------------------------------------------------------------
def backward(graph, net):
    """Registers behind a net, and the most cells and logic cells between."""
    sources = set()
    depth = (0, 0)
    queue = deque([(net, 0, 0)])
    seen = {net}
    while queue:
        current, cells, logic = queue.popleft()
        driver = graph.driver.get(current)
        if driver is None:
            sources.add("undriven")
            continue
        if driver[0] == "port":
            sources.add(f"port {driver[1]}")
            continue
        if driver[0] == "assign":
            following = [driver[1]]
        else:
            instance = driver[0]
            kind = graph.kind(instance)
            if kind == "flop":
                sources.add("register")
                depth = (max(depth[0], cells), max(depth[1], logic))
                continue
            if kind != "combinational":
                sources.add(f"{kind} {instance.name}")
                continue
            following = graph.inputs(instance)
            cells += 1
            logic += 1 if len(following) > 1 else 0
        for item in following:
            if item not in seen:
                seen.add(item)
                queue.append((item, cells, logic))
    return sources, depth


# ----------------------------------------------------------------------------
# Inside the block: the input register
# ----------------------------------------------------------------------------
def block_input_register(module, library, pin_base, scan_pins):
    graph = Graph(module, library, {}, scan_pins)
    deepest = 0
    unregistered = []
    for bit in module.bits(pin_base):
        if module.port_bits().get(bit) != "input":
            raise CheckError(f"{module.name} has no input {bit}")
        queue = deque([(bit, 0)])
        seen = {bit}
        registers = 0
        while queue:
            net, cells = queue.popleft()
            for load in graph.loads.get(net, []):
                if load[0] == "port":
                    unregistered.append(f"{bit} reaches output {load[1]}")
                    continue
                if load[0] == "assign":
                    following = [load[1]]
                    step = 0
                else:
                    instance, pin = load
                    kind = graph.kind(instance)
                    if kind == "flop" and pin in graph.flop_data_pins(instance):
                        registers += 1
                        deepest = max(deepest, cells)
                        continue
                    if kind != "combinational":
                        unregistered.append(f"{bit} reaches {kind} {instance.name}")
                        continue
                    following = graph.outputs(instance)
                    step = 1
                for item in following:
                    if item is not None and item not in seen:
                        seen.add(item)
                        queue.append((item, cells + step))
        if registers == 0:
            unregistered.append(f"{bit} reaches no register")
    return deepest, unregistered


def index_of(pattern, name):
    match = re.search(pattern, name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Counts the register stages from each SRAM address register "
                                     "through the SRAM to the blocks' cache data pins.")
    parser.add_argument("--netlist", required=True, help="gate netlist of the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of cells and SRAM (repeat)")
    parser.add_argument("--block", required=True, help="NAME=NETLIST of the block that reads the cache")
    parser.add_argument("--block-pin", default="cache_rdata", help="the block's cache data input")
    parser.add_argument("--sram", default="fakeram_256x128", help="SRAM cell")
    parser.add_argument("--address-pin", default="addr_in")
    parser.add_argument("--data-pin", default="rd_out")
    parser.add_argument("--scan-pins", default="SI,SE", help="flop pins that carry no data")
    parser.add_argument("--limit", type=int, default=4, help="most core cycles from address register to "
                        "the block's input register")
    parser.add_argument("--lane-pattern", default=r"g_lane\[(\d+)\]", help="lane index in a block's name")
    parser.add_argument("--sram-pattern", default=r"g_sram\[(\d+)\]", help="SRAM index in its name")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        block_name, block_path = args.block.split("=", 1)
        for path in (args.netlist, block_path):
            if not os.path.isfile(path):
                raise CheckError(f"input {path} is missing")
        library = read_liberty(args.liberty)
        netlist = read_netlist([args.netlist])
        if args.top not in netlist.modules:
            raise CheckError(f"{args.netlist} holds no module {args.top}")
        block_netlist = read_netlist([block_path])
        if block_name not in block_netlist.modules:
            raise CheckError(f"{block_path} holds no module {block_name}")
        block = block_netlist.modules[block_name]
        scan_pins = args.scan_pins.split(",")
        graph = Graph(netlist.modules[args.top], library, {block_name: block}, scan_pins)

        srams = [instance for instance in netlist.modules[args.top].instances if instance.cell == args.sram]
        tiles = [instance for instance in netlist.modules[args.top].instances if instance.cell == block_name]
        if not srams or not tiles:
            raise CheckError(f"{args.top} holds {len(srams)} {args.sram} and {len(tiles)} {block_name}")
        sram_cell = library.cells[args.sram]
        data_bits = sram_cell.pin_bits(args.data_pin, library.bus_types)
        address_bits = sram_cell.pin_bits(args.address_pin, library.bus_types)

        # Address registers
        lines += [f"Cache read latency of {args.top}", "", f"netlist  {args.netlist}", f"block    {block_path}", ""]
        lines.append("Address register to SRAM")
        address_depth = (0, 0)
        for sram in srams:
            for bit in address_bits:
                net = graph.pins[sram.name].get(bit)
                if net is None:
                    failures.append(f"{sram.name}/{bit} is unconnected")
                    continue
                if net.startswith("1'b"):
                    continue
                sources, depth = backward(graph, net)
                if sources != {"register"}:
                    failures.append(f"{sram.name}/{bit} is driven by {', '.join(sorted(sources))}, "
                                    "not by registers alone")
                address_depth = (max(address_depth[0], depth[0]), max(address_depth[1], depth[1]))
        lines.append(f"  {len(srams)} SRAMs, every address bit from registers through at most "
                     f"{address_depth[0]} cells, {address_depth[1]} of them logic")

        # SRAM data to the blocks
        limit_stages = args.limit - 2
        stages_of = {}
        source_of = {}
        elsewhere = set()
        for sram in srams:
            sram_index = index_of(args.sram_pattern, sram.name)
            for position, bit in enumerate(data_bits):
                net = graph.pins[sram.name].get(bit)
                if net is None:
                    continue
                reached, others = forward(graph, net, limit_stages + 2, args.block_pin)
                elsewhere |= others
                bit_index = len(data_bits) - 1 - position
                for key, stages in reached.items():
                    stages_of.setdefault(key, set()).update(stages)
                    source_of.setdefault(key, set()).add((sram_index, bit_index))

        # Every cache pin of every block
        pin_bits = block.bits(args.block_pin)
        width = len(pin_bits)
        worst = 0
        histogram = {}
        wrong_source = 0
        for tile in tiles:
            lane = index_of(args.lane_pattern, tile.name)
            for pin in pin_bits:
                key = (tile.name, pin)
                if key not in stages_of:
                    failures.append(f"{tile.name}/{pin} is reached from no SRAM within {args.limit + 2} cycles")
                    continue
                stages = min(stages_of[key])
                worst = max(worst, stages)
                histogram[stages] = histogram.get(stages, 0) + 1
                if len(stages_of[key]) > 1:
                    failures.append(f"{tile.name}/{pin} is reached after {sorted(stages_of[key])} registers")
                if lane is not None and len(srams) * 2 == len(tiles):
                    bit = int(pin.split("[")[1].rstrip("]")) if "[" in pin else 0
                    expected = {(lane // 2, bit + width * (lane % 2))}
                    if source_of[key] != expected:
                        wrong_source += 1
                        if wrong_source <= 5:
                            failures.append(f"{tile.name}/{pin} reads SRAM bits {sorted(source_of[key])}, "
                                            f"not {sorted(expected)}")

        # Inside the block
        block_depth, unregistered = block_input_register(block, library, args.block_pin, scan_pins)
        failures += [f"inside {block_name}: {text}" for text in unregistered[:5]]

        lines += ["", "SRAM to the blocks' input registers"]
        for stages, count in sorted(histogram.items()):
            lines.append(f"  {count} pins of {args.block_pin} after {stages} register{'' if stages == 1 else 's'} "
                         "beside the SRAMs")
        lines.append(f"  inside {block_name}, every {args.block_pin} bit reaches its input register through at "
                     f"most {block_depth} cells")
        if elsewhere:
            lines.append(f"  SRAM data also reaches, not counted: {', '.join(sorted(elsewhere)[:6])}")
        if wrong_source > 5:
            failures.append(f"{wrong_source} pins read the wrong SRAM bits in all")

        cycles = 1 + worst + 1
        lines += ["", "Edge  Register",
                  "0     address register launches",
                  "1     SRAM captures the address"]
        for stage in range(worst):
            lines.append(f"{2 + stage:<6}register {stage + 1} after the SRAM captures the data")
        lines.append(f"{cycles:<6}{block_name} input register captures the data")
        lines += ["", f"read latency {cycles} core cycles, limit {args.limit}"]
        if cycles > args.limit:
            failures.append(f"read latency {cycles} cycles is over the limit of {args.limit}")
    except (CheckError, ViewError, OSError) as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"cache latency: {'FAIL' if failures else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
