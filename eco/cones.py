#!/usr/bin/env python3
"""Fan-in cones of the changed registers in the patched netlist, as a list for the ECO stage."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
FLOP = re.compile(r"^sg13g2_s?dfr\w+$")
CLOCK_GATE = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the input ports."""
    cells = {}
    inputs = set()
    current = None
    for number, line in enumerate(open(path), 1):
        port = PORT.match(line)
        if port:
            kind, high, low, name = port.groups()
            if kind == "input":
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        cell = CELL.match(line)
        if cell and cell.group(1) not in ("module", "wire", "input", "output"):
            current = (net_name(cell.group(2)), cell.group(1), {})
            continue
        if current is None:
            continue
        pin = PIN.match(line)
        if pin:
            current[2][pin.group(1)] = net_name(pin.group(2))
        elif line.strip() == ");":
            name, master, pins = current
            cells[name] = (master, pins)
            current = None
        elif line.strip():
            raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
    if current is not None:
        raise NetlistError(f"{path}: cell {current[0]} is not closed")
    return cells, inputs


def db_name(name):
    """A name as the layout database spells it, with bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def output_pins(master, pins):
    if master.startswith("RM_IHPSG13"):
        return {pin for pin in pins if pin.startswith("A_DOUT") or pin.startswith("B_DOUT")}
    return {pin for pin in pins if pin in OUTPUT_PINS}


def read_registers(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed and new registers, one instance pattern a line")
    parser.add_argument("--out", required=True, help="cone list for the ECO stage")
    args = parser.parse_args()

    cells, inputs = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in output_pins(master, pins):
            net = pins[pin]
            if net in drivers:
                raise NetlistError(f"net {net} has two drivers")
            drivers[net] = (name, pin)

    flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
    registers = []
    for pattern in read_registers(args.registers):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = sorted(name for name in flops if regex.match(name.split("$", 1)[0]))
        if not matched:
            raise NetlistError(f"register pattern {pattern} matches no flop of the patched netlist")
        registers.extend(matched)
    registers = sorted(set(registers))

    # Walk back from each D pin to flops, macros, ports and ties
    cone = set()
    leaves = {}
    pending = [cells[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if name in flops:
            leaves[net] = ("register", name)
            continue
        if master.startswith("RM_IHPSG13"):
            leaves[net] = ("macro", f"{name}/{pin}")
            continue
        if master == CLOCK_GATE:
            raise NetlistError(f"cone reaches the clock gate {name}")
        cone.add(name)
        for other, other_net in pins.items():
            if other not in output_pins(master, pins):
                pending.append(other_net)

    # Nets are written as leaf:NAME (a register output, found in the database by its register) or new:NAME (made by
    # the ECO). Gate and net names of the two syntheses don't match, so every new one gets the prefix eco_.
    def token(net):
        if net in leaves:
            return f"leaf:{db_name(net)}"
        return f"new:eco_{plain(net)}"

    with open(args.out, "w") as out:
        out.write(f"# generated by eco/cones.py from {args.netlist} and {args.registers}\n")
        for name in registers:
            master, pins = cells[name]
            reset = token(pins["RESET_B"]) if "RESET_B" in pins else "-"
            out.write(f"register {db_name(name)} {master} {token(pins['D'])} {db_name(name.split('$', 1)[0])} {reset}\n")
        for net in sorted(leaves):
            kind, source = leaves[net]
            if kind != "register":
                raise NetlistError(f"cone input {net} comes from a {kind}; the ECO stage takes register outputs only")
            out.write(f"leaf {db_name(net)} {db_name(source)}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            connections = " ".join(f"{pin}={token(net)}" for pin, net in sorted(pins.items()))
            out.write(f"cell eco_{plain(name)} {master} {connections}\n")
    print(f"{len(registers)} registers, {len(cone)} cone cells, {len(leaves)} leaf nets")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"cones.py: {error}")
