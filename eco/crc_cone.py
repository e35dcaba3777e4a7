#!/usr/bin/env python3
# ============================================================================
# crc_cone.py -- fan-in cones of the new registers, as a patch list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ANONYMOUS = re.compile(r"^_\d+_$")
STORAGE   = re.compile(r"^sg13g2_(s?df|dl[hl])")
TIE       = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER    = re.compile(r"^sg13g2_buf_\d+$")
PIN       = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    print(f"crc_cone: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def output_pins(paths):
    outputs = {}
    cell = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def identifier(text):
    """One net reference as a plain name: escapes and bus spaces removed."""
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.strip()
    return text.replace(" ", "")


def split_concatenation(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    parts = []
    current = ""
    for token in re.split(r"(\\\S+\s|,)", text[1:-1]):
        if token == ",":
            parts.append(current)
            current = ""
        else:
            current += token
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_netlist(path):
    """Cells as name -> (master, {pin: net}) from a flat Yosys or OpenROAD netlist."""
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        master, name, body = match.groups()
        name = identifier(name + " ")
        pins = {}
        starts = [(m.start(), m.group(1), m.end()) for m in PIN.finditer(body)]
        for index, (start, pin, value_start) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
            value = body[value_start:end].rstrip().rstrip(",").rstrip()
            if not value.endswith(")"):
                fail(f"{path}: cannot read pin {pin} of {name}")
            value = value[:-1].strip()
            if not value:
                continue
            parts = split_concatenation(value)
            if len(parts) == 1:
                pins[pin] = identifier(parts[0] + " ")
            else:
                for offset, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - offset}]"] = identifier(part + " ")
        cells[name] = (master, pins)
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def is_register(master):
    return bool(STORAGE.match(master))


def constant(net):
    match = re.match(r"^1'[bh]([01])$", net)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def db_name(name):
    """Instance and net names as the database spells them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="resynthesized netlist")
    parser.add_argument("base", help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    new = read_netlist(args.netlist)
    base = read_netlist(args.base)

    def is_output(master, pin):
        return pin.split("[")[0] in outputs.get(master, set()) or pin in outputs.get(master, set())

    drivers = {}
    loads = {}
    for name, (master, pins) in new.items():
        if master not in outputs:
            fail(f"{master} of {name} is in no Liberty file given")
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    new_registers = sorted(name for name, (master, _) in new.items()
                           if is_register(master) and name not in base)
    base_registers = {name for name, (master, _) in base.items()
                      if is_register(master) and not name.startswith("scan_lockup")}
    lost = sorted(name for name in base_registers if name not in new)
    if lost:
        fail(f"{len(lost)} registers of the start netlist are not in the new one, first {lost[0]}")
    if not new_registers:
        fail("the new netlist has no register that the start netlist lacks")

    # ABC's buffers are left out: a net behind one is read at the buffer's input,
    # and the repair of the new nets buffers the patch for its own loads.
    def resolve(net):
        while net in drivers:
            cell, pin = drivers[net]
            master, pins = new[cell]
            if not (ANONYMOUS.match(cell) and BUFFER.match(master)):
                break
            net = pins["A"]
        return net

    # Cone walk from the D pins down to registers, ports and named cells
    copied = {}
    leaves = {}
    constants = {}
    net_names = {}
    pending = [resolve(new[name][1]["D"]) for name in new_registers]
    register_set = set(new_registers)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        value = constant(net)
        if value is not None:
            constants[net] = value
            continue
        if net not in drivers:
            leaves[net] = ("port", net)
            continue
        cell, pin = drivers[net]
        master, pins = new[cell]
        if cell in register_set:
            continue
        if master in TIE:
            constants[net] = TIE[master]
            continue
        if not ANONYMOUS.match(cell):
            if cell not in base:
                fail(f"cone reaches {cell} ({master}), which the start netlist lacks")
            leaves[net] = ("cell", cell, pin)
            continue
        copied[cell] = (master, pins)
        for other_pin, other_net in pins.items():
            if not is_output(master, other_pin):
                pending.append(resolve(other_net))

    # Net names in the database: register outputs keep theirs, the rest are numbered
    def patch_net(net):
        if net not in net_names:
            driver = drivers.get(net)
            if driver and driver[0] in register_set:
                net_names[net] = db_name(net)
            else:
                net_names[net] = f"crc_net_{len(net_names)}"
        return net_names[net]

    # Existing registers that share a clock or reset net with a new one
    groups = {}

    def group(net):
        if net not in groups:
            members = sorted(name for name, pin in loads.get(net, [])
                             if pin in ("CLK", "RESET_B") and name in base)
            if not members:
                fail(f"no register of the start netlist shares net {net}")
            groups[net] = (f"group_{len(groups)}", members)
        return groups[net][0]

    lines = []
    for name in new_registers:
        master, pins = new[name]
        for pin in ("CLK", "D", "Q"):
            if pin not in pins:
                fail(f"register {name} has no {pin}")
        reset = pins.get("RESET_B")
        if reset is None or constant(reset) == "1" or \
           (reset in drivers and new[drivers[reset][0]][0] == "sg13g2_tiehi"):
            reset_ref = "high"
        else:
            reset_ref = group(reset)
        data = {"D": patch_net(resolve(pins["D"])), "Q": patch_net(pins["Q"])}
        lines.append(("register", db_name(name), master, group(pins["CLK"]), reset_ref, data))

    cell_lines = []
    for cell in sorted(copied, key=lambda c: int(c.strip("_"))):
        master, pins = copied[cell]
        connections = {pin: patch_net(net if is_output(master, pin) else resolve(net))
                       for pin, net in sorted(pins.items())}
        cell_lines.append(("cell", f"crc_{cell.strip('_')}", master, connections))

    with open(args.output, "w") as out:
        for net_id, (ident, members) in sorted(groups.items(), key=lambda item: item[1][0]):
            out.write(f"group {ident} {{{' '.join('{' + db_name(m) + '}' for m in members)}}}\n")
        for kind, name, master, clock, reset, data in lines:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in data.items())
            out.write(f"register {{{name}}} {master} {clock} {reset} {{{pins}}}\n")
        for kind, name, master, connections in cell_lines:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            out.write(f"cell {name} {master} {{{pins}}}\n")
        for net, leaf in sorted(leaves.items()):
            if net not in net_names:
                continue
            if leaf[0] == "port":
                fail(f"cone reaches the port net {net}; the pads should stand between")
            out.write(f"leaf {{{net_names[net]}}} {{{db_name(leaf[1])}}} {leaf[2]}\n")
        for net, value in sorted(constants.items()):
            if net in net_names:
                out.write(f"constant {{{net_names[net]}}} {value}\n")

    print(f"crc_cone: {len(new_registers)} new registers, {len(copied)} cone cells, "
          f"{sum(1 for n in leaves if n in net_names)} existing nets read, "
          f"{sum(1 for n in constants if n in net_names)} constants, {len(groups)} clock and reset groups")


if __name__ == "__main__":
    main()
