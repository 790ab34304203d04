#!/usr/bin/env python3
"""Plant a deliberate test bug in the clock switch of a copy of the ptd netlist."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")

FAULTS = {
    "force_on_step_one": "the live leg is forced low at the clk_mem edge of step 1 of the forced release, "
                         "not on the rising edge after it",
    "memory_gate_early": "the clk_mem gate enable follows the mode synchronizer, so the clk_mem leg opens "
                         "before the live leg is forced low",
}


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    instances = [(match, match.group(1), match.group(2), dict(CONNECTION.findall(match.group(3))))
                 for match in INSTANCE.finditer(text)]

    def driver_of(net):
        for match, cell, name, pins in instances:
            for pin in ("X", "Y", "Q"):
                if pins.get(pin) == net:
                    return match, cell, name, pins
        sys.exit(f"plant_fault: nothing drives {net.strip()} in {arguments.netlist}")

    # Move the connections of some input pins to another net
    edits = []

    def rewire(match, name, pin, old, new):
        body = match.group(3)
        updated, count = re.subn(rf"\.{pin}\(\s*{re.escape(old.strip())}\s*\)", lambda _: f".{pin}({new})", body)
        if count != 1:
            sys.exit(f"plant_fault: cannot rewire pin {pin} of {name}")
        start = match.start(3)
        edits.append((start, match.end(3), updated))
        print(f"plant_fault: {name.strip()} {pin}: {old.strip()} -> {new.strip()}")

    if arguments.fault == "force_on_step_one":
        # Feed the leg clear from the step 1 register instead of step 2
        old = escaped("u_clock_switch.live_pass")
        new = escaped("u_clock_switch.live_allow")
        for match, cell, name, pins in instances:
            for pin, net in pins.items():
                if net == old and pin not in ("Q", "X", "Y") and not cell.startswith("sg13g2_dllrq"):
                    rewire(match, name, pin, old, new)
    else:
        # Feed the clk_mem gate enable register from the mode synchronizer
        # The register holds the enable inverted when its reset value is 1,
        # like the synchronized mode at the input of the inverter that
        # drives mode_sync.
        flops = [(match, name, pins) for match, cell, name, pins in instances
                 if name.startswith("\\u_clock_switch.memory_enable$")]
        if len(flops) != 1:
            sys.exit(f"plant_fault: {len(flops)} memory_enable registers in {arguments.netlist}")
        match, name, pins = flops[0]
        _, sync_cell, sync_name, sync_pins = driver_of(escaped("u_clock_switch.mode_sync"))
        if name.rstrip().endswith("1_"):
            if not sync_cell.startswith("sg13g2_inv"):
                sys.exit(f"plant_fault: mode_sync is driven by {sync_cell}, not an inverter")
            source = sync_pins["A"]
        else:
            source = escaped("u_clock_switch.mode_sync")
        rewire(match, name, "D", pins["D"], source)

    if not edits:
        sys.exit(f"plant_fault: no pin to rewire for {arguments.fault}")
    for start, end, updated in sorted(edits, reverse=True):
        text = text[:start] + updated + text[end:]
    header = f"// Deliberate test bug for the clock switch test: {FAULTS[arguments.fault]}\n"
    Path(arguments.out).write_text(header + text)
    print(f"plant_fault: {arguments.fault}: {len(edits)} pins rewired, written to {arguments.out}")


if __name__ == "__main__":
    main()
