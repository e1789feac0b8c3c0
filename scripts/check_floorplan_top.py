#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py -- placed top against its floorplan and scan rules
# ============================================================================
"""Holds a placed DEF of silene_gsr to the floorplan and scan targets.

Exit 0 only if every rule holds; each broken rule is printed as FAIL.
"""

import argparse
import fnmatch
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
WEST_PORTS = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode",
              "scan_in[*]", "scan_out[*]", "reg_*"]
STREAM_PORTS = ["s_gauss_*", "s_dloss_*", "m_color_*", "m_grad_*"]
CORE_CHAINS = 8
LOCKUP_LATCH = r"DLL"


# ----------------------------------------------------------------------------
# Reading LEF and DEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Macro sizes and pin directions by macro name."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups())

    design["components"] = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "x": int(place.group(1)) / design["units"] if place else None,
            "y": int(place.group(2)) / design["units"] if place else None,
            "orient": place.group(3) if place else None,
        }

    design["pins"] = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][unescape(words[1])] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / design["units"] if place else None,
            "y": int(place.group(2)) / design["units"] if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    design["wire_layers"] = set()
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)
                 if not re.match(r"-?\d|\*$", inst)]
        design["nets"][name] = terms
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1
        return condition


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def clusters(values):
    """Distinct positions, in order."""
    return sorted(set(round(value, 3) for value in values))


def check_array(report, design, sizes, max_channel):
    tiles = {index_of(name): part for name, part in design["components"].items()
             if part["master"] == "gsr_lane"}
    if not report.check(sorted(tiles) == list(range(16)), f"16 tiles, lanes 0 to 15 ({len(tiles)} found)"):
        return None
    width, height = sizes["gsr_lane"]
    columns, rows = clusters(t["x"] for t in tiles.values()), clusters(t["y"] for t in tiles.values())
    if not report.check(len(columns) == 4 and len(rows) == 4, f"tiles form a 4 x 4 array ({len(columns)} columns, {len(rows)} rows)"):
        return None

    for lane, tile in sorted(tiles.items()):
        sram = lane // 2
        row, column = sram % 4, (0 if sram < 4 else 2) + lane % 2
        orient = "N" if column < 2 else "FN"
        report.check(tile["x"] == columns[column] and tile["y"] == rows[row],
                     f"lane {lane} in tile row {row}, column {column}")
        report.check(tile["orient"] == orient, f"lane {lane} oriented {orient} (is {tile['orient']})")

    for name, positions, size in (("vertical", columns, width), ("horizontal", rows, height)):
        gaps = [round(later - earlier - size, 3) for earlier, later in zip(positions, positions[1:])]
        report.check(all(0 < gap <= max_channel + 1e-6 for gap in gaps),
                     f"{name} channels {gaps} um within 0 to {max_channel} um")
    return {"columns": columns, "rows": rows, "width": width, "height": height}


def check_srams(report, design, sizes, array):
    srams = {index_of(name): part for name, part in design["components"].items()
             if part["master"] == "fakeram_256x128"}
    if not report.check(sorted(srams) == list(range(8)), f"8 SRAMs, 0 to 7 ({len(srams)} found)"):
        return
    width, height = sizes["fakeram_256x128"]
    west = array["columns"][0]
    east = array["columns"][3] + array["width"]
    for index, sram in sorted(srams.items()):
        row = index % 4
        row_low = array["rows"][row]
        row_high = row_low + array["height"]
        if index < 4:
            side_ok = sram["x"] + width <= west and sram["orient"] == "FN"
            side = "west of the tiles, mirrored so its pins face east"
        else:
            side_ok = sram["x"] >= east and sram["orient"] == "N"
            side = "east of the tiles, its pins facing west"
        report.check(side_ok, f"SRAM {index} {side} (orientation {sram['orient']})")
        overlap = min(row_high, sram["y"] + height) - max(row_low, sram["y"])
        report.check(overlap > 0, f"SRAM {index} beside tile row {row}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]").replace("[[]*]", "[[]*")) or
               fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_pins(report, design, order_path):
    x0, y0, x1, y1 = design["die"]
    with open(order_path) as handle:
        order = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}

    missing = [name for name in order if name not in pins]
    report.check(not missing, f"every pin of the order file exists ({len(missing)} missing)")
    streams = sorted(name for name in pins if matches(name, STREAM_PORTS))
    report.check(sorted(order) == streams, f"the order file lists every stream pin once ({len(order)} of {len(streams)})")

    south = [name for name in order if name in pins]
    report.check(all(pins[name]["y"] is not None and abs(pins[name]["y"] - y0) < 1.0 for name in south),
                 "stream pins on the south edge")
    positions = [pins[name]["x"] for name in south]
    report.check(all(a < b for a, b in zip(positions, positions[1:])), "stream pins in the order of the file, west to east")

    west = [name for name in pins if matches(name, WEST_PORTS)]
    report.check(len(west) == len(pins) - len(streams), f"every other pin is a west pin ({len(west)} of {len(pins) - len(streams)})")
    report.check(all(pins[name]["x"] is not None and abs(pins[name]["x"] - x0) < 1.0 for name in west),
                 "register port, clocks, resets and scan pins on the west edge")


def check_layers(report, design, routing_layers, settings):
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    high = [name for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and pin["layer"] and LAYERS.index(pin["layer"]) > top]
    report.check(not high, f"no signal pin above {TOP_SIGNAL_LAYER} ({len(high)} found)")
    wires = [layer for layer in design["wire_layers"] if layer in LAYERS and LAYERS.index(layer) > top]
    report.check(not wires, f"no signal wire above {TOP_SIGNAL_LAYER} ({sorted(wires)})")
    highest = routing_layers.split("-")[-1]
    report.check(highest in LAYERS and LAYERS.index(highest) <= top,
                 f"routing layers {routing_layers} end at or below {TOP_SIGNAL_LAYER}")
    with open(settings) as handle:
        text = handle.read()
    found = re.search(r"^silene_gsr\.FLOW_ROUTING_LAYERS\s*:=\s*(\S+)", text, re.M)
    report.check(bool(found) and found.group(1) == routing_layers,
                 f"the settings give routing layers {routing_layers}")
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply == {"M9"}, f"supply pins on M9 ({sorted(supply)})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, directions):
        self.design, self.directions = design, directions
        self.net_of = {}
        for net, terms in design["nets"].items():
            for term in terms:
                self.net_of[term] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        """The direction of a pin as seen from the net: a top input drives it."""
        if inst == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        pins = self.directions.get(self.master(inst), {})
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin), "INPUT"))

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if self.direction(inst, pin) == "INPUT"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def through_buffers(self, net):
        """The scan loads of a net, past buffers and inverters."""
        found = []
        for inst, pin in self.loads(net):
            if inst != "PIN" and re.match(r"(BUF|INV|HB)", self.master(inst)) and pin == "A":
                found += self.through_buffers(self.net_of.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    def clock_port(self, inst):
        # The top's tree has a repeater every 75 um of leg and puts up to 33
        # cells between a port and a register.
        net = self.net_of.get((inst, "CLK"))
        for _ in range(256):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None


def check_chains(report, design, directions):
    netlist = Netlist(design, directions)
    flops = {name for name, part in design["components"].items() if part["master"].startswith("SDFH")}
    latches = {name for name, part in design["components"].items() if re.match(LOCKUP_LATCH, part["master"])}
    plain = [name for name, part in design["components"].items() if re.match(r"(DFF|DHL)", part["master"])]
    report.check(not plain, f"every flop of the top is a scan flop ({len(plain)} plain)")
    tiles = {index_of(name): name for name, part in design["components"].items() if part["master"] == "gsr_lane"}

    # A lockup latch passes the chain on from its D to its Q pin. It must
    # take the clock net of the flop or tile ahead of it, so that it holds
    # the launched bit until the far side has captured.
    visited, passed = set(), set()
    for chain in range(CORE_CHAINS + 1):
        clock = "clk" if chain < CORE_CHAINS else "cfg_clk"
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members, ends, problem = [], None, None
        tile_route = []
        launch_clock, wrong_latches, chain_latches, elements = None, [], [], []
        for _ in range(len(flops) + len(latches) + 100):
            loads = [load for load in netlist.through_buffers(net)]
            scan_loads = [(inst, pin) for inst, pin in loads
                          if pin == "SI" or pin.startswith("scan_in") or (inst == "PIN" and pin.startswith("scan_out"))
                          or (pin == "D" and inst in latches)]
            if len(scan_loads) != 1:
                problem = f"net {net} feeds {len(scan_loads)} chain inputs"
                break
            inst, pin = scan_loads[0]
            if inst == "PIN":
                ends = pin
                break
            elements.append(inst)
            if pin == "SI":
                members.append(inst)
                launch_clock = netlist.net_of.get((inst, "CLK"))
                net = netlist.net_of.get((inst, "QN"))
            elif pin == "D":
                chain_latches.append(inst)
                if launch_clock is None or netlist.net_of.get((inst, "CLK")) != launch_clock:
                    wrong_latches.append(inst)
                net = netlist.net_of.get((inst, "Q"))
            else:
                tile_route.append((index_of(inst), int(index_of(pin))))
                launch_clock = netlist.net_of.get((inst, "clk"))
                net = netlist.net_of.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                problem = f"{inst} has no chain output"
                break

        label = f"chain {chain} ({clock})"
        if not report.check(problem is None and ends == f"scan_out[{chain}]",
                            f"{label} runs from scan_in[{chain}] to scan_out[{chain}]" + (f": {problem}" if problem else "")):
            continue
        if chain < CORE_CHAINS:
            wanted = [(2 * chain, 0), (2 * chain, 1), (2 * chain + 1, 0), (2 * chain + 1, 1)]
            report.check(tile_route == wanted, f"{label} ends in both chains of lanes {2 * chain} and {2 * chain + 1}")
        else:
            report.check(not tile_route, f"{label} holds no tile")
        clocks = {netlist.clock_port(flop) for flop in members + chain_latches}
        report.check(clocks <= {clock}, f"{label}: {len(members)} top flops and {len(chain_latches)} lockup latches, "
                     f"all on {clock} ({sorted(map(str, clocks))})")
        report.check(not wrong_latches, f"{label}: every lockup latch on the clock net of the flop or tile ahead of it"
                     + (f" ({len(wrong_latches)} not, such as {wrong_latches[0]})" if wrong_latches else ""))
        for position, flop in enumerate(elements):
            if "first_stage" in flop:
                following = elements[position + 1] if position + 1 < len(elements) else None
                report.check(following == flop.replace("first_stage", "second_stage"),
                             f"{label}: synchronizer stage {flop} is followed by its second stage")
        visited |= set(members)
        passed |= set(chain_latches)
    report.check(visited == flops, f"every scan flop lies on a chain ({len(flops - visited)} left out)")
    report.check(passed == latches, f"every latch is a lockup latch on a chain ({len(latches - passed)} left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--max-channel", type=float, required=True)
    parser.add_argument("--routing-layers", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    try:
        sizes, directions = read_lef(args.lef)
        design = read_def(args.def_path)
    except (OSError, AttributeError, ValueError) as error:
        sys.exit(f"FAIL cannot read the layout: {error}")

    report = Report()
    array = check_array(report, design, sizes, args.max_channel)
    if array:
        check_srams(report, design, sizes, array)
    check_pins(report, design, args.pin_order)
    check_layers(report, design, args.routing_layers, args.settings)
    check_chains(report, design, directions)

    print(f"check_floorplan_top: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
