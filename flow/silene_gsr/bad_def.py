#!/usr/bin/env python3
# ============================================================================
# bad_def.py -- placed DEF with one floorplan rule broken
# ============================================================================
"""Writes a copy of a placed DEF of the top with one named fault, so that
the floorplan check can be seen to fail on it.

  bad_def.py FAULT IN.def OUT.def
"""

import re
import sys


PLACE = r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"


def component(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} \S+ {PLACE}", text, re.M)
    if not match:
        sys.exit(f"bad_def.py: no component {name}")
    return match


def reoriented(text, name, orient):
    match = component(text, name)
    return text[:match.start(3)] + orient + text[match.end(3):]


def mirrored_tile(text):
    return reoriented(text, r"g_lane\[0\].u_lane", "FN")


def turned_sram(text):
    return reoriented(text, r"u_cache.g_sram\[0\].u_sram.u_ram", "N")


def wide_channel(text):
    # Every tile of the top row moves up by 4 um.
    tiles = list(re.finditer(rf"^\s*- \S+ gsr_lane {PLACE}", text, re.M))
    top = max(int(match.group(2)) for match in tiles)
    for match in reversed(tiles):
        if int(match.group(2)) == top:
            text = text[:match.start(2)] + str(top + 4000) + text[match.end(2):]
    return text


def swapped_pins(text):
    first, second = (re.search(rf"^\s*- {re.escape(name)} \+ NET .*?{PLACE}", text, re.M | re.S)
                     for name in ("s_gauss_tdata[0]", "s_gauss_tdata[1]"))
    spans = sorted([(first.start(1), first.end(2), second.group(1) + " " + second.group(2)),
                    (second.start(1), second.end(2), first.group(1) + " " + first.group(2))], reverse=True)
    for start, end, place in spans:
        text = text[:start] + place + text[end:]
    return text


def high_pin(text):
    match = re.search(r"(^\s*- s_gauss_tvalid \+ NET .*?\+ LAYER )(\w+)", text, re.M | re.S)
    return text[:match.start(2)] + "M8" + text[match.end(2):]


def broken_chain(text):
    # The first scan input on any net is taken off it.
    match = re.search(r" \( \S+ SI \)", text[text.index("\nNETS "):])
    if not match:
        sys.exit("bad_def.py: no net feeds a scan input")
    offset = text.index("\nNETS ")
    return text[:offset + match.start()] + text[offset + match.end():]


def net_with(text, term):
    """Start and end of the NETS statement that holds a term."""
    offset = text.index("\nNETS ")
    position = text.find(term, offset)
    if position < 0:
        sys.exit(f"bad_def.py: no net holds {term.strip()}")
    start = text.rfind("\n    - ", offset, position) + 1
    return start, text.index(";", position)


def first_lockup(text):
    match = re.search(r"^\s*- (\S+) DLL\w+ ", text, re.M)
    if not match:
        sys.exit("bad_def.py: no lockup latch")
    return match.group(1)


def lockup_on_capture(text):
    # The first lockup latch takes the clock net of the flop that it feeds.
    latch = first_lockup(text)
    start, end = net_with(text, f"( {latch} Q )")
    load = re.search(r"\( (\S+) SI \)", text[start:end])
    if not load:
        sys.exit(f"bad_def.py: {latch} feeds no scan input directly")
    clock_term = f" ( {latch} CLK )"
    start, end = net_with(text, clock_term)
    text = text[:start] + text[start:end].replace(clock_term, "", 1) + text[end:]
    start, end = net_with(text, f"( {load.group(1)} CLK )")
    head = text.index(" (", start)
    return text[:head] + clock_term + text[head:]


def open_lockup(text):
    # The first lockup latch's output is taken off its net.
    term = f" ( {first_lockup(text)} Q )"
    start, end = net_with(text, term)
    return text[:start] + text[start:end].replace(term, "", 1) + text[end:]


FAULTS = {
    "mirrored_tile": mirrored_tile,
    "turned_sram": turned_sram,
    "wide_channel": wide_channel,
    "swapped_pins": swapped_pins,
    "high_pin": high_pin,
    "broken_chain": broken_chain,
    "lockup_on_capture": lockup_on_capture,
    "open_lockup": open_lockup,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(__doc__ + "faults: " + " ".join(FAULTS))
    with open(sys.argv[2]) as handle:
        text = handle.read()
    changed = FAULTS[sys.argv[1]](text)
    if changed == text:
        sys.exit(f"bad_def.py: {sys.argv[1]} changed nothing")
    with open(sys.argv[3], "w") as handle:
        handle.write(changed)


if __name__ == "__main__":
    main()
