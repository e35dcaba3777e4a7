#!/usr/bin/env python3
# ==============================================================================
# crc_net_diff.py -- nets of the ECO's DEF against those of release 1.0
# ==============================================================================
"""Compare the NETS sections of two DEFs and count the nets added, the start
nets whose connections changed, and the start nets with the same connections
whose routing changed. An optional third argument receives the names of the
last kind.

    python3 eco/crc_net_diff.py build/flow/final.def build/eco/flow/final.def [rerouted.txt]
"""
import sys

def nets(path):
    out = {}
    with open(path) as f:
        inside = False
        name = None
        buf = []
        for line in f:
            s = line.strip()
            if not inside:
                if s.startswith("NETS "):
                    inside = True
                continue
            if s.startswith("END NETS"):
                break
            if s.startswith("- "):
                name = s.split()[1]
                buf = [s]
            else:
                buf.append(s)
            if s.endswith(";"):
                text = " ".join(buf)
                head, _, _ = text.partition("+ ")
                pins = " ".join(head.split()[2:])
                routes = text[len(head):]
                out[name] = (pins, routes)
    return out

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
a = nets(sys.argv[1])
if not a:
    sys.exit(f"{sys.argv[1]}: no NETS section")
b = nets(sys.argv[2])
if not b:
    sys.exit(f"{sys.argv[2]}: no NETS section")
added = [n for n in b if n not in a]
removed = [n for n in a if n not in b]
conn = [n for n in b if n in a and a[n][0] != b[n][0]]
wires = [n for n in b if n in a and a[n][0] == b[n][0] and a[n][1] != b[n][1]]
print(f"nets in start {len(a)}, in ECO {len(b)}")
print(f"added {len(added)}, removed {len(removed)}")
print(f"start nets with changed connections {len(conn)}")
print(f"start nets with the same connections and changed routing {len(wires)}")
if len(sys.argv) > 3:
    with open(sys.argv[3], "w") as f:
        for n in wires:
            f.write(n + "\n")
