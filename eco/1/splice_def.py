#!/usr/bin/env python3
"""Put the changed nets' wiring, routed with every other net held, into the patched DEF."""

import argparse
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    i = start + 1
    while i < end:
        if lines[i].lstrip().startswith("- "):
            first = i
            while not lines[i].rstrip().endswith(";"):
                i += 1
            name = lines[first].split()[1]
            entries[name] = lines[first:i + 1]
            order.append(name)
        i += 1
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="the patched design, its changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the held-net session's DEF")
    parser.add_argument("--changed", action="append", required=True, help="eco_changes.txt, eco_released.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = open(args.placed).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [line.split()[1] for path in args.changed for line in open(path) if line.startswith("rerouted ")]

    start, end = sections(routed, "NETS")
    routed_nets, _ = net_entries(routed, start, end)
    start, end = sections(placed, "NETS")
    placed_nets, order = net_entries(placed, start, end)

    missing = [name for name in changed if name not in routed_nets and name in placed_nets]
    if missing:
        sys.exit(f"FAIL splice: {len(missing)} changed nets have no routing in {args.routed}, first {missing[0]}")
    unrouted = [name for name in changed if name in routed_nets and
                not any("ROUTED" in line for line in routed_nets[name])]
    if unrouted:
        sys.exit(f"FAIL splice: {len(unrouted)} changed nets are unrouted, first {unrouted[0]}")

    out_nets = [placed[start]]
    spliced = 0
    for name in order:
        if name in changed and name in routed_nets:
            out_nets.extend(routed_nets[name])
            spliced += 1
        else:
            out_nets.extend(placed_nets[name])
    out_nets.append(placed[end])

    # vias: the routed session's, which holds every via of the placed design and any the router added
    via_start, via_end = sections(routed, "VIAS")
    placed_via_start, placed_via_end = sections(placed, "VIAS")
    result = placed[:placed_via_start] + routed[via_start:via_end + 1] + placed[placed_via_end + 1:start]
    result += out_nets + placed[end + 1:]
    with open(args.out, "w") as f:
        f.write("\n".join(result))
    print(f"splice: {spliced} nets spliced of {len(changed)} changed")


if __name__ == "__main__":
    main()
