#!/usr/bin/env python3
# Register input cones of a synthesized netlist, for a functional ECO

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(.+?)\s*;\s*$")


def plain(name):
    return name.strip()[1:] if name.strip().startswith("\\") else name.strip()


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        match = PORT.match(statement + ";")
        if match:
            for name in match.group(3).split(","):
                ports[name.strip()] = match.group(1)
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"eco_cones: cannot read the statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                # A bus in a concatenation, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if not re.match(r"^\d+'[bh]", bit):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit + " ")
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return ports, instances


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def main():
    parser = argparse.ArgumentParser(description="Write the input cones of named registers as a Tcl file for the ECO script.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--register", action="append", default=[], help="register name as in the RTL, such as u_unit.flag or u_unit.data[3]")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    print(f"eco_cones: {len(instances)} cells in {args.netlist}")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for cell {master} of {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Find each named register by its name before the cell suffix
    registers = []
    for wanted in args.register:
        found = [name for name, (master, _) in instances.items()
                 if is_register(master) and name.split("$")[0] == wanted]
        if len(found) != 1:
            sys.exit(f"eco_cones: register {wanted} matches {len(found)} cells")
        registers.append(found[0])

    # Walk back from each D pin through logic, up to registers, macros and ports
    cells = {}
    leaves = {}
    visited = set()
    for register in registers:
        master, pins = instances[register]
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net not in drivers:
                if ports.get(net.split("[")[0]) == "input":
                    leaves[net] = ("port", net, "")
                    continue
                sys.exit(f"eco_cones: net {net} of the cone of {register} has no driver")
            driver, pin = drivers[net]
            driver_master, driver_pins = instances[driver]
            if is_register(driver_master) or driver_master.startswith("fakeram"):
                leaves[net] = ("register" if is_register(driver_master) else "macro", driver, pin)
                continue
            cells[driver] = (driver_master, driver_pins)
            for pin_name, input_net in driver_pins.items():
                if directions[driver_master].get(pin_name) == "INPUT":
                    stack.append(input_net)

    # Clock source of each register: a port or the clock gate that drives it
    sources = {}
    for register in registers:
        clock = instances[register][1]["CLK"]
        if clock in drivers:
            gate = drivers[clock][0]
            if not instances[gate][0].startswith("ICG"):
                sys.exit(f"eco_cones: the clock of {register} comes from {gate}, not a port or a clock gate")
            sources[register] = f"gate {{{gate}}}"
        elif ports.get(clock) == "input":
            sources[register] = f"port {{{clock}}}"
        else:
            sys.exit(f"eco_cones: the clock net {clock} of {register} has no source")

    # Write the cones as Tcl lists
    def braced(items):
        return " ".join("{" + item + "}" for item in items)

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.netlist}; do not edit\n\n")
        handle.write("set cone_registers {\n")
        for register in registers:
            master, pins = instances[register]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{{{register}}} {master} {{{connections}}} {{{sources[register]}}}}}\n")
        handle.write("}\n\nset cone_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"    {{{{{name}}} {master} {{{connections}}}}}\n")
        handle.write("}\n\nset cone_leaves {\n")
        for net in sorted(leaves):
            kind, owner, pin = leaves[net]
            handle.write(f"    {{{{{net}}} {kind} {{{owner}}} {{{pin}}}}}\n")
        handle.write("}\n")

    kinds = {}
    for kind, _, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"eco_cones: {len(registers)} registers, {len(cells)} cells in their cones, "
          f"leaves {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}; wrote {args.output}")


if __name__ == "__main__":
    main()
