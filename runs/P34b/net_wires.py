"""Probe P34b: routed length, extent and layers of named nets.

    PROBE_DB=DB PROBE_SRAM_LEF=LEF PROBE_NETS="net ..." openroad -no_init -exit -python runs/P34b/net_wires.py

Length is the sum of the wire paths' segments between their points, vias
left out, so a branch that starts at a junction is counted once.
"""
import os
import sys

import odb
from openroad import Design, Tech

KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
tech = Tech()
for lef in (KIT + "/techlef/sky130_fd_sc_hd__nom.tlef", KIT + "/lef/sky130_fd_sc_hd.lef",
            os.environ["PROBE_SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDb(os.environ["PROBE_DB"])
block = design.getBlock()
for name in os.environ["PROBE_NETS"].split():
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"net_wires: no routed net {name}")
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    total, layers, points, layer, last = 0, {}, [], None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = (decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2]
            if last is not None:
                step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                total += step
                layers[layer] = layers.get(layer, 0) + step
            last = point
            points.append(point)
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    print("%s: %.0f um, x %.0f to %.0f, y %.0f to %.0f um, %s" % (
        name, total / 1000, min(xs) / 1000, max(xs) / 1000, min(ys) / 1000, max(ys) / 1000,
        ", ".join(f"{k} {v // 1000}" for k, v in sorted(layers.items()))))
