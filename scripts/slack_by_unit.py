#!/usr/bin/env python3
"""Worst setup slack at the registers of each unit, from a sign-off timing table.

Reads the table that the sign-off command's timing check writes for one mode
and corner (signoff output folder, timing/MODE/CORNER/sta.tsv), takes its
'slack max setup' rows, and prints for each unit the endpoints, the worst
slack and its endpoint, and how many endpoints have less than each of the
given margins. A unit is the instance path of the endpoint up to its unit:
u_stream[N].u_<unit> inside a stream, u_<unit> elsewhere; ports are left
out, and the pins of cells outside the units (the top level's reset
synchronizers and clock muxes, antenna diodes) count as "(top level)". The
figures say how much setup room a metal-only change has where it
ends (PTD specification, Floorplan, Spare cells).

It fails on a missing file, a slack row it cannot read, or a table with no
setup rows.

usage: slack_by_unit.py STA_TSV [MARGIN_NS ...]
"""
import re
import sys

UNIT = re.compile(r"^(u_stream\[\d\]\.u_[A-Za-z0-9_]+|u_[A-Za-z0-9_]+)\.")


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    path = argv[1]
    margins = [float(m) for m in argv[2:]] or [0.1, 0.2]
    worst = {}
    count = {}
    below = {}
    ports = 0
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) < 6:
                sys.exit(f"FAIL: {path}:{number}: a setup slack row with {len(fields)} fields")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: slack '{fields[4]}' is not a number")
            rows += 1
            endpoint = fields[5]
            match = UNIT.match(endpoint)
            if not match:
                if "/" not in endpoint:
                    ports += 1
                    continue
                unit = "(top level)"
            else:
                unit = match.group(1)
            count[unit] = count.get(unit, 0) + 1
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, endpoint)
            for margin in margins:
                if slack < margin:
                    below[unit, margin] = below.get((unit, margin), 0) + 1
    if rows == 0:
        sys.exit(f"FAIL: {path} has no setup slack rows")
    header = ["unit", "endpoints", "worst (ns)"] + [f"< {m:g} ns" for m in margins] + ["worst endpoint"]
    print("\t".join(header))
    for unit in sorted(worst, key=lambda u: (worst[u][0], u)):
        slack, endpoint = worst[unit]
        print("\t".join([unit, str(count[unit]), f"{slack:.3f}"]
                        + [str(below.get((unit, m), 0)) for m in margins] + [endpoint]))
    print(f"# {rows} setup rows, {ports} at ports left out, from {path}")


if __name__ == "__main__":
    main(sys.argv)
