#!/usr/bin/env python3
# Pair relation search

"""Search every order of port enables and disables under the pair relation's rules.

Positions are counted in frames. Port p's frame marker lies at m(p), a whole
number of steps of 1/STEPS frame, and its partition's frame 0 starts at
x(p) = m(p) + f(p) for a whole f(p). A relation holds x(j) - x(i) for a pair
that ran together, within two frames, or within one frame and NEAR of it for
a near pair, whose markers lie within NEAR of each other. Relations are taken
at once after each move, as they are when the port enables change no faster
than the specification asks. A nearest frame start within TIE of half a
frame from its base can go either way, and the search takes both. A frame
error moves the port's marker to any step.
"""

import argparse
import itertools
import sys
from collections import deque
from fractions import Fraction

PARTS = 4

# Pairs up to 3 core cycles apart, of 12.5 in a frame, set the near flag
NEAR = Fraction(6, 25)


def position(markers, frames, p):
    return markers[p] + frames[p]


def relation(relations, a, b):
    """Return x(b) - x(a) where the pair is related, else None."""
    for (i, j, difference) in relations:
        if (i, j) == (a, b):
            return difference
        if (i, j) == (b, a):
            return -difference
    return None


def forget(relations, p):
    return frozenset(r for r in relations if p not in r[:2])


def related(difference):
    """Whether a pair this far apart takes a relation: far within two frames, near one frame and a little more."""
    whole = round(difference)
    if abs(difference - whole) <= NEAR:
        return abs(whole) <= 1
    return abs(difference) < 2


def take(running, frames, relations, markers):
    """Take the relation of every running pair that can hold one."""
    kept = {r for r in relations}
    for i, j in itertools.combinations(sorted(running), 2):
        difference = position(markers, frames, j) - position(markers, frames, i)
        if related(difference):
            kept = {r for r in kept if r[:2] != (i, j)}
            kept.add((i, j, difference))
    return frozenset(kept)


def forget_down(running, relations):
    """A partition that is down forgets its relations where no running one is related."""
    if not running:
        return relations
    for p in range(PARTS):
        if p not in running and all(relation(relations, p, r) is None for r in running):
            relations = forget(relations, p)
    return relations


def join(p, running, frames, relations, markers, rules, tie):
    """Return every outcome of enabling port p: (running, frames, relations)."""
    if not running:
        return [(running + (p,), frames, relations)]
    related = [r for r in running if relation(relations, p, r) is not None]
    if rules == "former":
        reference = min(running)
        if relation(relations, p, reference) is None:
            related = []
        else:
            related = [reference]
    elif related:
        reference = related[0]
    else:
        reference = running[0]
    if related:
        target = position(markers, frames, reference) - relation(relations, p, reference)
        first = target - markers[p]
        if first.denominator != 1:
            raise ValueError("relations disagree with the markers")
        changed = list(frames)
        changed[p] = int(first)
        return [(running + (p,), tuple(changed), relations)]
    outcomes = []
    base = position(markers, frames, reference)
    for first in range(int(base) - 2, int(base) + 3):
        if abs(markers[p] + first - base) <= Fraction(1, 2) + tie:
            changed = list(frames)
            changed[p] = first
            outcomes.append((running + (p,), tuple(changed), relations))
    return outcomes


def spread(running, frames, markers):
    places = [position(markers, frames, p) for p in running]
    return max(places) - min(places) if places else Fraction(0)


def normal(state, errors):
    """Drop what no later step reads: the frames of ports that are down."""
    running, frames, relations, markers = state
    lowest = min((frames[p] for p in running), default=0)
    kept = tuple(frames[p] - lowest if p in running else 0 for p in range(PARTS))
    return (running, kept, relations, markers, errors)


def search(markers, rules, depth, frame_errors, tie, grid):
    """Breadth-first over single enables, disables and frame errors; return the widest case."""
    start = ((), (0,) * PARTS, frozenset(), markers)
    seen = {normal(start, 0)}
    queue = deque([(start, 0, ())])
    widest = (Fraction(0), (), markers)
    closed = True
    while queue:
        (running, frames, relations, places), errors, history = queue.popleft()
        if len(history) >= depth:
            closed = False
            continue
        moves = []
        for p in range(PARTS):
            if p in running:
                rest = tuple(r for r in running if r != p)
                moves.append((f"disable {p}", errors, places, [(rest, frames, relations)]))
                if errors < frame_errors:
                    for marker in grid:
                        moved = places[:p] + (marker,) + places[p + 1:]
                        moves.append((f"frame error {p} to {marker}", errors + 1, moved,
                                      join(p, rest, frames, forget(relations, p), moved, rules, tie)))
            else:
                moves.append((f"enable {p}", errors, places, join(p, running, frames, relations, places, rules, tie)))
        for name, count, moved, outcomes in moves:
            for next_running, next_frames, next_relations in outcomes:
                next_relations = take(next_running, next_frames, next_relations, moved)
                if rules != "former":
                    next_relations = forget_down(next_running, next_relations)
                state = (next_running, next_frames, next_relations, moved)
                key = normal(state, count)
                if key in seen:
                    continue
                seen.add(key)
                step = history + ((name, [str(position(moved, next_frames, q)) for q in next_running]),)
                width = spread(next_running, next_frames, moved)
                if width > widest[0]:
                    widest = (width, step, markers)
                queue.append((state, count, step))
    return widest, len(seen), closed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--steps", type=int, default=4, help="marker steps per frame")
    parser.add_argument("--depth", type=int, default=40, help="most moves in one sequence")
    parser.add_argument("--frame-errors", type=int, default=0, help="most frame errors in one sequence")
    parser.add_argument("--rules", choices=["current", "former"], default="current",
                        help="former: the lowest-numbered reference, and no relation forgotten")
    parser.add_argument("--tie", type=Fraction, default=Fraction(0),
                        help="nearest frame starts within this of half a frame go either way, in frames")
    parser.add_argument("--bound", type=Fraction, required=True, help="widest spread allowed, in frames")
    args = parser.parse_args()

    grid = [Fraction(k, args.steps) for k in range(args.steps)]
    worst = (Fraction(-1), (), None)
    open_cases = 0
    cases = 0
    for offsets in itertools.product(grid, repeat=PARTS - 1):
        markers = (Fraction(0),) + offsets
        (width, history, _), states, closed = search(markers, args.rules, args.depth, args.frame_errors,
                                                     args.tie, grid)
        cases += 1
        open_cases += 0 if closed else 1
        if width > worst[0]:
            worst = (width, history, markers)
        if cases % 16 == 0:
            print(f"search: {cases} of {len(grid) ** (PARTS - 1)} marker sets, widest {float(worst[0])} frames",
                  flush=True)

    width, history, markers = worst
    print(f"search: rules {args.rules}, {cases} marker sets in steps of 1/{args.steps} frame, "
          f"up to {args.depth} moves and {args.frame_errors} frame errors, ties within {args.tie} frame")
    print(f"search: {open_cases} marker sets reached the move limit with states left to visit")
    print(f"search: widest spread of running partitions {width} frames, bound {args.bound}")
    if width > args.bound:
        print("search: markers " + ", ".join(str(m) for m in markers))
        for name, places in history:
            print(f"search:   {name:16} running at {' '.join(places)}")
        print("FAIL: running partitions lie further apart than the bound")
        return 1
    print("PASS: running partitions stay within the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
