#!/usr/bin/env python3
"""Pick the far clock pins of both arms from a ptd DEF: iverilog defines, then bench plusargs naming them."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SWITCH = "u_clock_switch.u_cclk_or.u_cell"


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    # Read the placement of the cache registers, the data SRAMs and the switch
    # The caches run on CCLK without a unit clock gate, so their pins see
    # every CCLK edge. Streams 0 and 1 sit in the south arm, 2 and 3 in the
    # east arm.
    switch = None
    registers = {"south": [], "east": []}
    srams = {"south": [], "east": []}
    with open(arguments.def_file) as handle:
        for line in handle:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, cell = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)), int(match.group(4))
            if name == SWITCH:
                switch = (x, y)
            found = re.match(r"u_stream\[(\d)\]\.u_cache\.", name)
            if not found:
                continue
            arm = "south" if found.group(1) in "01" else "east"
            if cell.startswith("sg13g2_sdfrbpq"):
                registers[arm].append((x, y, name))
            elif cell.startswith("RM_IHPSG13_1P_512x64") and name.endswith("u_data.u_macro"):
                srams[arm].append((x, y, name))
    if switch is None:
        sys.exit(f"pick_pins: no {SWITCH} in {arguments.def_file}")

    # Take the farthest from the switch in each arm
    def farthest(items, what):
        if not items:
            sys.exit(f"pick_pins: no {what} in {arguments.def_file}")
        return max(items, key=lambda item: abs(item[0] - switch[0]) + abs(item[1] - switch[1]))

    defines = []
    for arm in ("south", "east"):
        x, y, name = farthest(registers[arm], f"cache register in the {arm} arm")
        defines.append(f"+define+{arm.upper()}_REGISTER=dut.{plain(name)}.CLK")
        defines.append(f"+{arm}_register={name}/CLK@{x / 1000:.0f},{y / 1000:.0f}um")
        x, y, name = farthest(srams[arm], f"data SRAM in the {arm} arm")
        defines.append(f"+define+{arm.upper()}_SRAM=dut.{plain(name)}.A_CLK")
        defines.append(f"+{arm}_sram={name}/A_CLK@{x / 1000:.0f},{y / 1000:.0f}um")
    print("\n".join(defines))


if __name__ == "__main__":
    main()
