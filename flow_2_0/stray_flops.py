#!/usr/bin/env python3
"""Moves small groups of flops that lie farther than the stray distance from every other flop next to
the nearest flop outside the group, so that a scan chain can reach them within its hop limit."""
import argparse
import collections
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"stray_flops: unparsed line in {path}: {line.strip()}")
            flops.append((words[0], float(words[1]), float(words[2])))
    if not flops:
        sys.exit(f"stray_flops: {path} lists no flops")
    return flops


def groups_within(flops, reach):
    """Groups of flops linked by steps of at most reach (Manhattan)."""
    buckets = collections.defaultdict(list)
    for index, (_, x, y) in enumerate(flops):
        buckets[(int(x // reach), int(y // reach))].append(index)
    parent = list(range(len(flops)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, (_, x, y) in enumerate(flops):
        bx, by = int(x // reach), int(y // reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets.get((bx + dx, by + dy), ()):
                    if other > index and abs(flops[other][1] - x) + abs(flops[other][2] - y) <= reach:
                        parent[root(other)] = root(index)
    groups = collections.defaultdict(list)
    for index in range(len(flops)):
        groups[root(index)].append(index)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="lines of name, x and y of each flop's centre in um")
    parser.add_argument("--reach", type=float, required=True, help="the stray distance in um")
    parser.add_argument("--largest", type=int, default=20, help="the largest group that is moved")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    groups = sorted(groups_within(flops, args.reach), key=len, reverse=True)
    moves = []
    for group in groups[1:]:
        if len(group) > args.largest:
            continue
        members = set(group)
        best = None
        for index in group:
            _, x, y = flops[index]
            for other, (_, ox, oy) in enumerate(flops):
                if other in members:
                    continue
                distance = abs(ox - x) + abs(oy - y)
                if best is None or distance < best[0]:
                    best = (distance, index, other)
        distance, index, other = best
        # The group goes onto its nearest outside flop, and legal placement spreads it from there.
        for member in group:
            moves.append((flops[member][0], flops[other][1], flops[other][2], distance, flops[other][0]))
        print(f"stray_flops: {len(group)} flops round {flops[index][0]} lie {distance:.0f} um from "
              f"{flops[other][0]}")
    with open(args.out, "w") as handle:
        for name, x, y, distance, near in moves:
            handle.write(f"move {name} {x:.3f} {y:.3f}\n")
    print(f"stray_flops: {len(moves)} flops moved, groups beyond {args.reach:.0f} um of the others")


if __name__ == "__main__":
    main()
