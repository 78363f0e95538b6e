"""Signal pins of standard cells per square of the die, and where the
detailed router's violations lie.

    openroad -no_init -no_splash -exit -python scripts/pin_density.py DB [SQUARE_UM] [DRC_REPORT ...]

For the database DB it prints the median, the 99th and 99.9th percentiles
and the peak of the signal pins per square (taps, fill and decap cells left
out), with the densest squares. For each router violation report (the
output of detailed_route -output_drc, or one of its -drc_report_iter_step
reports) it prints the count and the 50 um squares that hold the most.
Exits non-zero on a database without placed cells or an unreadable report.
"""
import collections
import re
import sys

import odb


def fail(message):
    print(f"pin_density: {message}")
    sys.exit(1)


if len(sys.argv) < 2:
    fail("usage: pin_density.py DB [SQUARE_UM] [DRC_REPORT ...]")
path = sys.argv[1]
square = 25.0
reports = sys.argv[2:]
if reports and re.fullmatch(r"[0-9.]+", reports[0]):
    square = float(reports[0])
    reports = reports[1:]

db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
if chip is None:
    fail(f"{path} holds no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

pins = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if any(kind in name for kind in ("tapvpwrvgnd", "__fill", "__decap")):
        continue
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / dbu // square),
           int((box.yMin() + box.yMax()) / 2 / dbu // square))
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    pins[key] += sum(1 for iterm in inst.getITerms()
                     if iterm.getNet() is not None and not iterm.getNet().isSpecial())
if not pins:
    fail(f"{path} has no placed standard cells")

values = sorted(pins.values())
print(f"{path}: signal pins per {square:g} um square over {len(values)} squares: "
      f"median {values[len(values) // 2]}, 99th percentile {values[int(len(values) * 0.99)]}, "
      f"99.9th percentile {values[int(len(values) * 0.999)]}, peak {values[-1]}")
for key, count in pins.most_common(6):
    print(f"  x {key[0] * square:7.1f} y {key[1] * square:7.1f} um: {count} pins, "
          f"cells {100 * area[key] / square / square:.1f}% of the square")

for report in reports:
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    boxes = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\)", text)
    if len(boxes) != len(re.findall(r"violation type:", text)):
        fail(f"{report}: violations and boxes do not pair up")
    squares = collections.Counter((int(float(x) // 50) * 50, int(float(y) // 50) * 50) for x, y in boxes)
    print(f"{report}: {len(boxes)} violations; most in 50 um squares: " +
          ", ".join(f"x {x} y {y}: {n}" for (x, y), n in squares.most_common(4)))
