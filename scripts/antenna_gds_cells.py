#!/usr/bin/env python3
"""Gates of each cell in the kit's cell GDS, by the input pin that drives them.

    antenna_gds_cells.py CELL_GDS OUTPUT.json

For every cell: the boxes (um, in the cell's own coordinates) of its gates
(poly over diffusion), each with the pin whose label sits on the li1 or met1
that the gate's poly joins through licon (and mcon). Gates of internal nets
are left out. scripts/antenna_gds_names.py uses the table to name the pin
of a gate that the GDS antenna check reports. A GDS without cells, or cells
without one named gate, stops the script.
"""

import json
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    dbu = layout.dbu
    table = {}
    named = 0
    for cell in layout.each_cell():
        if not cell.name.startswith("sky130_fd_sc_hd__"):
            continue
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        diff = l2n.make_layer(layout.layer(65, 20), "diff")
        poly = l2n.make_layer(layout.layer(66, 20), "poly")
        licon = l2n.make_layer(layout.layer(66, 44), "licon")
        li1 = l2n.make_layer(layout.layer(67, 20), "li1")
        mcon = l2n.make_layer(layout.layer(67, 44), "mcon")
        met1 = l2n.make_layer(layout.layer(68, 20), "met1")
        li1_label = l2n.make_text_layer(layout.layer(67, 5), "li1_label")
        met1_label = l2n.make_text_layer(layout.layer(68, 5), "met1_label")
        gate = poly & diff
        l2n.register(gate, "gate")
        for a, b in ((gate, poly), (poly, licon), (licon, li1), (li1, mcon), (mcon, met1),
                     (li1, li1_label), (met1, met1_label)):
            l2n.connect(a, b)
        l2n.extract_netlist()
        circuit = l2n.netlist().circuit_by_name(cell.name)
        if circuit is None:
            continue
        pins = {}
        for net in circuit.each_net():
            name = net.name
            if not name or name in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            boxes = []
            for polygon in l2n.shapes_of_net(net, gate, True).each():
                box = polygon.bbox()
                boxes.append([round(box.left * dbu, 4), round(box.bottom * dbu, 4),
                              round(box.right * dbu, 4), round(box.top * dbu, 4)])
            if boxes:
                pins[name] = boxes
                named += 1
        if pins:
            table[cell.name] = pins
    if not table:
        sys.exit(f"antenna_gds_cells: no cell with named gates in {source}")
    with open(output, "w") as handle:
        json.dump(table, handle, indent=0, sort_keys=True)
    print(f"antenna_gds_cells: {len(table)} cells, {named} pins with gates, written to {output}")


if __name__ == "__main__":
    main()
