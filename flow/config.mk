# Flow settings of the brx block, by stage

DESIGN := brx
# Pinned: a run repeats exactly only at one thread count
THREADS := 8

# Kit
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

TECH_LEF := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF_KIT := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef
LIB_SLOW := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYP := $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# The SRAM has only a typical view, which serves both corners
SRAM_MASTER := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF_KIT := $(KIT_SRAM)/lef/$(SRAM_MASTER).lef
SRAM_LIB_KIT := $(KIT_SRAM)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
# Gate area (um2) given in the run-time LEFs to every input pin that has none
ANTENNA_DEFAULT_GATE_AREA := 0.06

DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# Delay cells stay free for hold repair after the clock tree
PLACE_DONT_USE := $(DONT_USE) sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*

# Floorplan outline
CORE_UTILIZATION := 45
CORE_ASPECT := 1.3
CORE_MARGIN := 20
PLACE_SITE := unithd
KEEPOUT_SIZE := 250

# Macro columns
CORRIDOR_WIDTH := 1118
EAST_REGION_WIDTH := 200
BANK_CHANNEL := 100
MACRO_ROUTING_GRID := 6.9
MACRO_TOP_OFFSET := 0.8
MACRO_HALO := 5
CHANNEL_MOUTH_DEPTH := 30
BANK_PATTERN := u_cube\.g_bank\[([0-9]+)\]\..*

# Ring node fence beside the east ports: cell area over fence area, strip
# height, and the channels between strips and along the core edge (um)
RING_FENCE_DENSITY := 0.5
RING_FENCE_STRIP := 40
RING_FENCE_CHANNEL := 10

# Reach of the clk_core tree: every clk_core register lies within this
# Manhattan distance of the clk_core pin (um)
CORE_CLOCK_REACH := 3600

# Pins
PIN_PITCH_TRACKS := 10
PIN_LENGTH := 1.0

# Taps and grid
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE := 14
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met5

# Placement
PLACE_DENSITY := 0.55
PLACE_TIMING_OVERFLOW := 30
PLACE_TIMING_DRIVEN := 1
PLACE_REPAIR_TIMING := 0
# Sites of padding on each side of the dechirp sine and cosine table cells
DECHIRP_TABLE_PADDING := 3
TIE_CELL := sky130_fd_sc_hd__conb_1
PORT_BUFFER := sky130_fd_sc_hd__buf_4
SETUP_SLACK_MARGIN := 0.0

# Scan chains, stitched after placement, with a negative-level latch where a
# chain passes from one clock branch to another
SCAN_CHAINS := 8
SCAN_LOCKUP_CELL := sky130_fd_sc_hd__dlxtn_1
SCAN_CHAINS_REQUIRED := 1

# Clock trees
CTS_TRUNK_CELL := sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_CELL := sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Leaf clusters sized for the 150 ps clock slew at tt: from the tt Liberty a
# clkbuf_16 reaches 150 ps at about 125 fF, and 25 scan flops (2.44 fF at
# CLK) within 60 um take about 61 fF of pins and 48 fF of met3 (0.75 x
# sqrt(25) x 60 um at 0.215 fF/um). Run P10's 50 sinks within 125 um gave
# 512.7 ps on 9,416 of 12,403 clock pins.
CTS_CLUSTER_SIZE := 25
CTS_CLUSTER_DIAMETER := 60
CTS_SINK_BUFFER := sky130_fd_sc_hd__clkbuf_16
# The tree builder moves each tree's driver to the centre of its sinks; the
# wire into it gets a repeater this often
CTS_REPEATER_DISTANCE := 700
# The divided trees are delayed at their muxes until their mean arrival is
# within this of clk_core's, at the slow corner
CTS_BALANCE_TOLERANCE := 0.1
CTS_BALANCE_SMALL := sky130_fd_sc_hd__clkbuf_2
CTS_BALANCE_LARGE := sky130_fd_sc_hd__clkdlybuf4s50_1
CTS_BALANCE_LARGE_ABOVE := 0.5
# Buffer at each bank read-data pin
SRAM_OUTPUT_BUFFER := sky130_fd_sc_hd__buf_2
# Hold is repaired to this margin at ff and tt, in both modes
HOLD_SLACK_MARGIN := 0.1

# Routing
MIN_CLOCK_ROUTING_LAYER := met3
# Cells held back from setup and electrical repair after the trees. Delay
# cells serve hold only. The small buffers, sized by the electrical repair
# on nets without wires, drove 400 to 1,000 um in run P15.
DELAY_CELLS := sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
WEAK_BUFFERS := sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
# On run P8a's placement, these adjustments reached no overflow after 12
# overflow iterations; 0.45, 0.35 and 0.15 on met1 to met3 left 24 after 30.
ROUTE_LAYER_ADJUSTMENTS := met1 0.2 met2 0.2 met3 0.1 met4 0.1 met5 0.1
ROUTE_CONGESTION_ITERATIONS := 30
# Clock balance on global-route and extracted parasitics
# (flow/clock_balance.tcl). The ladder gives each cell's delay at ss from
# the kit's slow Liberty, rising, at 0.25 ns input slew and 10 fF of load;
# a session scales it by what it measures. A branch within the tolerance of
# the target keeps its chain, and a shortfall under the minimum gets none.
# clk_smp's latest sink stays within its limit (the specification's 4.0 ns
# for its insertion, less a margin).
CLOCK_BALANCE_CELLS := sky130_fd_sc_hd__clkbuf_8 0.30 sky130_fd_sc_hd__clkdlybuf4s18_2 0.44 \
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.47 sky130_fd_sc_hd__clkdlybuf4s18_1 0.50 sky130_fd_sc_hd__clkdlybuf4s25_2 0.59 \
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.63 sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
CLOCK_BALANCE_TREES := clk_smp u_clocks.u_smp_mux.u_cell clk_ring u_clocks.u_ring_mux.u_cell
CLOCK_BALANCE_LIMITS := clk_smp 3.95
# clk_smp's partner branches aim this far after clk_smp's latest sink, but
# no more than the lead before the latest branch's target. Probe P33g (aim
# 0.45, lead 0.25) put them at 4.39 to 4.53 ns at global route with clk_smp
# at 3.85 ns: core to smp -0.68 ns. The lead of 0.4 bounds their share of
# clk_core's 0.6 ns skew. At an aim of 0.5 run P33's routed sessions put
# partners up to 0.11 ns past their target and smp to core read 0.615 ns;
# at 0.4 (probe P33f, the same input) it read 0.458 ns, clk_core's skew
# 0.553 ns.
CLOCK_BALANCE_PARTNER_AIM := 0.4
CLOCK_BALANCE_PARTNER_LEAD := 0.4
# A partner branch sits early already, so it changes when it is further
# than this before its target: at 0.12 ns probe P33g left
# clk_branch_buffer_2 0.11 ns short, the earliest sink of clk_core at
# global route (4.206 ns, spread 0.611 ns).
CLOCK_BALANCE_PARTNER_TOLERANCE := 0.06
CLOCK_BALANCE_GUARD := 0.03
CLOCK_BALANCE_TOLERANCE := 0.12
CLOCK_BALANCE_LATE_TOLERANCE := 0.05
CLOCK_BALANCE_GAIN := 0.08
CLOCK_BALANCE_MIN := 0.1
CLOCK_BALANCE_ROUNDS := 4
# On the routed database a chain is judged by its delay from pin to pin,
# which leaves out the slower edge that a delay cell hands on: run P30's
# first routed session changed 203 of 338 branches at the tolerances above,
# the late ones overshot by up to 0.18 ns, and the spread grew from 0.618 to
# 0.738 ns. There, only a branch further off than this is changed; clk_smp's
# partner branches, which sit early on purpose, keep the tolerances above.
CLOCK_BALANCE_ROUTED_TOLERANCE := 0.2
CLOCK_BALANCE_ROUTED_LATE_TOLERANCE := 0.15
# A clock leaf split whose copy cannot come within this distance (um) of
# its pins' centre gets series buffers at its slow pins instead: in run
# P33x copies that stayed by their drivers left pins 460 to 1,147 um away
# over the clock slew limit (313.4 ps at tt at a ring lockup latch), where
# copies that moved within 55 um of their pins mended them.
CLOCK_SPLIT_REACH := 150
# Setup and electrical repair at global route to a margin: in run P27 the
# extracted wires read setup 0.46 ns worse at ss than the global route's
# estimate, and slews up to 30% higher
ROUTE_SETUP_MARGIN := 0.3
ROUTE_ELECTRICAL_MARGIN := 20
DIODE_CELL := sky130_fd_sc_hd__diode_2
# Diodes at global route, to a margin under the rule, since the detailed
# route's wires differ from the global route's estimate
ANTENNA_RATIO_MARGIN := 50
ROUTE_END_ITERATION := 64
# Antennas left after detailed routing: rounds of diodes and rerouting, and
# the ratio margin of their repair
POST_ROUTE_ANTENNA_ROUNDS := 3
POST_ROUTE_ANTENNA_MARGIN := 10
# Antenna buffers on the routed database (flow/eco.tcl): sizes by input
# gate, the highest limit that a buffer's ratio aims under (a met1 to met5
# piece with one diode joined: 2,609 plus 400 per um2 of diffusion over
# 0.0225) and the margin under it (percent), the spread of violating pins
# that one buffer serves (um), and the least setup slack at ss at the pins
# (ns) for a buffer
ANTENNA_BUFFER_CELLS := sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 \
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
ANTENNA_BUFFER_LIMIT := 2774
ANTENNA_BUFFER_MARGIN := 30
ANTENNA_BUFFER_REACH := 40
ANTENNA_BUFFER_SLACK := 0.3
# The routed repair's last step (flow/eco_margin.tcl) holds the maximum
# transition at ss here (ns), 1% under the constraints' 1.5 ns, since
# sign-off's timer reads a few picoseconds more slew than the flow's
ECO_MARGIN_MAX_TRANSITION := 1.485
# A pin without access point before a reroute: its changed neighbours are
# placed again this many sites away, up to this many times
PIN_ACCESS_PADDING := 2
# Sites kept free beside each cell that a repair places on a routed database.
# With one site, run P30's antenna stage still stopped three times on
# register reset pins beside new diodes (DRT-1231); each pin freed with the
# retry's two sites routed at the next attempt.
ROUTED_CHANGE_PADDING := 2
# Each stop names a pin that the one before did not: run P34's antenna stage
# stopped on a fourth register reset pin after three retries
ROUTE_ACCESS_RETRIES := 10
FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Hand-off extraction
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# Extraction of the routed repair, one rule set a corner as sign-off takes
# them (slow with max RC, fast with min RC, typical with nominal), so that
# the repair's slack is the one that sign-off will read; run P10's repair,
# on the nominal patterns, read +0.122 ns where sign-off read -0.114 ns
RCX_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RCX_RULES_TYP := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# GDS
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_SRAM)/gds/$(SRAM_MASTER).gds

# Designed top of the clk_core tree (doc/plan.rst, clock tree budget)
# Clock wires in the estimates before routing: the rule wire extracted at
# ss, met5 horizontal and met4 vertical (kohm/um, pF/um)
CLOCK_WIRE_RC := -h_resistance 2.42e-05 -h_capacitance 1.31e-04 -v_resistance 2.324e-04 -v_capacitance 1.88e-04
CTS_MUX_CELL := sky130_fd_sc_hd__mux2_8
CTS_GATE_PATTERN := sky130_fd_sc_hd__sdlclkp_*
CTS_LEAF_CELL := sky130_fd_sc_hd__clkbuf_16
CTS_BUFFER_LOAD := 0.133
CTS_MUX_LOAD := 0.060
CTS_WEAK_LOAD := 0.020
CTS_PORT_LOAD := 0.040
CTS_WIRE_CAP_H := 0.000118
CTS_WIRE_CAP_V := 0.000177
CTS_LEAF_WIRE_CAP := 0.00018
CTS_LEAF_SINKS := 45
CTS_GATE_LOAD := 0.047
CTS_GATE_LEAVES := 3
CTS_FANOUT := 12
CTS_BRANCH_TOLERANCE := 0.3
CTS_BRANCH_DELAY_CELL := sky130_fd_sc_hd__clkbuf_8
# Sizes by the load that each carries within 150 ps at tt (pF), largest first
CTS_BUFFER_SIZES := sky130_fd_sc_hd__clkbuf_16 0.1334 sky130_fd_sc_hd__clkbuf_8 0.0813 sky130_fd_sc_hd__clkbuf_4 0.0468 sky130_fd_sc_hd__clkbuf_2 0.0262
CTS_GATE_SIZES := sky130_fd_sc_hd__sdlclkp_4 0.0468 sky130_fd_sc_hd__sdlclkp_2 0.0271
CTS_SIZE_MARGIN := 0.85
CTS_TAP_BRANCHES := 48
CTS_TAP_INPUT := 0.090
CTS_ARM_BRANCHES := 4
CTS_ARM_REACH := 400
# Branch drivers too far from their region's tap are grouped again within
# this half perimeter (um) under taps of their own
CTS_TAP_REACH := 600
CTS_ROOT_ARMS := 24
CTS_ROOT_ARM_CELL := sky130_fd_sc_hd__clkbuf_8
CTS_ROOT_ARM_LOAD := 0.0813
CTS_ROOT_STEP := 50
CTS_OTHER_MUXES := u_clocks.u_smp_mux.u_cell u_clocks.u_ring_mux.u_cell
CTS_BALANCED_TREES := clk_smp u_clocks.u_smp_mux.u_cell/X clk_ring u_clocks.u_ring_mux.u_cell/X
CTS_NDR_WIDTH := met4 0.6 met5 3.2
CTS_NDR_SPACING := met4 0.6 met5 3.2
