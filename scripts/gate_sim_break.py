#!/usr/bin/env python3
# ============================================================================
# gate_sim_break.py -- broken netlist copies for the gate-level checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE   = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# The emitter state holds itself, so without its reset it stays unknown
# and reaches drv_data[5] at every slot.
STATE_REGISTER = r"u_state\.state\[5\]"


def fail(message):
    print(f"FAIL gate_sim_break: {message}")
    sys.exit(1)


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match.group(3)))
        yield match, pins


def reconnect(match, pin, net):
    """Text of one instance with one pin moved to another net."""
    body = match.group(0)
    found = list(re.finditer(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", body))
    if len(found) != 1:
        fail(f"{match.group(2)}: pin {pin} found {len(found)} times")
    start, end = found[0].span()

    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    return body[:start] + f".{pin}({net})" + body[end:]


def replace_instances(text, changes):
    pieces   = []
    position = 0
    for match, body in sorted(changes, key=lambda change: change[0].start()):
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = match.end()
    pieces.append(text[position:])
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Lost reset
# ----------------------------------------------------------------------------

def lose_reset(text):
    found = [(match, pins) for match, pins in instances(text)
             if re.search(STATE_REGISTER, match.group(2)) and "RESET_B" in pins]
    if len(found) != 1:
        fail(f"{len(found)} flip-flops match {STATE_REGISTER}, one expected")
    match, pins = found[0]
    print(f"{match.group(2).strip()}: RESET_B {pins['RESET_B']} tied high")
    return replace_instances(text, [(match, reconnect(match, "RESET_B", "1'b1"))])


# ----------------------------------------------------------------------------
# Swapped scan inputs
# ----------------------------------------------------------------------------

def swap_scan_inputs(text):
    """Swap SCD of the first scan flop and of the flop it feeds directly.

    The first flop then shifts only into itself, so its chain is one flop
    shorter and the data arrives one clock early.
    """
    flops = [(match, pins) for match, pins in instances(text) if "SCD" in pins and "Q" in pins]
    if not flops:
        fail("no scan flip-flops with SCD and Q")
    by_input = {}
    for match, pins in flops:
        by_input.setdefault(pins["SCD"], []).append((match, pins))

    for first, first_pins in flops:
        following = by_input.get(first_pins["Q"], [])
        if len(following) != 1:
            continue
        second, second_pins = following[0]
        print(f"{first.group(2).strip()}: SCD {first_pins['SCD']} -> {first_pins['Q']}")
        print(f"{second.group(2).strip()}: SCD {second_pins['SCD']} -> {first_pins['SCD']}")
        return replace_instances(text, [
            (first, reconnect(first, "SCD", first_pins["Q"])),
            (second, reconnect(second, "SCD", first_pins["SCD"])),
        ])
    fail("no scan flip-flop feeds another one directly")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["reset", "scan"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} is missing")
    text = arguments.netlist.read_text()

    if arguments.fault == "reset":
        text = lose_reset(text)
    else:
        text = swap_scan_inputs(text)
    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
