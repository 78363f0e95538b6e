"""Names of the gates that the GDS antenna check reports (openroad -python).

    openroad -python -exit scripts/antenna_gds_names.py

Environment:
  ANTENNA_DB       the database that the GDS was written from
  ANTENNA_REPORT   the report of scripts/antenna_gds.drc
  ANTENNA_CELLS    the table of scripts/antenna_gds_cells.py
  ANTENNA_SUMMARY  the summary written here

Each reported point lies in one gate. The instance that holds it is found in
the database; for a standard cell the table gives the input pin that drives
the gate, and the pin its net. A gate inside a macro is named by the macro's
instance. The summary lists every piece over its limit, worst excess first,
as 'instance/pin (net NAME): RATIO on LAYER, against LIMIT', and ends with
'antenna_gds: N nets over the limit' and PASS or FAIL. An unparsed report
line, a missing summary line or a point in no instance stops the script.
"""

import json
import os
import sys

import odb


def fail(message):
    print(f"antenna_gds_names: {message}")
    sys.exit(1)


def main():
    for name in ("ANTENNA_DB", "ANTENNA_REPORT", "ANTENNA_CELLS", "ANTENNA_SUMMARY"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ANTENNA_DB"])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = json.load(open(os.environ["ANTENNA_CELLS"]))

    violations = []
    summary = None
    for line in open(os.environ["ANTENNA_REPORT"]):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "VIOLATION" and len(fields) == 8:
            layer = fields[1]
            ratio, limit, gate, diff, x, y = (float(value) for value in fields[2:])
            violations.append((layer, ratio, limit, gate, diff, x, y))
        elif fields[0] == "SUMMARY" and len(fields) == 3:
            summary = int(fields[2])
        else:
            fail(f"unparsed line in the report: {line.strip()}")
    if summary is None or summary != len(violations):
        fail("the report has no summary line, or it does not count the violations")

    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst))

    lines = []
    nets = set()
    for layer, ratio, limit, gate, diff, x, y in violations:
        px, py = round(x * dbu), round(y * dbu)
        found = [entry[4] for entry in boxes
                 if entry[0] <= px <= entry[2] and entry[1] <= py <= entry[3]]
        if not found:
            fail(f"no instance holds the gate at ({x:.3f}, {y:.3f})")
        # A macro's box overlaps nothing else; cells abut, so take the one whose
        # table has a gate at the point
        named = None
        for inst in found:
            master = inst.getMaster()
            if master.isBlock():
                named = (inst.getName(), "(a gate inside the macro)", None)
                break
            transform = inst.getTransform()
            transform.invert()
            point = odb.Point(px, py)
            transform.apply(point)
            u, v = point.x() / dbu, point.y() / dbu
            for pin, gate_boxes in cells.get(master.getName(), {}).items():
                if any(b[0] - 0.001 <= u <= b[2] + 0.001 and b[1] - 0.001 <= v <= b[3] + 0.001 for b in gate_boxes):
                    iterm = inst.findITerm(pin)
                    net = iterm.getNet() if iterm is not None else None
                    named = (inst.getName(), pin, net.getName() if net is not None else None)
                    break
            if named:
                break
        if named is None:
            # The table has no gate at the point: name the instance's input
            # pins and their nets, one of which drives the gate
            inst = next((i for i in found if not i.getMaster().isBlock()), found[0])
            inputs = [f"{iterm.getMTerm().getName()} {iterm.getNet().getName()}" for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            named = (inst.getName(), f"(a gate of one of its inputs: {', '.join(inputs)})", None)
        inst_name, pin, net = named
        key = net if net is not None else f"{inst_name} {layer}"
        nets.add(key)
        where = f"{inst_name}/{pin}" if not pin.startswith("(") else f"{inst_name} {pin}"
        lines.append((ratio / limit, f"{where} (net {net or 'not named'}): {ratio:.0f} on {layer}, against {limit:.0f} "
                      f"(gate {gate:.4f} um2, diffusion {diff:.4f} um2, at {x:.3f} {y:.3f})"))

    lines.sort(key=lambda item: -item[0])
    with open(os.environ["ANTENNA_SUMMARY"], "w") as handle:
        handle.write(f"GDS antenna check of {os.environ['ANTENNA_REPORT']} on {os.environ['ANTENNA_DB']}\n")
        for _, text in lines:
            handle.write(text + "\n")
        handle.write(f"antenna_gds: {len(nets)} nets over the limit ({len(lines)} pieces and layers)\n")
        handle.write("PASS\n" if not lines else "FAIL\n")
    print(open(os.environ["ANTENNA_SUMMARY"]).read(), end="")
    sys.exit(0 if not lines else 1)


main()
