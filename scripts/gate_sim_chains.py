#!/usr/bin/env python3
# ============================================================================
# gate_sim_chains.py -- scan chain report to flush plusargs
# ============================================================================

import re
import sys
from pathlib import Path

CHAINS = 8
LINE   = re.compile(r"^chain\s+(\d+)\s+in\s+(\S+)\s+out\s+(\S+)\s+flops\s+(\d+)\s+lockups\s+(\d+)\s*$")


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gate_sim_chains.py REPORT")
    report = Path(sys.argv[1])
    if not report.is_file():
        fail(f"{report} is missing")

    chains = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            fail(f"{report}:{number}: cannot parse '{line.strip()}'")
        chain, scan_in, scan_out, flops, lockups = match.groups()
        chain = int(chain)
        if chain in chains:
            fail(f"{report}:{number}: chain {chain} listed twice")
        if scan_in != f"beam_data[{chain}]" or scan_out != f"drv_data[{chain}]":
            fail(f"{report}:{number}: chain {chain} runs {scan_in} to {scan_out}, "
                 f"beam_data[{chain}] to drv_data[{chain}] expected")
        chains[chain] = (int(flops), int(lockups))

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{report}: chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")

    plusargs = []
    for chain in range(CHAINS):
        flops, lockups = chains[chain]
        plusargs += [f"+length{chain}={flops}", f"+lockups{chain}={lockups}"]
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
