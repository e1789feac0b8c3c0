#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_views import (ViewError, evaluate, parse_function, pin_bit_names, read_liberty,  # noqa: E402
                        read_netlist, to_verilog, variables)


class CheckError(ViewError):
    pass


# ----------------------------------------------------------------------------
# Cell kinds and models
# ----------------------------------------------------------------------------
class CellKind:
    """How the checks see one library cell."""

    def __init__(self, cell, scan_in_pin, scan_enable_pin):
        self.cell = cell
        self.name = cell.name
        self.inputs = [name for name, pin in cell.pins.items() if pin["direction"] == "input"]
        self.outputs = [name for name, pin in cell.pins.items() if pin["direction"] == "output"]
        self.functions = {}
        for name in self.outputs:
            if cell.pins[name]["function"]:
                self.functions[name] = parse_function(cell.pins[name]["function"])
        self.kind = "combinational"
        self.invert = None
        self.polarity = None
        self.clock_pin = None
        if cell.buses:
            self.kind = "macro"
        elif cell.clock_gate:
            self.kind = "clock_gate"
            clocks = [name for name in self.inputs if cell.pins[name]["clock"]]
            if len(clocks) != 1 or len(self.outputs) != 1 or not cell.clock_gate.startswith("latch_posedge"):
                raise CheckError(f"{self.name}: clock gate of kind {cell.clock_gate} has no model here")
            self.clock_pin = clocks[0]
        elif cell.ff is not None:
            self.kind = "flop"
            self._flop(scan_in_pin, scan_enable_pin)
        elif cell.latch is not None:
            self.kind = "latch"
            self._latch()
        elif cell.statetable:
            raise CheckError(f"{self.name}: state table has no model here")
        elif len(self.functions) != len(self.outputs):
            self.kind = "macro"
        if self.kind == "combinational" and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions[self.outputs[0]]
            results = [evaluate(function, {self.inputs[0]: value}) for value in (0, 1)]
            self.polarity = {(0, 1): 0, (1, 0): 1}.get(tuple(results))

    def _flop(self, scan_in_pin, scan_enable_pin):
        ff = self.cell.ff
        if ff["clear"] or ff["preset"]:
            raise CheckError(f"{self.name}: flop with clear or preset has no model here")
        clock = parse_function(ff["clocked_on"])
        if clock[0] != "var":
            raise CheckError(f"{self.name}: clocked on '{ff['clocked_on']}', only a rising pin is modelled")
        self.clock_pin = clock[1]
        self.next_state = parse_function(ff["next_state"])
        self.state, self.state_inverse = ff["names"][0], ff["names"][1]
        if scan_in_pin not in self.inputs or scan_enable_pin not in self.inputs:
            return
        # Polarity with the scan enable high
        output = self.outputs[0] if len(self.outputs) == 1 else None
        if output is None or output not in self.functions:
            raise CheckError(f"{self.name}: scan flop without a single output function")
        others = sorted(variables(self.next_state) - {scan_in_pin, scan_enable_pin})
        seen = set()
        for combination in range(2 ** len(others)):
            values = {name: (combination >> bit) & 1 for bit, name in enumerate(others)}
            values[scan_enable_pin] = 1
            for scan_value in (0, 1):
                values[scan_in_pin] = scan_value
                state = evaluate(self.next_state, values)
                out = evaluate(self.functions[output], {self.state: state, self.state_inverse: 1 - state})
                seen.add(out ^ scan_value)
        if len(seen) != 1:
            raise CheckError(f"{self.name}: output does not follow {scan_in_pin} with {scan_enable_pin} high")
        self.invert = seen.pop()
        self.scan_output = output

    def _latch(self):
        latch = self.cell.latch
        if latch["clear"] or latch["preset"]:
            raise CheckError(f"{self.name}: latch with clear or preset has no model here")
        if not latch["enable"] or not latch["data_in"]:
            raise CheckError(f"{self.name}: latch without enable or data_in")
        self.enable = parse_function(latch["enable"])
        data = parse_function(latch["data_in"])
        enables = variables(self.enable)
        if len(enables) != 1 or data[0] != "var" or len(self.outputs) != 1:
            raise CheckError(f"{self.name}: latch enabled on '{latch['enable']}' with data '{latch['data_in']}' "
                             "has no model here")
        self.clock_pin = enables.pop()
        self.data_pin = data[1]
        self.state, self.state_inverse = latch["names"][0], latch["names"][1]
        output = self.outputs[0]
        if output not in self.functions:
            raise CheckError(f"{self.name}: latch output {output} has no function")
        values = tuple(evaluate(self.functions[output], {self.state: state, self.state_inverse: 1 - state})
                       for state in (0, 1))
        self.invert = {(0, 1): 0, (1, 0): 1}.get(values)
        if self.invert is None:
            raise CheckError(f"{self.name}: latch output does not follow its state")
        self.scan_output = output

    def single_input_polarity(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        return self.polarity

    def model(self):
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs]
        lines += [f"  output {name};" for name in self.outputs]
        if self.kind == "combinational":
            lines += [f"  assign {name} = {to_verilog(self.functions[name])};" for name in self.outputs]
        elif self.kind == "flop":
            # An edge from or to an unknown clock level leaves the state
            # unknown, so that a clock gate left shut shows in the stream.
            clock = self.clock_pin
            lines += [f"  reg {self.state};",
                      "  reg level;",
                      f"  wire {self.state_inverse} = ~{self.state};",
                      f"  always @({clock}) begin",
                      f"    if ({clock} === 1'b1 && level === 1'b0)",
                      f"      {self.state} <= {to_verilog(self.next_state)};",
                      f"    else if ({clock} !== 1'b0 && {clock} !== level)",
                      f"      {self.state} <= 1'bx;",
                      f"    level = {clock};",
                      "  end"]
            lines += [f"  assign {name} = {to_verilog(self.functions[name])};" for name in self.outputs]
        elif self.kind == "latch":
            # An unknown enable leaves the state unknown, as for the flops.
            enable = to_verilog(self.enable)
            lines += [f"  reg {self.state};",
                      f"  wire {self.state_inverse} = ~{self.state};",
                      f"  always @({self.clock_pin} or {self.data_pin})",
                      f"    if ({enable} === 1'b1)",
                      f"      {self.state} <= {self.data_pin};",
                      f"    else if ({enable} !== 1'b0)",
                      f"      {self.state} <= 1'bx;"]
            lines += [f"  assign {name} = {to_verilog(self.functions[name])};" for name in self.outputs]
        elif self.kind == "clock_gate":
            enables = [name for name in self.inputs if name != self.clock_pin]
            lines += ["  reg open;",
                      f"  always @({' or '.join([self.clock_pin] + enables)})",
                      f"    if (!{self.clock_pin}) open <= {' | '.join(enables)};",
                      f"  assign {self.outputs[0]} = {self.clock_pin} & open;"]
        lines.append("endmodule")
        return "\n".join(lines)


def macro_stub(cell, bus_types):
    """Outputs held unknown: a macro takes no part in a shift."""
    ports = []
    lines = []
    for name, pin in list(cell.pins.items()) + list(cell.buses.items()):
        if pin["direction"] not in ("input", "output", "inout"):
            continue
        width = ""
        if name in cell.buses:
            low, high = bus_types[pin["bus_type"]]
            width = f"[{high}:{low}] "
        ports.append(name)
        lines.append(f"  {pin['direction']} {width}{name};")
        if pin["direction"] == "output":
            lines.append(f"  assign {name} = 'x;")
    return "\n".join([f"module {cell.name} ({', '.join(ports)});"] + lines + ["endmodule"])


# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, module, library, kinds, netlist, blocks, scan_in_pin):
        self.module = module
        self.kinds = kinds
        self.blocks = blocks
        self.scan_in_pin = scan_in_pin
        self.sinks = {}
        self.driver = {}
        self.pin_nets = {}
        modules = dict(netlist.modules)
        modules.update({name: block.module for name, block in blocks.items()})
        self.ports = module.port_bits()
        self.scan_outputs = set()
        self.scan_in_port = None
        self.held = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.sinks.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            if instance.cell not in kinds and instance.cell not in blocks:
                raise CheckError(f"{instance.name}: no view of cell {instance.cell}")
            nets = self.pin_nets[instance.name] = {}
            for bit, net, direction in pin_bit_names(instance, library, modules):
                nets[bit] = net
                if net is None or net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (instance, bit)
                else:
                    self.sinks.setdefault(net, []).append((instance, bit))
        for left, right in module.assigns:
            self.sinks.setdefault(right, []).append(("assign", left))
            self.driver[left] = ("assign", right)

    def net_of(self, instance, pin):
        return self.pin_nets[instance.name].get(pin)

    def chain_hops(self, net, parity, visited):
        """Chain elements that a net feeds, through buffers and inverters."""
        hops = []
        for sink in self.sinks.get(net, []):
            if sink[0] == "port":
                # A flop output may also leave by a functional port.
                if sink[1] in self.scan_outputs:
                    hops.append(("port", sink[1], parity))
                continue
            if sink[0] == "assign":
                hops += self.chain_hops(sink[1], parity, visited)
                continue
            instance, pin = sink
            if instance.cell in self.blocks:
                if pin.split("[")[0] == self.scan_in_port:
                    hops.append(("block", instance, pin, parity))
                continue
            kind = self.kinds[instance.cell]
            if kind.kind == "flop" and pin == self.scan_in_pin:
                hops.append(("flop", instance, parity))
                continue
            if kind.kind == "latch" and pin == kind.data_pin:
                hops.append(("latch", instance, parity))
                continue
            polarity = kind.single_input_polarity()
            if polarity is not None:
                out = self.net_of(instance, kind.outputs[0])
                if out is not None and out not in visited:
                    visited.add(out)
                    hops += self.chain_hops(out, parity ^ polarity, visited)
        return hops

    def held_value(self, net):
        """Value of a net that a held port sets through buffers and inverters."""
        parity = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                value = self.held.get(driver[1])
                return None if value is None else int(value) ^ parity
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[0]
            kind = self.kinds.get(instance.cell)
            polarity = kind.single_input_polarity() if kind is not None else None
            if polarity is None:
                return None
            parity ^= polarity
            net = self.net_of(instance, kind.inputs[0])
        return None

    def clock_root(self, net):
        """The input port behind a clock net, through buffers and clock gates,
        and the gates on the way that no held port opens."""
        shut = []
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, shut
            if driver[0] == "port":
                return driver[1], shut
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[0]
            if instance.cell in self.blocks:
                return None, shut
            kind = self.kinds[instance.cell]
            if kind.kind == "clock_gate":
                enables = [self.net_of(instance, pin) for pin in kind.inputs if pin != kind.clock_pin]
                if not any(self.held_value(enable) == 1 for enable in enables if enable):
                    shut.append(instance.name)
                net = self.net_of(instance, kind.clock_pin)
            elif kind.single_input_polarity() is not None:
                net = self.net_of(instance, kind.inputs[0])
            else:
                return None, shut
        return None, shut

    def trace(self, scan_in, scan_out, clock):
        """Length, polarity and problems of the chain from one port to another."""
        walk = {"length": 0, "flops": 0, "latches": 0, "blocks": [], "gates": [], "problems": []}
        parity = self._walk(scan_in, scan_out, clock, walk)
        if walk["gates"]:
            walk["problems"].append(f"{len(walk['gates'])} flops behind clock gates that no held port "
                                    f"opens, such as {walk['gates'][0]}")
        return walk["length"], parity, walk["flops"], walk["latches"], walk["blocks"], walk["problems"]

    def _walk(self, net, scan_out, clock, walk):
        problems = walk["problems"]
        parity = 0
        seen = set()
        while True:
            hops = self.chain_hops(net, parity, {net})
            if not hops:
                problems.append(f"chain ends at net {net} after {walk['length']} elements")
                return None
            if len(hops) > 1:
                names = ", ".join(hop[1] if hop[0] == "port" else hop[1].name for hop in hops[:4])
                problems.append(f"net {net} forks into {len(hops)} chain elements ({names})")
                return None
            hop = hops[0]
            if hop[0] == "port":
                if hop[1] != scan_out:
                    problems.append(f"chain reaches port {hop[1]}, not {scan_out}")
                    return None
                return hop[2]
            instance = hop[1]
            element = (instance.name, hop[2] if hop[0] == "block" else "")
            if element in seen:
                problems.append(f"chain loops back to {'/'.join(element).rstrip('/')}")
                return None
            seen.add(element)
            if hop[0] in ("flop", "latch"):
                # A lockup latch holds the bit for half a cycle and adds no
                # shift cycle.
                kind = self.kinds[instance.cell]
                clock_net = self.net_of(instance, kind.clock_pin)
                if hop[0] == "flop":
                    walk["flops"] += 1
                    walk["length"] += 1
                else:
                    walk["latches"] += 1
                parity = hop[2] ^ kind.invert
                net = self.net_of(instance, kind.scan_output)
            else:
                pin = hop[2]
                block = self.blocks[instance.cell]
                if pin not in block.chains:
                    problems.append(f"{instance.name}/{pin} starts no chain of {instance.cell}")
                    return None
                block_length, block_parity, out_pin = block.chains[pin]
                clock_net = self.net_of(instance, block.clock)
                walk["blocks"].append(f"{instance.name}/{pin}")
                walk["length"] += block_length
                parity = hop[3] ^ block_parity
                net = self.net_of(instance, out_pin)
            root, shut = self.clock_root(clock_net)
            if root != clock:
                problems.append(f"{instance.name} is clocked by {root}, not {clock}")
            walk["gates"] += shut
            if net is None:
                problems.append(f"output of {instance.name} is unconnected")
                return None


class Block:
    """A hardened block seen from above: its chains' lengths and polarity."""

    def __init__(self, name, module, chains, clock):
        self.name = name
        self.module = module
        self.chains = chains
        self.clock = clock

    def model(self):
        ports = self.module.port_order
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for port in ports:
            span = ""
            if port in self.module.ranges:
                high, low = self.module.ranges[port]
                span = f"[{high}:{low}] "
            lines.append(f"  {self.module.ports[port]} {span}{port};")
        outputs = set()
        for index, (pin, (length, parity, out_pin)) in enumerate(sorted(self.chains.items())):
            outputs.add(out_pin)
            lines += [f"  reg [{length - 1}:0] chain{index};",
                      f"  always @(posedge {self.clock})",
                      f"    if (scan_en === 1'b1 && test_mode === 1'b1)",
                      f"      chain{index} <= {{chain{index}[{max(length - 2, 0)}:0], {pin}}};" if length > 1 else
                      f"      chain{index} <= {pin};",
                      "    else",
                      f"      chain{index} <= 'x;",
                      f"  assign {out_pin} = chain{index}[{length - 1}] ^ 1'b{parity};"]
        for bit, direction in self.module.port_bits().items():
            if direction == "output" and bit not in outputs:
                lines.append(f"  assign {bit} = 1'bx;")
        lines.append("endmodule")
        return "\n".join(lines)


# ----------------------------------------------------------------------------
# Chains of a design
# ----------------------------------------------------------------------------
def chain_list(specs, module):
    chains = []
    for spec in specs:
        match = re.match(r"^(\d+)(?:-(\d+))?:(\S+)$", spec)
        if not match:
            raise CheckError(f"chain '{spec}' is not FIRST[-LAST]:CLOCK")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for index in range(first, last + 1):
            chains.append((index, match.group(3)))
    return chains


def port_bit(module, base, index):
    bits = module.bits(base)
    name = f"{base}[{index}]"
    if name in bits:
        return name
    if index == 0 and bits == [base]:
        return base
    raise CheckError(f"{module.name} has no port {name}")


def trace_design(design, chains, scan_in, scan_out, held=()):
    design.scan_outputs = set(design.module.bits(scan_out))
    design.scan_in_port = scan_in
    design.held = dict(held)
    results = []
    for index, clock in chains:
        source = port_bit(design.module, scan_in, index)
        target = port_bit(design.module, scan_out, index)
        length, parity, flops, latches, blocks, problems = design.trace(source, target, clock)
        results.append({"index": index, "clock": clock, "in": source, "out": target, "length": length,
                        "parity": parity, "flops": flops, "latches": latches, "blocks": blocks,
                        "problems": problems})
    return results


def load_block(spec, netlist, library, kinds, args):
    name, path = spec.split("=", 1)
    if name not in netlist.modules:
        raise CheckError(f"{path} holds no module {name}")
    module = netlist.modules[name]
    design = Design(module, library, kinds, netlist, {}, args.scan_in_pin)
    chains = []
    for bit in module.bits(args.scan_in):
        chains.append((int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0, args.block_clock))
    found = {}
    held = [item.split("=", 1) for item in args.set]
    for result in trace_design(design, chains, args.scan_in, args.scan_out, held):
        if result["problems"]:
            raise CheckError(f"block {name}, chain {result['index']}: " + "; ".join(result["problems"]))
        found[result["in"]] = (result["length"], result["parity"], result["out"])
    return Block(name, module, found, args.block_clock), found


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def write_bench(path, module, chains, args, cycles):
    ports = module.port_bits()
    clocks = set(args.clock)
    held = dict(item.split("=", 1) for item in args.set)
    scan_ins = [chain["in"] for chain in chains]
    scan_outs = [chain["out"] for chain in chains]
    count = len(chains)
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;",
             f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{count - 1}:0] shift_in;",
             f"  wire [{count - 1}:0] shift_out;",
             "  reg shift_clock;",
             "  integer cycle;",
             "  integer stream;"]
    connections = []
    for port in module.port_order:
        span = ""
        if port in module.ranges:
            high, low = module.ranges[port]
            span = f"[{high}:{low}] "
        kind = "reg" if module.ports[port] == "input" else "wire"
        lines.append(f"  {kind} {span}port_{port};")
        connections.append(f".{port}(port_{port})")
    for bit, direction in ports.items():
        signal = "port_" + bit
        if direction == "input":
            if bit in clocks:
                lines.append(f"  always @* {signal} = shift_clock;")
            elif bit in scan_ins:
                lines.append(f"  always @* {signal} = shift_in[{scan_ins.index(bit)}];")
            elif bit in held or bit.split("[")[0] in held:
                value = held.get(bit, held.get(bit.split("[")[0]))
                lines.append(f"  initial {signal} = 1'b{value};")
            else:
                lines.append(f"  initial {signal} = 1'b0;")
        elif bit in scan_outs:
            lines.append(f"  assign shift_out[{scan_outs.index(bit)}] = {signal};")
    missing = [name for name in clocks | set(held) if name not in ports and
               not any(bit.split("[")[0] == name for bit in ports)]
    if missing:
        raise CheckError(f"{module.name} has no port {', '.join(sorted(missing))}")
    half = args.period_ns / 2
    lines += [f"  {module.name} dut ({', '.join(connections)});",
              "  initial begin",
              "    shift_clock = 1'b0;",
              f"    shift_in = {count}'d0;",
              "    $readmemb(\"pattern.txt\", pattern);",
              "    stream = $fopen(\"stream.txt\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #({args.period_ns * 0.1:.3f}) shift_in = pattern[cycle];",
              f"      #({half - args.period_ns * 0.2:.3f}) $fwrite(stream, \"%b\\n\", shift_out);",
              f"      #({args.period_ns * 0.1:.3f}) shift_clock = 1'b1;",
              f"      #({half:.3f}) shift_clock = 1'b0;",
              "    end",
              "    $fclose(stream);",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def measure(stream_in, stream_out, expected_length, expected_parity):
    """Delay and polarity at which the output repeats the input, if any."""
    cycles = len(stream_in)
    inverse = stream_in.translate(str.maketrans("01", "10"))
    unknown = sum(1 for bit in stream_out[min(expected_length, cycles):] if bit not in "01")
    if expected_parity is not None and expected_length < cycles:
        source = inverse if expected_parity else stream_in
        if stream_out[expected_length:] == source[:cycles - expected_length]:
            return expected_length, expected_parity, unknown
    # Shortest delay that leaves at least a chain's length of compared bits
    for delay in range(0, cycles // 2):
        for parity, source in ((0, stream_in), (1, inverse)):
            if stream_out[delay:] == source[:cycles - delay]:
                return delay, parity, unknown
    return None, None, unknown


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shifts a pseudo-random pattern through every scan chain "
                                     "of a gate netlist and checks the output stream.")
    parser.add_argument("--netlist", required=True, help="stitched gate netlist")
    parser.add_argument("--top", required=True, help="module to simulate")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells (repeat)")
    parser.add_argument("--chain", action="append", required=True,
                        help="FIRST[-LAST]:CLOCK, chains by index and the clock port of their flops")
    parser.add_argument("--clock", action="append", required=True, help="clock port, toggled at the shift period")
    parser.add_argument("--set", action="append", default=[], help="PORT=0|1 held through the shift")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST: a hardened block, simulated as a model of its own chains")
    parser.add_argument("--block-clock", default="clk", help="clock port of the blocks' chains")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port bus")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port bus")
    parser.add_argument("--scan-in-pin", default="SI", help="scan input pin of the scan flops")
    parser.add_argument("--scan-enable-pin", default="SE", help="scan enable pin of the scan flops")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--simulator", required=True,
                        help="command that takes FILE_LIST TOP SEED and runs a simulation")
    parser.add_argument("--work", required=True, help="folder for the bench and its outputs")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    report = []
    failures = []
    started = time.time()
    try:
        for path in [args.netlist] + [spec.split("=", 1)[-1] for spec in args.block]:
            if not os.path.isfile(path):
                raise CheckError(f"input {path} is missing")
        library = read_liberty(args.liberty)
        netlist = read_netlist([args.netlist])
        if args.top not in netlist.modules:
            raise CheckError(f"{args.netlist} holds no module {args.top}")
        module = netlist.modules[args.top]
        block_netlists = {spec: read_netlist([spec.split("=", 1)[1]]) for spec in args.block}

        # Kinds of the cells in use only, so that cells without a model may
        # stay in the libraries
        used = set()
        for source in [netlist] + list(block_netlists.values()):
            for definition in source.modules.values():
                used |= {instance.cell for instance in definition.instances}
        kinds = {name: CellKind(library.cells[name], args.scan_in_pin, args.scan_enable_pin)
                 for name in used if name in library.cells}

        blocks = {}
        report.append(f"netlist  {args.netlist}")
        for spec in args.block:
            block, found = load_block(spec, block_netlists[spec], library, kinds, args)
            blocks[block.name] = block
            lengths = ", ".join(f"{pin} {length} ({'inverting' if parity else 'in phase'})"
                                for pin, (length, parity, _) in sorted(found.items()))
            report.append(f"block    {block.name} from {spec.split('=', 1)[1]}: {lengths}")
        if blocks:
            report.append("Each hardened block stands as a model of its own chains, with the length and "
                          "polarity traced in its netlist. Its own run simulates them gate by gate.")

        design = Design(module, library, kinds, netlist, blocks, args.scan_in_pin)
        held = [item.split("=", 1) for item in args.set]
        chains = trace_design(design, chain_list(args.chain, module), args.scan_in, args.scan_out, held)

        # Models of every cell the simulated modules use
        used = set()
        for definition in netlist.modules.values():
            used |= {instance.cell for instance in definition.instances}
        used -= set(netlist.modules) | set(blocks)
        models = []
        for name in sorted(used):
            if name in kinds and kinds[name].kind != "macro":
                models.append(kinds[name].model())
            elif name in library.cells:
                models.append(macro_stub(library.cells[name], library.bus_types))
                report.append(f"macro    {name} outputs held unknown")
            else:
                raise CheckError(f"no Liberty view of cell {name}")
        models += [block.model() for block in blocks.values()]

        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(args.work, "models.v"), "w") as out:
            out.write("`timescale 1ns/1ps\n\n" + "\n\n".join(models) + "\n")

        # A chain that the trace could not follow may hold every flop.
        longest = max(chain["length"] for chain in chains)
        if any(chain["parity"] is None for chain in chains):
            longest = sum(1 for instance in module.instances
                          if instance.cell in kinds and kinds[instance.cell].kind == "flop")
            longest += sum(length for block in blocks.values() for length, _, _ in block.chains.values()) * \
                sum(1 for instance in module.instances if instance.cell in blocks)
        cycles = 2 * max(longest, 64) + 64
        generator = random.Random(args.seed)
        patterns = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
        with open(os.path.join(args.work, "pattern.txt"), "w") as out:
            for row in patterns:
                out.write("".join(str(bit) for bit in reversed(row)) + "\n")
        write_bench(os.path.join(args.work, "bench.v"), module, chains, args, cycles)
        with open(os.path.join(args.work, "files.f"), "w") as out:
            out.write("\n".join(["models.v", os.path.abspath(args.netlist), "bench.v"]) + "\n")

        # Simulation
        stream_path = os.path.join(args.work, "stream.txt")
        if os.path.exists(stream_path):
            os.remove(stream_path)
        command = shlex.split(args.simulator) + ["files.f", "scan_shift_tb", str(args.seed)]
        if os.path.exists(command[0]):
            command[0] = os.path.abspath(command[0])
        with open(os.path.join(args.work, "simulation.log"), "w") as log:
            code = subprocess.call(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
        text = open(os.path.join(args.work, "simulation.log"), errors="replace").read()
        if code != 0 or "SHIFT DONE" not in text:
            raise CheckError(f"simulation failed (exit {code}), see {args.work}/simulation.log")
        rows = open(stream_path).read().split()
        if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
            raise CheckError(f"stream holds {len(rows)} cycles, {cycles} expected")

        # Verdict per chain
        report.append("")
        report.append(f"{cycles} shift cycles of {args.period_ns:g} ns, pattern seed {args.seed}")
        report.append("")
        header = (f"{'chain':<6}{'clock':<9}{'flops':>7}{'latches':>9}{'blocks':>7}{'traced':>9}{'measured':>10}  "
                  f"{'polarity':<10}result")
        report += [header, "-" * len(header)]
        for position, chain in enumerate(chains):
            column = len(chains) - 1 - position
            stream_in = "".join(str(row[position]) for row in patterns)
            stream_out = "".join(row[column] for row in rows).lower()
            delay, parity, unknown = measure(stream_in, stream_out, chain["length"], chain["parity"])
            problems = list(chain["problems"])
            if unknown:
                problems.append(f"{unknown} unknown bits after the chain filled")
            if delay is None:
                problems.append("output never repeats the input")
            elif delay != chain["length"] or parity != chain["parity"]:
                problems.append(f"shifts by {delay} {'inverted' if parity else 'in phase'}, "
                                f"the netlist traces {chain['length']}")
            polarity = "-" if parity is None else ("inverted" if parity else "in phase")
            result = "PASS" if not problems else "FAIL"
            report.append(f"{chain['index']:<6}{chain['clock']:<9}{chain['flops']:>7}{chain['latches']:>9}"
                          f"{len(chain['blocks']):>7}"
                          f"{chain['length']:>9}{delay if delay is not None else '-':>10}  {polarity:<10}{result}")
            for problem in problems:
                failures.append(f"chain {chain['index']}: {problem}")
        report.append("")
        for chain in chains:
            if chain["blocks"]:
                report.append(f"chain {chain['index']} threads {', '.join(chain['blocks'])}")
    except (CheckError, ViewError, OSError) as error:
        failures.append(str(error))

    report.append("")
    report += [f"FAIL {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    report.append(f"scan shift {args.top}: {verdict} ({time.time() - started:.0f} s)")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
