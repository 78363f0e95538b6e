#!/usr/bin/env python3
"""Self-test of the GDS antenna check (scripts/antenna_gds.drc).

    antenna_gds_selftest.py --cells CELL_GDS --work DIR

Builds a small layout from the kit's cells, runs the check on it and
requires this result:
  - net 1: an inverter input with 20 um of met3 passes;
  - net 2: an inverter input with 230 um of met3 (side ratio about 1,489)
    and a diode joined on met1 passes, since the diode raises the met3
    limit to about 2,774;
  - net 3: the same wire with the diode joined only through met4 fails on
    met3, against the limit of 400 with no diffusion, since the diode is
    not yet joined when met3 is etched;
  - nothing else is reported.
The script exits 1 when the check reports anything else or cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
INV = "sky130_fd_sc_hd__inv_1"
DIODE = "sky130_fd_sc_hd__diode_2"
GATE_AREA = 0.2475  # the inverter's input, from its drawing
LONG = 230.0
SHORT = 20.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="the kit's cell GDS")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    layout = db.Layout()
    layout.read(args.cells)
    inv = layout.cell(INV)
    diode = layout.cell(DIODE)
    if inv is None or diode is None:
        sys.exit(f"antenna_gds_selftest: {INV} or {DIODE} missing in {args.cells}")
    top = layout.create_cell("antenna_selftest")
    dbu = layout.dbu

    def layer(number, datatype=20):
        return layout.layer(number, datatype)

    li1, mcon, met1, via1, met2, via2, met3, via3, met4 = (
        layer(67), layer(67, 44), layer(68), layer(68, 44), layer(69), layer(69, 44),
        layer(70), layer(70, 44), layer(71))

    def box(layer_index, x1, y1, x2, y2):
        top.shapes(layer_index).insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))

    def stack_to_met2(x, y):
        """A contact stack from li1 at (x, y) up to a met2 pad."""
        box(mcon, x - 0.085, y - 0.085, x + 0.085, y + 0.085)
        box(met1, x - 0.185, y - 0.145, x + 0.185, y + 0.145)
        box(via1, x - 0.075, y - 0.075, x + 0.075, y + 0.075)
        box(met2, x - 0.185, y - 0.145, x + 0.185, y + 0.145)

    def via2_to_met3(x, y):
        box(via2, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(met3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)

    def place(cell, x, y):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(round(x / dbu), round(y / dbu))))

    # The inverter's input pin lies at (0.32..0.65, 1.075..1.315) in the cell
    pin_x, pin_y = 0.485, 1.195
    # The diode's pin covers (0.085..0.835, 0.255..2.465)
    diode_x, diode_y = 0.46, 1.195
    rows = {1: 0.0, 2: 10.0, 3: 20.0}
    for net, row in rows.items():
        place(inv, 0.0, row)
        x, y = pin_x, row + pin_y
        stack_to_met2(x, y)
        via2_to_met3(x, y)
        length = SHORT if net == 1 else LONG
        box(met3, x - 0.2, y - 0.15, x + length, y + 0.15)
        if net == 2:
            # The diode beside the inverter, joined on met1
            place(diode, 3.0, row)
            dx = 3.0 + diode_x
            box(mcon, dx - 0.085, y - 0.085, dx + 0.085, y + 0.085)
            box(met1, x - 0.185, y - 0.145, dx + 0.185, y + 0.145)
        if net == 3:
            # The diode joined only through a met4 bridge
            place(diode, 3.0, row)
            dx = 3.0 + diode_x
            stack_to_met2(dx, y + 0.6)
            via2_to_met3(dx, y + 0.6)
            box(via3, dx - 0.1, y + 0.5, dx + 0.1, y + 0.7)
            box(via3, x + 5.0 - 0.1, y - 0.1, x + 5.0 + 0.1, y + 0.1)
            box(met4, dx - 0.3, y - 0.3, x + 5.3, y + 0.9)

    gds = os.path.join(args.work, "antenna_selftest.gds")
    report = os.path.join(args.work, "antenna_selftest.txt")
    layout.write(gds)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", os.path.join(HERE, "antenna_gds.drc"), "-rd", f"input={gds}",
               "-rd", "topcell=antenna_selftest", "-rd", f"output={report}", "-rd", "threads=2"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit("antenna_gds_selftest: the check did not run")

    violations = []
    summary = None
    for line in open(report):
        fields = line.split()
        if fields and fields[0] == "VIOLATION":
            violations.append((fields[1], float(fields[2]), float(fields[3]), float(fields[6]), float(fields[7])))
        elif fields and fields[0] == "SUMMARY":
            summary = int(fields[2])
    # The met3 piece of nets 2 and 3: the wire from x - 0.2 to x + LONG,
    # 0.3 um wide, with the via2 landing pad (0.4 um square) merged into it
    wire = db.Region(db.Box(round(-0.2 / dbu), round(-0.15 / dbu), round(LONG / dbu), round(0.15 / dbu)))
    wire += db.Region(db.Box(round(-0.2 / dbu), round(-0.2 / dbu), round(0.2 / dbu), round(0.2 / dbu)))
    wire.merge()
    expected_ratio = wire.perimeter() * dbu * 0.8 / GATE_AREA
    print(f"antenna_gds_selftest: {len(violations)} reported, expected one on met3 at row 3 "
          f"with a ratio of {expected_ratio:.1f} against 400")
    for violation in violations:
        print("  VIOLATION %s ratio %.1f limit %.1f at (%.3f, %.3f)" % violation)
    failed = []
    if summary != len(violations):
        failed.append("the summary line does not count the violations")
    row3 = [v for v in violations if v[0] == "met3" and abs(v[4] - rows[3]) < 2.72]
    if len(violations) != 1 or len(row3) != 1:
        failed.append("the check must report net 3's met3 alone")
    else:
        _, ratio, limit, _, _ = row3[0]
        if abs(ratio - expected_ratio) > 0.01 * expected_ratio or abs(limit - 400) > 0.5:
            failed.append(f"net 3 read {ratio:.1f} against {limit:.1f}")
    if failed:
        sys.exit("antenna_gds_selftest: FAIL: " + "; ".join(failed))
    print("antenna_gds_selftest: the check failed net 3 alone, whose diode only met4 joins, as it must")


if __name__ == "__main__":
    main()
