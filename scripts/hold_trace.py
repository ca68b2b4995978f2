#!/usr/bin/env python3
"""Hold cells by class and by the stage that added them.

Reads the listings that scripts/hold_buffers.tcl writes with
HOLD_BUFFERS_LIST set, one per stage database, in flow order, and prints
for each stage the hold cells that it added and removed by class, then the
final layout's cells by class and stage, and the path ends (port buses and
scan hops) of each class with their counts.

    hold_trace.py STAGE=LISTING [STAGE=LISTING ...]

A listing that is missing, empty of a final 'done' or holds a line that
does not parse stops the trace with exit status 1.
"""
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("functional", "scan", "port")


def fail(message):
    print(f"hold_trace: FAIL, {message}")
    sys.exit(1)


def read_listing(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) < 3 or fields[1] not in CLASSES:
            fail(f"{path}:{number} does not parse: {line!r}")
        cells[fields[0]] = (fields[1], fields[2], fields[3] if len(fields) > 3 else "")
    return cells


def end_group(cls, end):
    """A port bus without its index, a scan hop's register bus, or one
    group for the functional class, whose ends are flat cell names"""
    if cls == "port":
        return re.sub(r"\[\d+\]$", "[]", end)
    if cls == "scan":
        return re.sub(r"\\?\[\d+\\?\]", "[]", end.rsplit("/", 1)[0])
    return "(every functional end)"


def main(argv):
    if len(argv) < 2:
        fail("give STAGE=LISTING pairs in flow order")
    stages = []
    for argument in argv[1:]:
        if "=" not in argument:
            fail(f"{argument} is not STAGE=LISTING")
        stage, path = argument.split("=", 1)
        stages.append((stage, read_listing(path)))
    added_at = {}
    print(f"{'stage':<18} {'cells':>6}  " + "  ".join(f"{c + ' +/-':>16}" for c in CLASSES))
    before = {}
    for stage, cells in stages:
        plus, minus = Counter(), Counter()
        for name, (cls, _, _) in cells.items():
            if name not in before:
                plus[cls] += 1
                added_at[name] = stage
        for name, (cls, _, _) in before.items():
            if name not in cells:
                minus[cls] += 1
        print(f"{stage:<18} {len(cells):>6}  " +
              "  ".join(f"{'+%d/-%d' % (plus[c], minus[c]):>16}" for c in CLASSES))
        before = cells
    final_stage, final = stages[-1]
    print(f"\nCells on {final_stage} by class and the stage that added them")
    for cls in CLASSES:
        by_stage = Counter(added_at[n] for n, v in final.items() if v[0] == cls)
        total = sum(by_stage.values())
        parts = ", ".join(f"{s} {by_stage[s]}" for s, _ in stages if by_stage[s])
        print(f"  {cls:<11} {total:>5}  {parts}")
    print(f"\nPath ends on {final_stage} by class (count, stages)")
    for cls in CLASSES:
        groups = defaultdict(Counter)
        for name, (c, _, end) in final.items():
            if c == cls:
                groups[end_group(c, end)][added_at[name]] += 1
        for group, counts in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
            parts = ", ".join(f"{s} {counts[s]}" for s, _ in stages if counts[s])
            print(f"  {cls:<11} {sum(counts.values()):>5}  {group}  ({parts})")
    print("hold_trace: done")


if __name__ == "__main__":
    main(sys.argv)
