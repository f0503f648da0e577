#!/usr/bin/env python3
"""Rewrites the routed wiring of the named nets of a DEF so that every path starts where an earlier one
touches, leaving every shape as it was."""
import argparse
import re
import sys

NEXT_LAYER = {"Metal1": "Metal2", "Metal2": "Metal3", "Metal3": "Metal4", "Metal4": "Metal5",
              "Metal5": "TopMetal1", "TopMetal1": "TopMetal2"}
PREVIOUS_LAYER = {upper: lower for lower, upper in NEXT_LAYER.items()}


class Failure(Exception):
    pass


def parse_path(text):
    """(layer, [points], via or None) of one path: a layer, one or more points, an optional via."""
    match = re.fullmatch(r"(\w+)((?:\s*\(\s*\S+\s+\S+\s*\))+)(?:\s+(\w+))?", text.strip())
    if not match:
        raise Failure(f"path not understood: {text.strip()}")
    layer, points_text, via = match.groups()
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", points_text):
        if not points and "*" in (x, y):
            raise Failure(f"path starts with a relative point: {text.strip()}")
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py))
    if via is not None and layer not in NEXT_LAYER:
        raise Failure(f"via above {layer}: {text.strip()}")
    return layer, points, via


def touches(path):
    """Layer and point of every end, with both neighbouring layers at a via, which may be drawn from
    either of its layers."""
    layer, points, via = path
    ends = {(layer, point) for point in points}
    if via is not None:
        ends.add((NEXT_LAYER[layer], points[-1]))
        ends.add((PREVIOUS_LAYER.get(layer, layer), points[-1]))
    return ends


def canonical(path):
    layer, points, via = path
    if via is None:
        points = min(tuple(points), tuple(points[::-1]))
    return (layer, tuple(points), via or "")


def written(path):
    layer, points, via = path
    text = [layer]
    previous = None
    for point in points:
        if previous is None:
            text.append(f"( {point[0]} {point[1]} )")
        else:
            x = "*" if point[0] == previous[0] else str(point[0])
            y = "*" if point[1] == previous[1] else str(point[1])
            text.append(f"( {x} {y} )")
        previous = point
    if via is not None:
        text.append(via)
    return " ".join(text)


def reorder(paths):
    """Paths in an order in which each touches one already placed, reversing plain wires where needed."""
    placed = [paths[0]]
    seen = set(touches(paths[0]))
    left = list(paths[1:])
    while left:
        for index, path in enumerate(left):
            layer, points, via = path
            if (layer, points[0]) in seen or (via is not None and touches(path) & seen):
                chosen = path
            elif via is None and (layer, points[-1]) in seen:
                chosen = (layer, points[::-1], None)
            else:
                continue
            placed.append(chosen)
            seen |= touches(chosen)
            del left[index]
            break
        else:
            raise Failure(f"{len(left)} paths touch none of the others, first: {written(left[0])}")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    lines = open(args.def_in).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.strip() == "END NETS")
        for name in names:
            first = next((i for i in range(start, end) if re.match(rf"^\s*- {re.escape(name)}\s", lines[i])), None)
            if first is None:
                raise Failure(f"net {name} not in NETS")
            last = first
            while not lines[last].rstrip().endswith(";"):
                last += 1
            text = " ".join(line.strip() for line in lines[first:last + 1]).rstrip(" ;")
            if text.count("+ ROUTED") != 1 or re.search(r"\+ (SHAPE|MASK|FIXED|COVER|NOSHIELD)|\bRECT\b|\bVIRTUAL\b", text):
                raise Failure(f"net {name}: wiring other than one ROUTED statement of plain paths")
            head, routed = text.split("+ ROUTED", 1)
            tail = ""
            extra = re.search(r"\s\+ (?!ROUTED)", routed)
            if extra:
                routed, tail = routed[:extra.start()], routed[extra.start():]
            paths = [parse_path(item) for item in re.split(r"\bNEW\b", routed)]
            ordered = reorder(paths)
            if sorted(map(canonical, ordered)) != sorted(map(canonical, paths)):
                raise Failure(f"net {name}: the reordered paths differ from the original")
            new = ["    " + head.strip(), "      + ROUTED " + written(ordered[0])]
            new += ["      NEW " + written(path) for path in ordered[1:]]
            new[-1] += tail + " ;"
            lines[first:last + 1] = new
            end += len(new) - (last - first + 1)
            print(f"def_wire_order: {name}: {len(paths)} paths written in touching order")
    except Failure as failure:
        print(f"def_wire_order: {failure}", file=sys.stderr)
        return 1
    open(args.def_out, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
