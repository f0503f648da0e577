#!/usr/bin/env python3
import argparse
import collections
import heapq
import math
import re
import sys

FIRST_STAGE = re.compile(r"(sync|rst)_stage1")


class OrderError(Exception):
    pass


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6 or words[0] != "flop" or words[5] not in ("end", "inner", "stone"):
                raise OrderError(f"unparsed line in {path}: {line.strip()}")
            flops.append((words[1], float(words[2]), float(words[3]), words[4], words[5]))
    if not flops:
        raise OrderError(f"{path} lists no flops")
    return flops


def read_stones(path):
    origins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] != "stone":
                raise OrderError(f"unparsed line in {path}: {line.strip()}")
            origins[words[1]] = (float(words[2]), float(words[3]))
    return origins


def make_units(flops):
    """One unit a flop, except that a synchroniser's two stages form one unit, so that the first stage's
    output feeds its own second stage and nothing else. A chain may end only on a flop that reset defines
    and that is no first stage, since that stage's value is unknown whenever its input changes."""
    by_name = {name: (x, y, domain, role) for name, x, y, domain, role in flops}
    partner = {}
    for name in by_name:
        match = FIRST_STAGE.search(name)
        if match:
            second = name[:match.start()] + match.group(1) + "_stage2" + name[match.end():]
            if second not in by_name:
                raise OrderError(f"first stage {name} has no second stage {second}")
            if by_name[second][2] != by_name[name][2]:
                raise OrderError(f"the stages of {name} are on different clocks")
            partner[name] = second
    units = []
    for name, x, y, domain, role in flops:
        if name in partner.values():
            continue
        if name in partner:
            second = partner[name]
            x2, y2, _, role2 = by_name[second]
            units.append({"names": [name, second], "x": (x + x2) / 2, "y": (y + y2) / 2, "domain": domain,
                          "end": role2 != "inner", "stone": False})
        else:
            units.append({"names": [name], "x": x, "y": y, "domain": domain,
                          "end": role != "inner", "stone": role == "stone"})
    return units


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    """Buckets of units for neighbour searches."""

    def __init__(self, units, size):
        self.size = size
        self.cells = collections.defaultdict(list)
        for index, unit in enumerate(units):
            self.cells[(int(unit["x"] // size), int(unit["y"] // size))].append(index)

    def near(self, x, y, reach):
        span = int(math.ceil(reach / self.size))
        i, j = int(x // self.size), int(y // self.size)
        for di in range(-span, span + 1):
            for dj in range(-span, span + 1):
                yield from self.cells.get((i + di, j + dj), ())


def build_tree(units, tile, steps, skip):
    """Tiles per clock domain, joined to neighbours of their own domain; the main domain is searched
    breadth first from the south, and every other domain hangs from it at a single entry."""
    nodes = collections.defaultdict(list)
    for index, unit in enumerate(units):
        if index in skip:
            continue
        nodes[(int(unit["x"] // tile), int(unit["y"] // tile), unit["domain"])].append(index)
    counts = collections.Counter(units[index]["domain"] for members in nodes.values() for index in members)
    main = counts.most_common(1)[0][0]
    offsets = [(di, dj) for di in range(-steps, steps + 1) for dj in range(-steps, steps + 1)
               if 0 < abs(di) + abs(dj) <= steps]

    def neighbours(node):
        i, j, domain = node
        for di, dj in offsets:
            other = (i + di, j + dj, domain)
            if other in nodes:
                yield other

    def centre(node):
        members = nodes[node]
        return (sum(units[m]["x"] for m in members) / len(members),
                sum(units[m]["y"] for m in members) / len(members))

    # ROOT
    main_nodes = [node for node in nodes if node[2] == main]
    lowest = min(node[1] for node in main_nodes)
    band = [node for node in main_nodes if node[1] <= lowest + 3]
    root = max(band, key=lambda node: (len(nodes[node]), -node[1]))

    # MAIN DOMAIN
    # Each tile hangs from the reached tile that is nearest to it, which keeps the steps of the walk short.
    parent = {root: None}
    depth = {root: 0}
    long_links = []
    pending = set(main_nodes) - {root}
    heap = []

    def reach_from(node):
        for other in neighbours(node):
            if other not in parent:
                heapq.heappush(heap, (distance(centre(node), centre(other)), other, node))

    reach_from(root)
    while pending:
        while heap:
            gap, node, near = heapq.heappop(heap)
            if node in parent:
                continue
            parent[node] = near
            depth[node] = depth[near] + 1
            pending.discard(node)
            reach_from(node)
        if not pending:
            break
        # A group cut off from the rest joins at its nearest node, which the hop check will judge.
        gap, node, near = min(((distance(centre(a), centre(b)), a, b) for a in pending for b in parent if b[2] == main),
                              key=lambda item: item[0])
        parent[node] = near
        depth[node] = depth[near] + 1
        pending.discard(node)
        long_links.append((node, near, gap))
        reach_from(node)

    # OTHER DOMAINS
    for domain in sorted(counts):
        if domain == main:
            continue
        left = {node for node in nodes if node[2] == domain}
        while left:
            start = next(iter(left))
            group = {start}
            queue = [start]
            while queue:
                node = queue.pop()
                for other in neighbours(node):
                    if other in left and other not in group:
                        group.add(other)
                        queue.append(other)
            left -= group
            entry, host = min(((node, host) for node in group for host in parent if host[2] == main),
                              key=lambda item: (distance(centre(item[0]), centre(item[1])), depth[item[1]]))
            parent[entry] = host
            depth[entry] = depth[host] + 1
            queue = collections.deque([entry])
            while queue:
                node = queue.popleft()
                for other in neighbours(node):
                    if other in group and other not in parent:
                        parent[other] = node
                        depth[other] = depth[node] + 1
                        queue.append(other)

    children = collections.defaultdict(list)
    for node, above in parent.items():
        if above is not None:
            children[above].append(node)
    return nodes, root, parent, children, centre, main, long_links


def tour(units, nodes, root, parent, children, centre, skip):
    """Depth-first walk over the tiles. A tile gives some units on the way in, one group after each
    child and its last group on the way out, so every step joins a tile to its parent or child."""
    sequence = []
    position = centre(root)

    def take(pool, count):
        nonlocal position
        for _ in range(count):
            if not pool:
                return
            best = min(pool, key=lambda index: distance((units[index]["x"], units[index]["y"]), position))
            pool.remove(best)
            sequence.append(best)
            position = (units[best]["x"], units[best]["y"])

    stack = [(root, None)]
    state = {}
    while stack:
        node, _ = stack[-1]
        if node not in state:
            pool = [index for index in nodes[node] if index not in skip]
            kids = children.get(node, [])
            here = centre(node)
            if parent[node] is not None:
                back = centre(parent[node])
                start = math.atan2(back[1] - here[1], back[0] - here[0])
            else:
                start = -math.pi / 2
            kids = sorted(kids, key=lambda kid: (math.atan2(centre(kid)[1] - here[1], centre(kid)[0] - here[0])
                                                 - start) % (2 * math.pi))
            slots = [0] * (len(kids) + 1)
            priority = [len(kids), 0] + list(range(1, len(kids)))
            for turn in range(len(pool)):
                slots[priority[turn % len(priority)] if kids else 0] += 1
            state[node] = {"pool": pool, "kids": kids, "slots": slots, "next": 0}
            take(pool, slots[0])
        entry = state[node]
        if entry["next"] < len(entry["kids"]):
            kid = entry["kids"][entry["next"]]
            entry["next"] += 1
            if entry["next"] > 1:
                take(entry["pool"], entry["slots"][entry["next"] - 1])
            stack.append((kid, node))
            continue
        take(entry["pool"], len(entry["pool"]))
        stack.pop()
    return sequence


def shorten(units, chain, limit):
    """Reverses stretches of a chain that join a long hop to another hop, where both new hops are shorter."""
    def place(index):
        return (units[chain[index]]["x"], units[chain[index]]["y"])

    for _ in range(4):
        changed = False
        for i in range(len(chain) - 1):
            if distance(place(i), place(i + 1)) <= limit:
                continue
            best = None
            for j in range(max(0, i - 300), min(len(chain) - 1, i + 300)):
                if j in (i - 1, i, i + 1):
                    continue
                low, high = min(i, j), max(i, j)
                old = max(distance(place(low), place(low + 1)), distance(place(high), place(high + 1)))
                new = max(distance(place(low), place(high)), distance(place(low + 1), place(high + 1)))
                if new < old and (best is None or new < best[0]):
                    best = (new, low, high)
            if best is not None and best[0] <= max(limit, distance(place(i), place(i + 1)) - 1):
                _, low, high = best
                chain[low + 1:high + 1] = chain[low + 1:high + 1][::-1]
                changed = True
        if not changed:
            break
    return chain


def pad(units, grid, free, path):
    """Adds the free unit that lengthens the path least."""
    best = None
    for position in range(len(path) - 1):
        a = (units[path[position]]["x"], units[path[position]]["y"])
        b = (units[path[position + 1]]["x"], units[path[position + 1]]["y"])
        middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
        for index in grid.near(middle[0], middle[1], grid.size):
            if index in free:
                here = (units[index]["x"], units[index]["y"])
                cost = distance(a, here) + distance(here, b) - distance(a, b)
                if best is None or cost < best[0]:
                    best = (cost, position, index)
    if best is None:
        raise OrderError("no free flop to pad a trunk with")
    return path[:best[1] + 1] + [best[2]] + path[best[1] + 1:]


def trunk(units, grid, free, spare, bottom, goal, reach, limit, last=False):
    """Fewest hops of at most reach from the south edge to a unit within reach of goal, over free
    units, and else over spare ones. The pin goes below the first unit, which must be a chain end where
    last is set. Where both leave a gap, the reach grows up to the limit, and beyond it with a warning."""
    try:
        return trunk_within(units, grid, free, bottom, goal, reach, last)
    except OrderError:
        pass
    step = reach
    while True:
        try:
            return trunk_within(units, grid, spare, bottom, goal, step, last)
        except OrderError:
            step += 10.0
            if step > limit:
                print(f"scan_order: a trunk to {goal[0]:.0f}, {goal[1]:.0f} needs hops of {step:.0f} um")
            if step > 4 * limit:
                raise


def trunk_within(units, grid, free, bottom, goal, reach, last=False):
    if goal[1] - bottom <= reach and not last:
        return []
    seen = {}
    frontier = collections.deque()
    # The trunk back to a pin starts from a chain end.
    for index in sorted(free, key=lambda index: distance((units[index]["x"], units[index]["y"]), goal)):
        if units[index]["y"] - bottom <= reach and (units[index]["end"] or not last):
            seen[index] = None
            frontier.append(index)
    while frontier:
        index = frontier.popleft()
        here = (units[index]["x"], units[index]["y"])
        if distance(here, goal) <= reach:
            path = []
            while index is not None:
                path.append(index)
                index = seen[index]
            return path[::-1]
        for other in grid.near(here[0], here[1], reach):
            if other in free and other not in seen and distance((units[other]["x"], units[other]["y"]), here) <= reach:
                seen[other] = index
                frontier.append(other)
    raise OrderError(f"no trunk within {reach} um hops from the south edge to {goal}")


def main():
    parser = argparse.ArgumentParser(description="Orders the scan flops into balanced chains by placement.")
    parser.add_argument("--flops", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tile", type=float, default=30.0)
    parser.add_argument("--steps", type=int, default=3)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--aim", type=float, default=170.0)
    parser.add_argument("--die-bottom", type=float, default=0.0)
    parser.add_argument("--stones", help="places of the stones before the layout moved them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    units = make_units(flops)
    # The layout moves pairs of chain ends past row 3 to the south pins. These stones stay out of the
    # walk and carry the trunks to and from the pins.
    south = {index for index, unit in enumerate(units) if unit["stone"]}
    nodes, root, parent, children, centre, main_domain, long_links = build_tree(units, args.tile, args.steps, south)
    for node, near, gap in long_links:
        print(f"scan_order: tile {node[:2]} joins the tree over {gap:.0f} um")
    grid = Grid(units, args.reach / 2)

    total = len(flops)
    lengths = [total // args.chains + (1 if k < total % args.chains else 0) for k in range(args.chains)]

    def size(indices):
        return sum(len(units[index]["names"]) for index in indices)

    def place(index):
        return (units[index]["x"], units[index]["y"])

    # POOL
    # Every second flop of the main domain stays out of the walk. Trunks run over these, and the
    # rest are put back where they cost least.
    pool = set()
    for node, members in nodes.items():
        if node[2] != main_domain:
            continue
        pool.update(sorted(members, key=lambda index: place(index))[1::2])
    pool.update(south)
    sequence = tour(units, nodes, root, parent, children, centre, pool)

    # CUTS AND TRUNKS
    # The walk is cut into equal parts. Every chain runs out to its first flop along a trunk of pool
    # flops, and every chain comes back along another, which ends on a flop that reset defines.
    share = len(sequence) / args.chains
    cuts = [0] + [int(round(share * k)) for k in range(1, args.chains)] + [len(sequence)]
    free = set(pool)
    spare = {index for index, unit in enumerate(units) if unit["domain"] == main_domain}
    bodies = [sequence[cuts[k]:cuts[k + 1]] for k in range(args.chains)]
    ends = []
    for k in range(args.chains):
        down = []
        up = []
        # A trunk runs over pool flops where it can, and else borrows flops of the walk, which the
        # balancing below makes up for.
        down = trunk(units, grid, free, spare, args.die_bottom, place(bodies[k][0]), args.reach, args.aim)
        free -= set(down)
        spare -= set(down)
        up = trunk(units, grid, free, spare, args.die_bottom, place(bodies[k][-1]), args.reach, args.aim, last=True)[::-1]
        free -= set(up)
        spare -= set(up)
        ends.append((down, up))
    borrowed = {index for down, up in ends for index in down + up} - pool

    # Stones that no trunk took go back to where placement left them, and join the chains there.
    restored = []
    if args.stones:
        origins = read_stones(args.stones)
        used = {index for down, up in ends for index in down + up}
        for index in sorted(south - used):
            name = units[index]["names"][0]
            if name not in origins:
                raise OrderError(f"stone {name} has no place in {args.stones}")
            units[index]["x"], units[index]["y"] = origins[name]
            restored.append(index)
        grid = Grid(units, args.reach / 2)
    chains = [down + [index for index in body if index not in borrowed] + up
              for (down, up), body in zip(ends, bodies)]

    # LINKS
    # Chains are kept as linked units between a head and a tail that stand for the two pins.
    after = {}
    before = {}
    owner = {}
    heads = []
    tails = []
    spots = {}
    for k, chain in enumerate(chains):
        head, tail = ("in", k), ("out", k)
        heads.append(head)
        tails.append(tail)
        spots[head] = (place(chain[0])[0], args.die_bottom)
        spots[tail] = (place(chain[-1])[0], args.die_bottom)
        links = [head] + chain + [tail]
        for first, second in zip(links, links[1:]):
            after[first] = second
            before[second] = first
        for index in chain:
            owner[index] = k
    counts = [size(chain) for chain in chains]

    def where(item):
        return spots[item] if isinstance(item, tuple) else place(item)

    def other_domain(item):
        return not isinstance(item, tuple) and units[item]["domain"] != main_domain

    def cheapest_slot(index, only=None):
        """The gap next to a nearby flop where index adds the least wire, and no hop over the aim."""
        here = place(index)
        best = None
        for near in grid.near(here[0], here[1], args.reach):
            if near not in owner or near == index or (only is not None and owner[near] != only):
                continue
            for first, second in ((before[near], near), (near, after[near])):
                if first == index or second == index or isinstance(second, tuple) and second[0] == "out":
                    continue
                if other_domain(first) and other_domain(second):
                    continue
                a, b = where(first), where(second)
                hop = max(distance(a, here), distance(here, b))
                if hop > args.aim:
                    continue
                cost = distance(a, here) + distance(here, b) - distance(a, b)
                if best is None or cost < best[0]:
                    best = (cost, first, second)
        return best

    def insert(index, first, second, k):
        after[first] = index
        before[index] = first
        after[index] = second
        before[second] = index
        owner[index] = k
        counts[k] += len(units[index]["names"])

    def remove(index):
        first, second = before.pop(index), after.pop(index)
        after[first] = second
        before[second] = first
        counts[owner[index]] -= len(units[index]["names"])
        del owner[index]

    # LEFTOVERS
    for index in sorted(free, key=lambda index: place(index)):
        slot = cheapest_slot(index)
        if slot is None:
            raise OrderError(f"no place within {args.aim} um for {units[index]['names'][0]}")
        insert(index, slot[1], slot[2], owner[slot[1]] if slot[1] in owner else owner[slot[2]])

    # BALANCE
    # Flops move from the longest chain towards the shortest, one step to a neighbouring chain at a time,
    # where neither the gap left nor the new place makes a hop over the aim, until the lengths differ
    # by one at most.
    def members(k):
        item = after[heads[k]]
        while item != tails[k]:
            yield item
            item = after[item]

    def find_move(donor, taker):
        for item in members(donor):
            if other_domain(item) or after[item] == tails[donor]:
                continue
            if distance(where(before[item]), where(after[item])) > args.aim:
                continue
            slot = cheapest_slot(item, only=taker)
            if slot is not None:
                return item, slot
        return None

    def neighbours_of(donor):
        found = set()
        for item in members(donor):
            here = place(item)
            found.update(owner[near] for near in grid.near(here[0], here[1], args.reach) if near in owner)
        found.discard(donor)
        return found

    while max(counts) - min(counts) > 1:
        donor = max(range(args.chains), key=lambda k: counts[k])
        taker = min(range(args.chains), key=lambda k: counts[k])
        previous = {donor: None}
        queue = collections.deque([donor])
        while queue and taker not in previous:
            chain = queue.popleft()
            for other in sorted(neighbours_of(chain)):
                if other not in previous and find_move(chain, other) is not None:
                    previous[other] = chain
                    queue.append(other)
        if taker not in previous:
            raise OrderError(f"chains cannot be balanced further: {counts}")
        step = taker
        while previous[step] is not None:
            move = find_move(previous[step], step)
            if move is None:
                break
            item, slot = move
            remove(item)
            insert(item, slot[1], slot[2], step)
            step = previous[step]

    chains = []
    for k in range(args.chains):
        chain = []
        item = after[heads[k]]
        while item != tails[k]:
            chain.append(item)
            item = after[item]
        chains.append(shorten(units, chain, args.aim))
    if max(size(chain) for chain in chains) - min(size(chain) for chain in chains) > 1:
        raise OrderError(f"chain lengths {[size(chain) for chain in chains]} are not balanced")
    print(f"scan_order: {len(restored)} stones that no trunk took go back to their places")
    for k, chain in enumerate(chains):
        if not units[chain[-1]]["end"]:
            raise OrderError(f"chain {k} ends on {units[chain[-1]]['names'][0]}, which reset alone does not define")
    if len({index for chain in chains for index in chain}) != len(units):
        raise OrderError("the chains do not hold every flop exactly once")

    with open(args.out, "w") as handle:
        for index in restored:
            handle.write(f"restore {units[index]['names'][0]} {units[index]['x']:.3f} {units[index]['y']:.3f}\n")
        for k, chain in enumerate(chains):
            names = [name for index in chain for name in units[index]["names"]]
            places = [(units[index]["x"], units[index]["y"]) for index in chain]
            handle.write(f"chain {k} {places[0][0]:.3f} {places[-1][0]:.3f} {' '.join(names)}\n")
            hops = [distance(a, b) for a, b in zip(places, places[1:])]
            hops += [places[0][1] - args.die_bottom, places[-1][1] - args.die_bottom]
            print(f"scan_order: chain {k}: {len(names)} flops, longest hop {max(hops):.0f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OrderError, OSError, ValueError) as error:
        print(f"scan_order: {error}")
        sys.exit(1)
