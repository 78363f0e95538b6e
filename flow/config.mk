# Flow settings of the brx block, by stage

DESIGN := brx
THREADS ?= 8

# Kit
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

TECH_LEF := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef
LIB_SLOW := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# The SRAM has only a typical view, which serves both corners
SRAM_MASTER := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF_KIT := $(KIT_SRAM)/lef/$(SRAM_MASTER).lef
SRAM_LIB_KIT := $(KIT_SRAM)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
SRAM_ANTENNA_GATE_AREA := 0.06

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
CORRIDOR_WIDTH := 600
EAST_REGION_WIDTH := 200
BANK_CHANNEL := 100
MACRO_ROUTING_GRID := 6.9
MACRO_TOP_OFFSET := 0.8
MACRO_HALO := 5
CHANNEL_MOUTH_DEPTH := 30
BANK_PATTERN := u_cube\.g_bank\[([0-9]+)\]\..*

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
PLACE_REPAIR_TIMING := 0
TIE_CELL := sky130_fd_sc_hd__conb_1
PORT_BUFFER := sky130_fd_sc_hd__buf_4
SETUP_SLACK_MARGIN := 0.0

# Scan chains are stitched after placement in a later stage
SCAN_CHAINS_REQUIRED := 0
