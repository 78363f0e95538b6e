"""Probe P34b: logic cells placed in the channels between the banks.

    PROBE_DB=DB PROBE_SRAM_LEF=LEF openroad -no_init -exit -python runs/P34b/channel_cells.py

A channel is the gap between two banks of one column. A cell counts when
its centre lies in one; filler, decap, tap and diode cells are left out.
"""
import os
import sys

from openroad import Design, Tech

KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
tech = Tech()
for lef in (KIT + "/techlef/sky130_fd_sc_hd__nom.tlef", KIT + "/lef/sky130_fd_sc_hd.lef",
            os.environ["PROBE_SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDb(os.environ["PROBE_DB"])
block = design.getBlock()
banks = sorted((i.getBBox() for i in block.getInsts() if i.getMaster().getType() == "BLOCK"),
               key=lambda b: (b.xMin(), b.yMin()))
if len(banks) != 8:
    sys.exit(f"channel_cells: {len(banks)} banks, not 8")
channels = [(a.xMin(), a.xMax(), a.yMax(), b.yMin()) for a, b in zip(banks, banks[1:]) if a.xMin() == b.xMin()]
skip = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__diode")
count = {channel: 0 for channel in channels}
deep = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(skip) or master.getType() == "BLOCK":
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for channel in channels:
        if channel[0] <= x <= channel[1] and channel[2] <= y <= channel[3]:
            count[channel] += 1
            if min(x - channel[0], channel[1] - x) > 60000:
                deep += 1
for channel, cells in count.items():
    print("channel x %.1f-%.1f y %.1f-%.1f: %d cells" % tuple([c / 1000 for c in channel] + [cells]))
print(f"logic cells in the bank channels: {sum(count.values())}, {deep} of them more than 60 um from both ends")
