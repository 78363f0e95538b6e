import math
import os
import re
import sys

import odb


def fail(message):
    print(f"FLOW-FAIL: {message}")
    sys.exit(1)


def setting(name):
    return float(os.environ[name])


build = os.environ["BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/2_1_floorplan.odb")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def um(value):
    return int(round(value * dbu))


die = block.getDieArea()
core = block.getCoreArea()
site_width = um(0.46)

# Banks
bank_pattern = re.compile(os.environ["BANK_PATTERN"])
banks = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    match = bank_pattern.fullmatch(plain(inst.getName()))
    if master.getName() != os.environ["SRAM_MASTER"] or not match:
        fail(f"macro {inst.getName()} ({master.getName()}) is not a cube bank")
    index = int(match.group(1))
    if index in banks:
        fail(f"two macros claim bank {index}")
    banks[index] = inst
if sorted(banks) != list(range(8)):
    fail(f"expected banks 0 to 7, found {sorted(banks)}")

sram = banks[0].getMaster()
sram_width = sram.getWidth()
sram_height = sram.getHeight()

# Columns
# Banks 0 to 3 stand west of the corridor, 4 to 7 east of it. The east column
# keeps the kit orientation, whose port 0 control pins are on the west edge,
# and the west column is mirrored so that its port 0 pins face the corridor too.
east_x = core.xMax() - um(setting("EAST_REGION_WIDTH")) - sram_width
west_x = east_x - um(setting("CORRIDOR_WIDTH")) - sram_width
east_x = core.xMin() + (east_x - core.xMin()) // site_width * site_width
west_x = core.xMin() + (west_x - core.xMin()) // site_width * site_width
if west_x < um(setting("KEEPOUT_SIZE")):
    fail("the west column reaches into the PLL keep-out")

# Rows of banks
# Macro tops sit 0.8 um above a multiple of 6.9 um, where the SRAM pins meet
# the routing tracks cleanly, so the bank pitch is a whole number of grid steps.
grid = um(setting("MACRO_ROUTING_GRID"))
top_offset = um(setting("MACRO_TOP_OFFSET"))
channel = um(setting("BANK_CHANNEL"))
bank_pitch = math.ceil((sram_height + channel) / grid) * grid
column_height = 3 * bank_pitch + sram_height
first_top = core.yMin() + (core.dy() - column_height) // 2 + sram_height
first_top = round((first_top - top_offset) / grid) * grid + top_offset
if first_top - sram_height - core.yMin() < channel:
    first_top += grid
if core.yMax() - (first_top + 3 * bank_pitch) < channel:
    fail("the core is too short for four banks and their channels")

macro_boxes = []
for index, inst in sorted(banks.items()):
    row = index % 4
    west = index < 4
    x = west_x if west else east_x
    y = first_top + row * bank_pitch - sram_height
    inst.setOrient("MY" if west else "R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    macro_boxes.append(box)
    print(f"Bank {index}: {inst.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) "
          f"{inst.getOrient()}, top {box.yMax() / dbu:.3f}")

# Halos
halo = um(setting("MACRO_HALO"))
for box in macro_boxes:
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo,
                          box.xMax() + halo, box.yMax() + halo)

# Channels
# Cells packed into the ends of a channel leave global routing no way into
# it, so the ends of the channels below and above each column get soft
# blockages. A channel between two banks gets one over its whole length:
# it reaches the corridor only through one mouth. In run P34 the six
# channels held 4,488 cells after placement, and by the routed repair the
# one between banks 5 and 6 held 2,323, mostly Doppler engine 1's, whose
# nets were routed round the bank column (up to 2,494 um for pins 354 to
# 550 um apart) and left setup and slew misses that the routed repair could
# not mend. With each channel blocked whole, probe P35p placed 609 cells in
# them and read setup +0.222 ns at ss after placement (P34: -0.162 ns).
mouth = um(setting("CHANNEL_MOUTH_DEPTH"))
for x in (west_x, east_x):
    for row in range(5):
        top_of_lower = first_top + (row - 1) * bank_pitch if row > 0 else core.yMin() - halo
        bottom_of_upper = first_top + row * bank_pitch - sram_height if row < 4 else core.yMax() + halo
        y1 = top_of_lower + halo
        y2 = bottom_of_upper - halo
        if 0 < row < 4:
            blockage = odb.dbBlockage_create(block, x, y1, x + sram_width, y2)
            blockage.setSoft()
            continue
        for x1 in (x, x + sram_width - mouth):
            blockage = odb.dbBlockage_create(block, x1, y1, x1 + mouth, y2)
            blockage.setSoft()

# PLL keep-out
# No cells and no routing or grid below met5 in the die's south-west corner.
keepout = um(setting("KEEPOUT_SIZE"))
odb.dbBlockage_create(block, die.xMin(), die.yMin(), die.xMin() + keepout, die.yMin() + keepout)
for name in ("met1", "met2", "met3", "met4"):
    odb.dbObstruction_create(block, tech.findLayer(name), die.xMin(), die.yMin(),
                             die.xMin() + keepout, die.yMin() + keepout)

# Rows under the keep-out start east of it, so that neither taps nor met1
# rails are put there. The first row above it is cut too, because its rail
# sits on the keep-out's edge, where no met4 strap reaches it.
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() >= die.yMin() + keepout + um(1) or box.xMin() >= die.xMin() + keepout:
        continue
    site = row.getSite()
    skipped = -(-(die.xMin() + keepout - box.xMin()) // site.getWidth())
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    sites = row.getSiteCount() - skipped
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, origin[0] + skipped * site.getWidth(), origin[1],
                     orient, "HORIZONTAL", sites, site.getWidth())

# Pins
sides = {
    "west": [r"adc_clk", r"adc_data\[\d+\]"],
    "north": [r"rpt_data\[\d+\]", r"rpt_valid", r"rpt_ready", r"burst_start"],
    "east": [r"clk_ring", r"rst_ring_n", r"ring_\w+(\[\d+\])?", r"clk_scan", r"scan_mode",
             r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
    "south": [r"clk_core", r"rst_core_n"],
}
side_pins = {side: [] for side in sides}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(bterm.getName())
    placed = [side for side, patterns in sides.items()
              if any(re.fullmatch(pattern, name) for pattern in patterns)]
    if len(placed) != 1:
        fail(f"port {name} has no side")
    side_pins[placed[0]].append(bterm)


def port_order(bterm):
    name = plain(bterm.getName())
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def tracks(layer, vertical):
    grid = block.findTrackGrid(layer)
    origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
    return origin, step


def place_side(side, low, high, centred=True):
    pins = sorted(side_pins[side], key=port_order)
    if not pins:
        return
    vertical = side in ("north", "south")
    layer = tech.findLayer("met2" if vertical else "met3")
    origin, step = tracks(layer, vertical)
    pitch = step * int(os.environ["PIN_PITCH_TRACKS"])
    span = pitch * (len(pins) - 1)
    start = (low + high - span) // 2 if centred else low
    if start < low or start + span > high:
        fail(f"{len(pins)} pins do not fit on the {side} side")
    half_width = layer.getWidth() // 2
    length = um(setting("PIN_LENGTH"))
    for number, bterm in enumerate(pins):
        position = start + number * pitch
        position = origin + round((position - origin) / step) * step
        if side == "west":
            box = (die.xMin(), position - half_width, die.xMin() + length, position + half_width)
        elif side == "east":
            box = (die.xMax() - length, position - half_width, die.xMax(), position + half_width)
        elif side == "south":
            box = (position - half_width, die.yMin(), position + half_width, die.yMin() + length)
        else:
            box = (position - half_width, die.yMax() - length, position + half_width, die.yMax())
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


edge_margin = um(setting("CORE_MARGIN")) + um(setting("BANK_CHANNEL"))
place_side("west", die.yMin() + keepout + edge_margin, die.yMax() - edge_margin)
place_side("east", die.yMin() + edge_margin, die.yMax() - edge_margin)
place_side("north", west_x + sram_width, east_x)
place_side("south", die.xMin() + keepout + um(10), east_x, centred=False)

# Ring node fence
# The ring node's group from floorplan.tcl is fenced beside the east ports. Its
# flops are counted at their scan twins' size, since placement swaps them. The
# fence is cut into strips of rows with channels between them and along the
# core edge, because buffers added later on its nets join no group and the
# legalizer would otherwise push them out past the whole fence.
group = block.findGroup("ring")
if group is None or not group.getInsts():
    fail("no ring node group")
ring_area = 0
for inst in group.getInsts():
    master = inst.getMaster()
    twin = db.findMaster(master.getName().replace("__df", "__sdf"))
    if twin is not None and master.getName().startswith("sky130_fd_sc_hd__df"):
        master = twin
    ring_area += master.getWidth() * master.getHeight()

row_height = next(iter(block.getRows())).getSite().getHeight()
strip_rows = max(1, round(um(setting("RING_FENCE_STRIP")) / row_height))
gap_rows = max(1, math.ceil(um(setting("RING_FENCE_CHANNEL")) / row_height))
fence_x1 = east_x + sram_width + halo
fence_x2 = core.xMax() - um(setting("RING_FENCE_CHANNEL"))
fence_x1 = core.xMin() + -(-(fence_x1 - core.xMin()) // site_width) * site_width
fence_x2 = core.xMin() + (fence_x2 - core.xMin()) // site_width * site_width
strip_area = (fence_x2 - fence_x1) * strip_rows * row_height
strips = math.ceil(ring_area / setting("RING_FENCE_DENSITY") / strip_area)

members = {inst.getId() for inst in group.getInsts()}
ring_pins = [bterm for bterm in side_pins["east"] if bterm.getNet() is not None
             and any(iterm.getInst().getId() in members for iterm in bterm.getNet().getITerms())]
if not ring_pins:
    fail("no east port reaches the ring node")
centre = sum((bterm.getBBox().yMin() + bterm.getBBox().yMax()) // 2 for bterm in ring_pins) // len(ring_pins)
span_rows = strips * strip_rows + (strips - 1) * gap_rows
first_row = round((centre - core.yMin()) / row_height - span_rows / 2)
first_row = max(0, min(first_row, core.dy() // row_height - span_rows))

region = odb.dbRegion_create(block, "ring")
region.setRegionType("EXCLUSIVE")
for strip in range(strips):
    y1 = core.yMin() + (first_row + strip * (strip_rows + gap_rows)) * row_height
    odb.dbBox_create(region, fence_x1, y1, fence_x2, y1 + strip_rows * row_height)
region.addGroup(group)
fence_area = strips * strip_area
print(f"Ring node fence: {len(members)} cells of {ring_area / dbu / dbu:.0f} um2 in {strips} strips "
      f"x {fence_x1 / dbu:.1f} to {fence_x2 / dbu:.1f}, y {(core.yMin() + first_row * row_height) / dbu:.1f} "
      f"to {(core.yMin() + (first_row + span_rows) * row_height) / dbu:.1f} um, "
      f"{100.0 * ring_area / fence_area:.0f}% of {fence_area / dbu / dbu:.0f} um2")

# Reach of the clk_core tree
# Every clk_core register must lie within this Manhattan distance of the
# clk_core pin, and in the corridor only its north-east corner lies beyond it.
# The rows there are cut back in a staircase, each step on or outside the
# line. Cut rows rather than blockages, because tapcell fills blockages with
# taps, which the placement check then rejects.
clock_pin = block.findBTerm("clk_core").getBBox()
limit = (clock_pin.xMin() + clock_pin.xMax()) // 2 + clock_pin.yMin() + um(setting("CORE_CLOCK_REACH"))
corridor_x1 = west_x + sram_width
corridor_x2 = east_x
removed = 0
for row in list(block.getRows()):
    box = row.getBBox()
    cut = limit - box.yMax()
    if cut >= corridor_x2 or box.xMax() <= corridor_x1 or box.xMin() >= corridor_x2:
        continue
    site = row.getSite()
    cut = max(cut, corridor_x1)
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    west_sites = (cut - origin[0]) // site.getWidth()
    east_skip = -(-(corridor_x2 - origin[0]) // site.getWidth())
    east_sites = row.getSiteCount() - east_skip
    removed += (east_skip - max(west_sites, 0)) * site.getWidth() * box.dy()
    odb.dbRow_destroy(row)
    if west_sites > 0:
        odb.dbRow_create(block, name, site, origin[0], origin[1], orient, "HORIZONTAL",
                         west_sites, site.getWidth())
    if east_sites > 0:
        odb.dbRow_create(block, f"{name}_east", site, origin[0] + east_skip * site.getWidth(), origin[1],
                         orient, "HORIZONTAL", east_sites, site.getWidth())
print(f"Reach: rows cut over {removed / dbu / dbu:.0f} um2 of the corridor beyond "
      f"{setting('CORE_CLOCK_REACH'):.0f} um from the clk_core pin")

# Routing layers
block.setMinRoutingLayer(tech.findLayer(os.environ["MIN_ROUTING_LAYER"]).getRoutingLevel())
block.setMaxRoutingLayer(tech.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel())

odb.write_db(db, f"{build}/2_2_floorplan_macro.odb")
