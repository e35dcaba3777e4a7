#!/usr/bin/env python3
# ==============================================================================
# check_signal_layers.py -- routed signal and clock wires on Metal1 to Metal5
# ==============================================================================

"""Usage: check_signal_layers.py --def FILE

Reads the NETS section of the routed DEF. The ports on the bond pads, in
the PINS section, are left out: the pad openings are TopMetal2.
"""

import argparse
import re
import sys

NAME = "check_signal_layers"

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# Vias that land above Metal5
HIGH_VIA = re.compile(r"^(TopVia\d|via[5-9]_\d+_)", re.IGNORECASE)


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        handle = open(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")

    in_nets = False
    nets = 0
    statements = 0
    net = None
    offenders = {}
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[:2] == ["END", "NETS"]:
                in_nets = False
                break
            if words[0] == "-":
                net = words[1]
                nets += 1
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    statements += 1
                    layer = words[index + 1]
                    if layer not in ALLOWED:
                        offenders.setdefault(net, f"{layer} segment")
            for word in words:
                if HIGH_VIA.match(word):
                    offenders.setdefault(net, f"via {word}")

    if nets == 0:
        fail(f"no NETS section with nets in {args.def_file}")
    if statements == 0:
        fail(f"{nets} nets but no routed wire in {args.def_file}")
    if in_nets:
        fail(f"the NETS section of {args.def_file} has no end")
    if offenders:
        listed = ", ".join(f"{name} ({what})" for name, what in list(offenders.items())[:5])
        fail(f"{len(offenders)} nets above Metal5: {listed}")
    print(f"PASS {NAME}: {nets} nets, {statements} routed statements, all on Metal1 to Metal5")


if __name__ == "__main__":
    main()
