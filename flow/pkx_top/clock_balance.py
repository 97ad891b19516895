#!/usr/bin/env python3
"""Plan delay cells for the core clock's early branches (stage 4_2_skew).

Reads the tree that the skew plan stage (flow/pkx_top/clock_skew.tcl) writes (one line per pin
on a clock net: net, pin, direction, master, x, y, late arrival from the
clock port in ps, slew in ps) and writes the insertion sites: one line per
input pin that gets a chain of delay cells in front of it, with the delay
that the chain should add.

A sink's arrival is its clock pin's arrival; a tile's clock pin stands for
the tile's flops, from the pin's arrival plus the tile's own earliest and
latest insertion. The latest sink sets the window: every sink should
arrive no earlier than the latest less the window. The tree is walked from
the clock port down, and at each input pin the delay added is what its
earliest sink lacks, as far as its latest sink allows, so that a whole
early branch gets one chain at its top.

A tile's insertion grows with the slew at its clock pin: TILE_EARLY_PS
and TILE_LATE_PS hold at TILE_SLEW_PS, and each ps of slew beyond it adds
TILE_SLEW_GAIN ps to both.

A tree built with a plan already holds that plan's chains (cells
skew_delay_K_I for the plan's K-th site). Given that plan as PREVIOUS,
the new plan keeps every site of it in its order, adds what the walk
plans at a chain (or at its site pin) to that site's delay and room, and
appends the new sites, so that the stage builds the whole plan on the
tree without chains.

Usage: clock_balance.py TREE PLAN WINDOW_PS TILE_EARLY_PS TILE_LATE_PS
       TILE_SLEW_PS TILE_SLEW_GAIN MIN_DELAY_PS SOURCE [PREVIOUS]
SOURCE names the tree's run for the plan's header.
"""
import collections
import itertools
import re
import sys

# The nominal delays at SS of the stage's delay cells (BUFx2 in SLVT, LVT
# and RVT), as the stage read them on r16's and r17's trees: a cell alone
# in front of a tree buffer reads 22, 27 and 35 ps, and in a chain of two
# or more about 19, 24 and 29 ps a cell. A chain can give only these
# values, so a site gets the value nearest its need within its room, and
# a site whose room is under the smallest gets nothing, its branches below
# being tried instead. (r18's first plan counted 19 ps for a single cell,
# and the stage found no chain within 19.2 ps of room.)
SINGLE_PS = (22.0, 27.0, 35.0)
CELL_PS = (19.0, 24.0, 29.0)
CHAIN_PS = sorted(set(SINGLE_PS) | {sum(combo) for count in range(2, 7)
                   for combo in itertools.combinations_with_replacement(CELL_PS, count)})


def realized(need, room):
    """The chain delay nearest need that is no more than room, or 0."""
    fits = [value for value in CHAIN_PS if value <= room]
    if not fits:
        return 0.0
    return min(fits, key=lambda value: abs(value - need))


def main():
    tree_file, plan_file = sys.argv[1], sys.argv[2]
    if len(sys.argv) not in (10, 11):
        sys.exit(__doc__)
    window, tile_early, tile_late, tile_slew, tile_gain, min_delay = (float(v) for v in sys.argv[3:9])
    source = sys.argv[9]
    previous = []
    if len(sys.argv) == 11:
        for line in open(sys.argv[10]):
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f"clock balance: unparsed line in {sys.argv[10]}: {line!r}")
            previous.append([fields[0]] + [float(v) for v in fields[1:]])

    driver = {}
    loads = collections.defaultdict(list)
    pins = {}
    inputs = collections.defaultdict(list)
    for line in open(tree_file):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 8:
            sys.exit(f"clock balance: unparsed tree line: {line!r}")
        net, pin, direction, master, x, y, arrival, slew = fields
        pins[pin] = (net, direction, master, None if arrival == 'nan' else float(arrival),
                     None if slew == 'nan' else float(slew))
        inst = pin.rsplit('/', 1)[0]
        if direction == 'out':
            if net in driver:
                sys.exit(f"clock balance: two drivers on {net}")
            driver[net] = pin
        else:
            loads[net].append(pin)
            inputs[inst].append(pin)
    outputs = collections.defaultdict(list)
    for net, pin in driver.items():
        outputs[pin.rsplit('/', 1)[0]].append(net)

    # The sinks below an input pin: (earliest, latest) arrival, or None for
    # a pin with no sink below it (a dummy load of the tree builder).
    memo = {}

    def span(pin):
        if pin in memo:
            return memo[pin]
        net, direction, master, arrival, slew = pins[pin]
        if arrival is None:
            sys.exit(f"clock balance: no arrival at {pin}")
        inst = pin.rsplit('/', 1)[0]
        if master == 'pkx_tile':
            if slew is None:
                sys.exit(f"clock balance: no slew at {pin}")
            extra = tile_gain * (slew - tile_slew)
            result = (arrival + tile_early + extra, arrival + tile_late + extra)
        elif inst in outputs:
            lows, highs = [], []
            for out_net in outputs[inst]:
                for load in loads[out_net]:
                    below = span(load)
                    if below:
                        lows.append(below[0])
                        highs.append(below[1])
            result = (min(lows), max(highs)) if lows else None
        elif master.startswith(('ICG', 'BUF', 'INV', 'CKINV')):
            result = None
        else:
            result = (arrival, arrival)
        memo[pin] = result
        return result

    roots = [p for p in loads.get('clk', [])]
    if not roots:
        sys.exit("clock balance: no loads on the clock port's net clk")
    sys.setrecursionlimit(10000)
    spans = [span(p) for p in roots]
    spans = [s for s in spans if s]
    earliest = min(s[0] for s in spans)
    latest = max(s[1] for s in spans)
    target = latest - window

    plan = []

    def visit(pin, added):
        below = span(pin)
        if not below:
            return
        low, high = below[0] + added, below[1] + added
        if low < target and target - low >= min_delay:
            delay = realized(target - low, latest - high)
            if delay:
                plan.append((pin, delay, low, high))
                added += delay
        inst = pin.rsplit('/', 1)[0]
        for out_net in outputs.get(inst, []):
            for load in loads[out_net]:
                visit(load, added)

    for pin in roots:
        visit(pin, 0.0)

    # Each sink's arrival with the planned delays above it.
    added_at = {pin: delay for pin, delay, low, high in plan}
    after = []

    def settle(pin, added):
        added += added_at.get(pin, 0.0)
        below = span(pin)
        if not below:
            return
        inst = pin.rsplit('/', 1)[0]
        if inst in outputs:
            for out_net in outputs[inst]:
                for load in loads[out_net]:
                    settle(load, added)
        else:
            after.append((below[0] + added, below[1] + added, pin))

    for pin in roots:
        settle(pin, 0.0)
    new_low = min(after)
    new_high = max(after, key=lambda entry: entry[1])

    # Each line: pin, delay, earliest and latest sink without the delay,
    # room.
    lines = [[pin, delay, low, high, latest - high] for pin, delay, low, high in plan]
    if previous:
        merged = [list(entry) for entry in previous]
        fresh = []
        sites = {entry[0]: index for index, entry in enumerate(previous)}
        for pin, delay, low, high, room in lines:
            match = re.match(r'skew_delay_(\d+)_\d+/', pin)
            index = int(match.group(1)) if match else sites.get(pin)
            if index is None:
                fresh.append([pin, delay, low, high, room])
                continue
            if index >= len(merged):
                sys.exit(f"clock balance: {pin} names chain {index}, past the previous plan")
            entry = merged[index]
            entry[1] += delay
            entry[4] = entry[1] - delay + room
        lines = merged + fresh

    with open(plan_file, 'w') as handle:
        handle.write(f"# Generated by flow/pkx_top/clock_balance.py from {source}: window "
                     f"{window:g} ps, tile {tile_early:g} to {tile_late:g} ps at {tile_slew:g} ps "
                     f"of slew and {tile_gain:g} ps a ps beyond, sites of {min_delay:g} ps or more.\n")
        handle.write(f"# Sinks from {earliest:.1f} to {latest:.1f} ps before, planned "
                     f"{new_low[0]:.1f} to {new_high[1]:.1f} ps.\n")
        if previous:
            handle.write(f"# The first {len(previous)} sites carry on {sys.argv[10]}, with what "
                         f"this tree adds to them.\n")
        handle.write("# site pin\tdelay ps\tearliest sink ps\tlatest sink ps\troom ps\n")
        for pin, delay, low, high, room in lines:
            handle.write(f"{pin}\t{delay:.1f}\t{low:.1f}\t{high:.1f}\t{room:.1f}\n")
    print(f"clock balance: sinks from {earliest:.1f} to {latest:.1f} ps, "
          f"target earliest {target:.1f} ps, {len(plan)} sites, "
          f"{sum(p[1] for p in plan):.0f} ps of delay in all; planned sinks from "
          f"{new_low[0]:.1f} ps ({new_low[2]}) to {new_high[1]:.1f} ps ({new_high[2]})")


if __name__ == '__main__':
    main()
