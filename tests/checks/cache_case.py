#!/usr/bin/env python3
# ============================================================================
# cache_case.py -- small cache read netlists for the latency check
# ============================================================================

import os
import sys

FLOP = "SDFHx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
LATCH = "DLLx1_ASAP7_75t_R"


def flop(name, clock, data, out):
    return f" {FLOP} {name} (.CLK({clock}), .D({data}), .SE(scan_en), .SI(scan_en), .QN({out}));"


def inverter(name, data, out):
    return f" {INVERTER} {name} (.A({data}), .Y({out}));"


def lane():
    lines = ["module case_lane (clk, scan_en, cache_rdata, word);",
             " input clk;", " input scan_en;", " input [63:0] cache_rdata;", " output [63:0] word;"]
    lines += [flop(f"cache_q_{bit}", "clk", f"cache_rdata[{bit}]", f"word[{bit}]") for bit in range(64)]
    return "\n".join(lines + ["endmodule", ""])


def top(extra_stages, open_pin, lockup=False, data_latch=False):
    lines = ["module case_top (clk, scan_en, address);",
             " input clk;", " input scan_en;", " input [7:0] address;",
             " wire [7:0] address_q;", " wire [7:0] address_n;", " wire [127:0] read_data;",
             " wire lockup_q;", " wire scan_next_q;", " wire latched;"]
    for stage in range(extra_stages + 1):
        lines += [f" wire [127:0] data_n{stage};", f" wire [127:0] data_q{stage};"]

    # Address register beside the SRAM
    for bit in range(8):
        lines.append(flop(f"address_reg_{bit}", "clk", f"address[{bit}]", f"address_n[{bit}]"))
        lines.append(inverter(f"address_inv_{bit}", f"address_n[{bit}]", f"address_q[{bit}]"))
    lines.append(" fakeram_256x128 \\g_sram[0].u_ram  (.clk(clk), .ce_in(scan_en), .we_in(1'b0), "
                 ".addr_in(address_q), .wd_in(128'd0), .rd_out(read_data));")

    # Data registers, one stage and the extra ones
    source = "read_data"
    for stage in range(extra_stages + 1):
        for bit in range(128):
            lines.append(flop(f"data_reg_{stage}_{bit}", "clk", f"{source}[{bit}]", f"data_n{stage}[{bit}]"))
            lines.append(inverter(f"data_inv_{stage}_{bit}", f"data_n{stage}[{bit}]", f"data_q{stage}[{bit}]"))
        source = f"data_q{stage}"

    # A lockup latch from a data register to the next flop's scan input, and
    # a latch on one data bit
    if lockup:
        lines.append(f" {LATCH} scan_lockup_0 (.CLK(clk), .D(data_n0[0]), .Q(lockup_q));")
        lines.append(f" {FLOP} scan_next (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(lockup_q), .QN(scan_next_q));")
    if data_latch:
        lines.append(f" {LATCH} data_latch (.CLK(clk), .D({source}[0]), .Q(latched));")

    for lane_index in range(2):
        bits = [f"{source}[{64 * lane_index + bit}]" for bit in range(63, -1, -1)]
        if open_pin and lane_index == 1:
            bits[0] = "open_pin"
        if data_latch and lane_index == 0:
            bits[-1] = "latched"
        lines.append(f" case_lane \\g_lane[{lane_index}].u_lane  (.clk(clk), .scan_en(scan_en), "
                     f".cache_rdata({{{', '.join(bits)}}}), .word());")
    return "\n".join(lines + ["endmodule", ""])


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    # Three cycles, two more register stages, one lane pin left open, a
    # lockup latch on a scan hop and a latch on the data path
    cases = {"good": top(0, False), "slow": top(2, False), "open": top(0, True),
             "lockup": top(0, False, lockup=True), "latch": top(0, False, data_latch=True)}
    with open(os.path.join(folder, "lane.v"), "w") as out:
        out.write(lane())
    for name, text in cases.items():
        with open(os.path.join(folder, f"{name}.v"), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
