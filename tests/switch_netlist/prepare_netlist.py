#!/usr/bin/env python3
"""Copy a ptd netlist and its SDF into the form that Icarus Verilog annotates."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
TRIPLE = re.compile(r"(-?[0-9.]+)?::(-?[0-9.]+)?")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def sdf_name(name):
    """Return the instance name as the SDF writes it, with escapes."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\"))


def net_name(text):
    return text.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--pick", choices=("min", "max"), required=True,
                        help="which of OpenSTA's min and max delays the simulation takes")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--all-wires", action="store_true", help="keep the wire delays of data nets too")
    arguments = parser.parse_args()

    # Rename every instance to a plain identifier
    # Icarus splits an SDF port path at every dot, so an escaped name such as
    # \u_clock_switch.u_cclk_or.u_cell would get no INTERCONNECT delay.
    text = Path(arguments.netlist).read_text()
    names = {}
    pin_net = {}
    driver = {}
    loads = []
    cells = {}

    def rename(match):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        new = plain(name)
        if new in cells:
            sys.exit(f"prepare_netlist: two instances become {new}")
        cells[new] = cell
        names[sdf_name(name)] = new
        for pin, net in CONNECTION.findall(body):
            bits = [(pin, net)]
            if net.strip().startswith("{"):
                parts = net.strip()[1:-1].split(",")
                bits = [(f"{pin}[{len(parts) - 1 - bit}]", part) for bit, part in enumerate(parts)]
            for bit_pin, bit_net in bits:
                bit_net = net_name(bit_net)
                pin_net[f"{new}/{bit_pin}"] = bit_net
                if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                    driver[bit_net] = (new, bit_pin)
                else:
                    loads.append((new, bit_pin, bit_net))
        start = match.start(2) - match.start(0)
        return match.group(0)[:start] + new + " " + match.group(0)[start + len(name):]

    text = INSTANCE.sub(rename, text)
    Path(arguments.out_netlist).write_text(text)

    # Find the clock nets
    # They are walked back from every register, latch, gate and SRAM clock
    # pin through buffers, inverters and the switch and test mux cells.
    clock_nets = set()
    pending = [net for instance, pin, net in loads if pin in CLOCK_PINS
               and re.match(r"sg13g2_(sdf|df|dl|slgcp|lgcp)|RM_", cells[instance])]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in driver:
            continue
        instance, _ = driver[net]
        cell = cells[instance]
        if re.match(r"sg13g2_(buf|inv|and2|or2)_", cell):
            inputs = ("A", "B")
        elif cell.startswith("sg13g2_mux2"):
            inputs = ("A0", "A1")
        elif cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            inputs = ("CLK",)
        else:
            continue
        pending += [pin_net[f"{instance}/{pin}"] for pin in inputs if f"{instance}/{pin}" in pin_net]

    # Give each SDF delay one value
    # $sdf_annotate of Icarus 13 reads only the typical value of a triple,
    # which OpenSTA leaves empty.
    def one_value(match):
        value = match.group(1) if arguments.pick == "min" else match.group(2)
        return f"{value}:{value}:{value}" if value is not None else ""

    def net_of(path):
        return pin_net.get(path, path if "/" not in path else None)

    def rename_path(path):
        instance, _, pin = path.rpartition("/")
        if not instance:
            return path
        if instance not in names:
            return None
        return f"{names[instance]}/{pin}"

    # Rename the SDF cells and keep what Icarus can use
    # Icarus ignores TIMINGCHECK, and a COND whose condition it cannot parse
    # ends the whole annotation, so both are left out; a conditional IOPATH
    # with no plain one for the same pins becomes plain. Icarus takes about
    # a second for every hundred INTERCONNECT entries, so only the wires of
    # clock nets are kept. Wires to antenna diodes, which the netlist leaves
    # out, are dropped, and so are wires whose ends the netlist puts on
    # different nets, as in a netlist with a planted fault.
    # An edge without a delay, such as the rise of a reset path, stops the
    # parser too, so it takes the delay of the other edge.
    text = TRIPLE.sub(one_value, Path(arguments.sdf).read_text())
    text = re.sub(r"\(\) (\([^()]*\))", r"\1 \1", text)
    text = re.sub(r"(\([^()]*\)) \(\)", r"\1 \1", text)
    lines = text.splitlines(keepends=True)
    check_kinds = {}
    timed = set()
    counts = dict.fromkeys(("cells", "clock", "data", "moved", "antenna", "cond", "checks", "buses"), 0)
    out = []
    cell_start = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped == "(CELL":
            cell_start = len(out)
        elif stripped.startswith("(INSTANCE ") and stripped != "(INSTANCE)":
            instance = stripped[len("(INSTANCE "):-1]
            if instance not in names:
                sys.exit(f"prepare_netlist: the SDF names {instance}, which the netlist lacks")
            line = line.replace(instance, names[instance])
            counts["cells"] += 1
            timed.add(cells[names[instance]])
        elif stripped.startswith("(INTERCONNECT "):
            fields = stripped.split(" ", 3)
            ends = [rename_path(field) for field in fields[1:3]]
            index += 1
            if None in ends:
                if not fields[2].startswith("ANTENNA"):
                    sys.exit(f"prepare_netlist: the SDF names {fields[1]} or {fields[2]}, which the netlist lacks")
                counts["antenna"] += 1
            elif net_of(ends[0]) != net_of(ends[1]):
                counts["moved"] += 1
            elif not arguments.all_wires and net_of(ends[1]) not in clock_nets:
                counts["data"] += 1
            else:
                counts["clock"] += 1
                out.append(line.replace(f"{fields[1]} {fields[2]}", f"{ends[0]} {ends[1]}"))
            continue
        elif stripped.startswith("(COND "):
            path = lines[index + 1].strip()[:-1]
            pins = path.split(" ")[1:3]
            end = index
            while not lines[end].strip() == ")":
                end += 1
            block = out[cell_start:] + lines[index + 2:end]
            if not any(other.strip().startswith(f"(IOPATH {pins[0]} {pins[1]} ") for other in block):
                out.append(f"    {path}\n")
            counts["cond"] += 1
            index += 2
            continue
        elif re.match(r"\(IOPATH \S+ \w+\[\d+\] ", stripped):
            # Join the bits of a bus
            # Icarus reads no bit select in an IOPATH, and the SRAM models
            # give one path to the whole bus, so the bus takes the slowest
            # bit at the slow corner and the fastest at the fast one.
            bus = re.match(r"\(IOPATH (\S+) (\w+)\[", stripped)
            delays = []
            while index < len(lines) and lines[index].strip().startswith(f"(IOPATH {bus.group(1)} {bus.group(2)}["):
                delays.append([float(value) for value in re.findall(r"\((-?[0-9.]+):", lines[index])])
                index += 1
            choose = max if arguments.pick == "max" else min
            rise = choose(delay[0] for delay in delays)
            fall = choose(delay[-1] for delay in delays)
            out.append(f"    (IOPATH {bus.group(1)} {bus.group(2)} ({rise}:{rise}:{rise}) ({fall}:{fall}:{fall}))\n")
            counts["buses"] += 1
            continue
        elif stripped == "(TIMINGCHECK":
            while lines[index].strip() != ")":
                kind = re.match(r"\((\w+)", lines[index].strip())
                if kind and kind.group(1) != "TIMINGCHECK":
                    check_kinds[kind.group(1)] = check_kinds.get(kind.group(1), 0) + 1
                index += 1
            counts["checks"] += 1
            index += 1
            continue
        out.append(line)
        index += 1
    Path(arguments.out_sdf).write_text("".join(out))
    print(f"prepare_netlist: {len(names)} instances renamed, {len(clock_nets)} clock nets; {counts['cells']} SDF cells "
          f"with {arguments.pick} delays; wires: {counts['clock']} on clock nets kept, {counts['data']} on data nets "
          f"left out, {counts['moved']} on nets that the netlist changed and {counts['antenna']} to antenna diodes "
          f"dropped; {counts['buses']} bus paths joined; {counts['cond']} COND paths and {counts['checks']} TIMINGCHECK "
          f"blocks left out")
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(check_kinds.items()))
    print(f"prepare_netlist: timing checks in the SDF that Icarus ignores: {kinds}")
    untimed = sorted(set(cells.values()) - timed)
    print(f"prepare_netlist: cell types with no delay in the SDF: {' '.join(untimed) or 'none'}")


if __name__ == "__main__":
    main()
