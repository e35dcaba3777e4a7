#!/usr/bin/env python3
# ============================================================================
# gate_sim_cells.py -- netlist copy with delayed storage cell outputs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DELAY_NS = 0.1
CHECK    = "gate_sim_cells"

MODULE  = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
OUTPUTS = re.compile(r"^\s*output\s+([^;]+);", re.M)
INPUTS  = re.compile(r"^\s*input\s+([^;]+);", re.M)
STORAGE = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(", re.M)
CELL    = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)", re.M)
BONDPAD = re.compile(r"^\s*(bondpad_\w+)\s+\S+\s*\((.*?)\);", re.M | re.S)
PIN     = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def names(declarations):
    found = []
    for text in declarations:
        found += [name.strip() for name in text.split(",") if name.strip()]
    return found


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

def storage_cells(model):
    """Flip-flops and latches of the kit, without the clock gates."""
    cells = {}
    for match in MODULE.finditer(model.read_text()):
        name, body = match.group(1), match.group(3)
        if not STORAGE.search(body):
            continue
        outputs = names(OUTPUTS.findall(body))
        inputs  = names(INPUTS.findall(body))
        if "GCLK" in outputs:
            continue
        ports = [port.strip() for port in match.group(2).split(",")]
        if sorted(ports) != sorted(outputs + inputs):
            fail(f"{model}: ports of {name} not understood")
        cells[name] = (outputs, inputs)
    if not cells:
        fail(f"{model}: no flip-flop models found")
    return cells


def wrapper(name, outputs, inputs):
    ports = ", ".join(outputs + inputs)
    lines = [
        "`timescale 1ns/10ps",
        f"module gate_sim_{name} ({ports});",
        f"  output {', '.join(outputs)};",
        f"  input  {', '.join(inputs)};",
    ]
    for port in outputs:
        lines.append(f"  wire   cell_{port};")
    connections = [f".{port}(cell_{port})" for port in outputs] + [f".{port}({port})" for port in inputs]
    lines.append(f"  {name} kit_cell ({', '.join(connections)});")
    for port in outputs:
        lines.append(f"  buf #({DELAY_NS}) delay_{port} ({port}, cell_{port});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The bond pads have no Verilog view. They are bare metal on the pad net.
def bondpads(text):
    pins = {}
    for match in BONDPAD.finditer(text):
        pins.setdefault(match.group(1), set()).update(PIN.findall(match.group(2)))
    lines = []
    for name in sorted(pins):
        ports = ", ".join(sorted(pins[name]))
        lines += [f"module {name} ({ports});", f"  inout {ports};", "endmodule"]
    return "".join(line + "\n" for line in lines)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def main():
    global CHECK

    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("model", type=Path, help="kit standard-cell Verilog")
    parser.add_argument("-o", "--out", type=Path, required=True, help="netlist copy")
    parser.add_argument("-w", "--wrappers", type=Path, required=True, help="wrapper modules")
    parser.add_argument("-c", "--check", default=CHECK, help="name for the verdict line")
    arguments = parser.parse_args()
    CHECK = arguments.check

    for path in (arguments.netlist, arguments.model):
        if not path.is_file():
            fail(f"{path} is missing")

    cells = storage_cells(arguments.model)
    text  = arguments.netlist.read_text()
    used  = {}

    def rename(match):
        cell = match.group(2)
        if cell not in cells:
            return match.group(0)
        used[cell] = used.get(cell, 0) + 1
        return f"{match.group(1)}gate_sim_{cell}{match.group(3)}"

    text = CELL.sub(rename, text)
    if not used:
        fail(f"{arguments.netlist}: no flip-flops found")

    arguments.out.write_text(text)
    arguments.wrappers.write_text("".join(wrapper(cell, *cells[cell]) for cell in sorted(used)) + bondpads(text))
    for cell in sorted(used):
        print(f"{cell:24s} {used[cell]:6d} delayed by {DELAY_NS} ns")


if __name__ == "__main__":
    main()
