"""Probe P34b: a routed clock round's chains against the round's prediction.

    python3 branch_compare.py BEFORE AFTER ROUND_LOG CONFIG_MK

BEFORE and AFTER are tables of branch_measure.tcl. The prediction is the
one of clock_balance::branch_round: the ladder's delay times the round's
scale factor for each cell, times the branch's ratio (its old chain's
measured delay over its ladder figure, clamped to 0.5..2).
"""
import re
import statistics
import sys


def table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 5:
                sys.exit(f"branch_compare: unparsed line in {path}: {line!r}")
            rows[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]),
                               float(fields[4]), fields[5] if len(fields) > 5 else "")
    return rows


def ladder(path):
    text = open(path).read().replace("\\\n", " ")
    match = re.search(r"^CLOCK_BALANCE_CELLS\s*:=\s*(.*)$", text, re.M)
    if not match:
        sys.exit("branch_compare: no CLOCK_BALANCE_CELLS in " + path)
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def scales(path):
    found = {}
    pattern = re.compile(r"^CLOCK-BALANCE-CELL (\S+): \d+ chains, measured [\d.]+ of nominal, taken as ([\d.]+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if not found:
        sys.exit("branch_compare: no CLOCK-BALANCE-CELL line in " + path)
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before, after = table(sys.argv[1]), table(sys.argv[2])
    nominal, scale = ladder(sys.argv[4]), scales(sys.argv[3])
    target = None
    for line in open(sys.argv[3]):
        match = re.match(r"^CLOCK-BALANCE eco: target ([\d.]+) ns", line)
        if match:
            target = float(match.group(1))
    if target is None:
        sys.exit("branch_compare: no target line in " + sys.argv[3])

    def figure(cells):
        return sum(nominal[c] * scale.get(c, 1.0) for c in cells.split("+") if c)

    groups = {}
    for name, old in before.items():
        if name not in after:
            sys.exit(f"branch_compare: branch {name} missing after the round")
        new = after[name]
        if old[4] == new[4]:
            continue
        ratio = 1.0
        if figure(old[4]) > 0:
            ratio = min(2.0, max(0.5, old[3] / figure(old[4])))
        predicted = figure(new[4]) * ratio
        key = ("old chain with clkbuf_8" if "clkbuf_8" in old[4] else "old chain without clkbuf_8",
               "ratio < 0.9" if ratio < 0.9 else "ratio >= 0.9")
        groups.setdefault(key, []).append((new[3] - predicted, new[1] - target, ratio,
                                           new[3] / figure(new[4]) if figure(new[4]) else 0.0))
    print(f"target {target:.3f} ns; changed branches by group (ns):")
    for key, values in sorted(groups.items()):
        print("%-28s %-13s %3d  chain minus prediction mean %+.3f max %+.3f; latest sink minus target "
              "mean %+.3f max %+.3f; mean ratio %.2f; new chain %.2f of its ladder figure" % (
                  key[0], key[1], len(values),
                  statistics.mean(v[0] for v in values), max(v[0] for v in values),
                  statistics.mean(v[1] for v in values), max(v[1] for v in values),
                  statistics.mean(v[2] for v in values), statistics.mean(v[3] for v in values)))
    unchanged = [after[n][1] - before[n][1] for n in before if before[n][4] == after[n][4]]
    print("unchanged branches: %d, latest sink moved mean %+.3f, min %+.3f, max %+.3f" % (
        len(unchanged), statistics.mean(unchanged), min(unchanged), max(unchanged)))


if __name__ == "__main__":
    main()
