include flow/config.mk

BUILD ?= build/$(DESIGN)
LOGS = $(BUILD)/logs
NETLIST ?= $(BUILD)/1_synth.v
SDC ?= constraints/brx_func.sdc
SDC_SHIFT ?= constraints/brx_shift.sdc
SDC_SCAN ?= constraints/brx_func_scan.sdc
CELL_LEF = $(BUILD)/kit/sky130_fd_sc_hd.lef
SRAM_LEF = $(BUILD)/kit/$(SRAM_MASTER).lef
SRAM_LIB_SLOW = $(BUILD)/kit/$(SRAM_MASTER)_slow.lib
SRAM_LIB_FAST = $(BUILD)/kit/$(SRAM_MASTER)_fast.lib
SRAM_LIB_TYP = $(BUILD)/kit/$(SRAM_MASTER)_typ.lib

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -no_init -no_splash -threads $(THREADS) -exit -python

# Settings that each stage reads
SYNTH_SETTINGS = DESIGN LANES
FLOORPLAN_SETTINGS = DESIGN THREADS NETLIST SDC TECH_LEF CELL_LEF LIB_SLOW LIB_FAST SRAM_MASTER \
  ANTENNA_DEFAULT_GATE_AREA CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PLACE_SITE KEEPOUT_SIZE \
  CORRIDOR_WIDTH EAST_REGION_WIDTH BANK_CHANNEL MACRO_ROUTING_GRID MACRO_TOP_OFFSET MACRO_HALO \
  CHANNEL_MOUTH_DEPTH BANK_PATTERN PIN_PITCH_TRACKS PIN_LENGTH TAP_CELL TAP_DISTANCE \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER RING_FENCE_DENSITY RING_FENCE_STRIP RING_FENCE_CHANNEL \
  CORE_CLOCK_REACH
PLACE_SETTINGS = THREADS SDC TECH_LEF CELL_LEF LIB_SLOW LIB_FAST RC_TCL PLACE_DONT_USE PLACE_DENSITY \
  PLACE_TIMING_DRIVEN PLACE_TIMING_OVERFLOW PLACE_REPAIR_TIMING TIE_CELL PORT_BUFFER SETUP_SLACK_MARGIN KEEPOUT_SIZE \
  DECHIRP_TABLE_PADDING
TIMING_SETTINGS = SDC
SCAN_SETTINGS = THREADS SDC TECH_LEF CELL_LEF LIB_SLOW LIB_FAST RC_TCL PLACE_DONT_USE TIE_CELL PORT_BUFFER \
  SCAN_CHAINS SCAN_LOCKUP_CELL
CTS_SETTINGS = THREADS SDC SDC_SHIFT SDC_SCAN TECH_LEF CELL_LEF LIB_SLOW LIB_FAST LIB_TYP RC_TCL DONT_USE TIE_CELL \
  SRAM_OUTPUT_BUFFER \
  CTS_TRUNK_CELL CTS_ROOT_CELL CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_SINK_BUFFER CTS_REPEATER_DISTANCE CTS_BALANCE_TOLERANCE \
  CTS_BALANCE_SMALL CTS_BALANCE_LARGE CTS_BALANCE_LARGE_ABOVE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  CTS_MUX_CELL CTS_GATE_PATTERN CTS_LEAF_CELL CTS_BUFFER_LOAD CTS_MUX_LOAD CTS_WEAK_LOAD \
  CTS_PORT_LOAD CTS_WIRE_CAP_H CTS_WIRE_CAP_V CTS_LEAF_WIRE_CAP CLOCK_WIRE_RC CTS_LEAF_SINKS CTS_GATE_LOAD CTS_GATE_LEAVES \
  CTS_FANOUT CTS_BRANCH_TOLERANCE CTS_BRANCH_DELAY_CELL CTS_BUFFER_SIZES CTS_GATE_SIZES CTS_SIZE_MARGIN CTS_TAP_BRANCHES CTS_TAP_INPUT CTS_ARM_BRANCHES CTS_ARM_REACH CTS_TAP_REACH CTS_ROOT_ARMS CTS_ROOT_ARM_CELL CTS_ROOT_ARM_LOAD CTS_ROOT_STEP \
  CTS_OTHER_MUXES CTS_BALANCED_TREES CTS_NDR_WIDTH CTS_NDR_SPACING
ROUTE_GLOBAL_SETTINGS = THREADS SDC SDC_SCAN SDC_SHIFT TECH_LEF CELL_LEF LIB_SLOW LIB_FAST LIB_TYP RC_TCL \
  DONT_USE DELAY_CELLS WEAK_BUFFERS TIE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CTS_SINK_BUFFER \
  DIODE_CELL ANTENNA_RATIO_MARGIN ROUTE_SETUP_MARGIN ROUTE_ELECTRICAL_MARGIN CTS_GATE_PATTERN \
  CLOCK_BALANCE_CELLS CLOCK_BALANCE_TREES CLOCK_BALANCE_LIMITS CLOCK_BALANCE_PARTNER_AIM CLOCK_BALANCE_PARTNER_LEAD CLOCK_BALANCE_PARTNER_TOLERANCE CLOCK_BALANCE_GUARD CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_LATE_TOLERANCE CLOCK_BALANCE_GAIN \
  CLOCK_BALANCE_MIN CLOCK_BALANCE_ROUNDS CTS_BUFFER_SIZES CTS_GATE_SIZES CTS_LEAF_WIRE_CAP CTS_MUX_CELL CLOCK_SPLIT_REACH
ROUTE_DETAIL_SETTINGS = THREADS TECH_LEF CELL_LEF LIB_SLOW LIB_FAST MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER ROUTE_END_ITERATION
ROUTE_FINISH_SETTINGS = THREADS TECH_LEF CELL_LEF LIB_SLOW LIB_FAST TIE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENTS ROUTE_END_ITERATION DIODE_CELL POST_ROUTE_ANTENNA_ROUNDS \
  POST_ROUTE_ANTENNA_MARGIN ROUTE_ACCESS_RETRIES PIN_ACCESS_PADDING ROUTED_CHANGE_PADDING FILL_CELLS
ROUTE_SETTINGS = $(sort $(ROUTE_GLOBAL_SETTINGS) $(ROUTE_DETAIL_SETTINGS) $(ROUTE_FINISH_SETTINGS))
NETLIST_SETTINGS = TECH_LEF CELL_LEF
ECO_SETTINGS = THREADS SDC SDC_SCAN SDC_SHIFT TECH_LEF CELL_LEF SRAM_LEF LIB_SLOW LIB_FAST LIB_TYP RC_TCL DONT_USE \
  ANTENNA_BUFFER_CELLS ANTENNA_BUFFER_LIMIT ANTENNA_BUFFER_MARGIN ANTENNA_BUFFER_REACH ANTENNA_BUFFER_SLACK \
  DELAY_CELLS WEAK_BUFFERS RCX_RULES_SLOW RCX_RULES_FAST RCX_RULES_TYP \
  TIE_CELL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS FILL_CELLS DIODE_CELL ROUTE_END_ITERATION \
  POST_ROUTE_ANTENNA_ROUNDS POST_ROUTE_ANTENNA_MARGIN ROUTE_ACCESS_RETRIES PIN_ACCESS_PADDING ROUTED_CHANGE_PADDING \
  CTS_SINK_BUFFER CTS_TRUNK_CELL CTS_REPEATER_DISTANCE CTS_GATE_PATTERN CTS_BUFFER_SIZES CTS_GATE_SIZES \
  CTS_LEAF_WIRE_CAP CLOCK_BALANCE_CELLS CLOCK_BALANCE_TREES CLOCK_BALANCE_LIMITS CLOCK_BALANCE_PARTNER_AIM CLOCK_BALANCE_PARTNER_LEAD CLOCK_BALANCE_PARTNER_TOLERANCE \
  CLOCK_BALANCE_GUARD CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_LATE_TOLERANCE CLOCK_BALANCE_GAIN CLOCK_BALANCE_MIN \
  CLOCK_BALANCE_ROUTED_TOLERANCE CLOCK_BALANCE_ROUTED_LATE_TOLERANCE CLOCK_SPLIT_REACH
# The margin step's setting is part of the stage's and the step's keys, not
# of the sessions' (flow/eco.sh)
ECO_STAGE_SETTINGS = $(ECO_SETTINGS) ECO_MARGIN_MAX_TRANSITION
GDS_SETTINGS = TECH_LEF CELL_LEF KLAYOUT_TECH CELL_GDS SRAM_GDS RCX_RULES
FLOW_SETTINGS = $(sort BUILD SRAM_LEF SRAM_LIB_SLOW SRAM_LIB_FAST SRAM_LIB_TYP SCAN_CHAINS_REQUIRED $(SYNTH_SETTINGS) \
  $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(SCAN_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_STAGE_SETTINGS) $(GDS_SETTINGS))
export $(FLOW_SETTINGS)

# A stage runs again only when the content of its inputs or of its settings
# changes. Its stamp holds the hash of both, and its output must exist.
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND VARIABLE,SETTINGS VARIABLE)
define stage
	@mkdir -p $(LOGS)
	@hash=$$( { sha256sum $(2) | cut -d' ' -f1; echo '$(foreach setting,$($(5)),$(setting)=$($(setting)))'; } \
	  | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(3) ] && [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  ( $($(4)) ) || { echo "$(1): FAILED, see $(LOGS)"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time; \
	  echo $$hash > $(BUILD)/$(1).stamp; \
	fi
endef

.PHONY: antenna-gds antenna-gds-selftest synth kit floorplan place scan scan-netlist cts route-global route-detail route eco gds timing scan-sim four-state clock-report clock-report-selftest check-final check-final-selftest signoff handoff picture check check-selftest early ci ci-tests ci-flow ci-scan-sim ci-scan-sim-selftest

# Synthesis
SYNTH_INPUTS = flow/synth.tcl design.json $(wildcard rtl/*.sv)
# The flat pass gives the netlist and the units pass the count per unit; the
# two run side by side.
SYNTH_STEPS = start=$$(date +%s); \
  SYNTH_PASS=units yosys -c flow/synth.tcl > $(LOGS)/1_synth_units.log 2>&1 & units=$$!; \
  SYNTH_PASS=flat yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { wait $$units; exit 1; }; \
  wait $$units || { echo "synth: the units pass failed, see $(LOGS)/1_synth_units.log"; exit 1; }; \
  python3 flow/synth_report.py --units build/synth/stat_units.json --flat build/synth/stat_flat.json \
    --liberty $(LIB_SLOW) --seconds $$(( $$(date +%s) - start )) --output build/brx/synth_cells.txt \
  && cp build/brx/synth.v $(BUILD)/1_synth.v
synth:
	$(call stage,1_synth,$(SYNTH_INPUTS),$(BUILD)/1_synth.v,SYNTH_STEPS,SYNTH_SETTINGS)

# Run-time views of the kit (flow/kit_lef.py)
# The LEFs: every input pin without a gate area gets one (the SRAM's LEF has
# no antenna values), and the diode cell's pin loses the gate area that its
# drawing does not have, so that check_antennas judges what the GDS holds.
# The SRAM's Liberty caps input slew at 0.04 ns, which no driver meets at
# the slow corner. The one typical view is loaded in both corners under two
# library names.
kit:
	@mkdir -p $(BUILD)/kit
	@python3 flow/kit_lef.py --gate-area $(ANTENNA_DEFAULT_GATE_AREA) $(CELL_LEF_KIT) $(CELL_LEF) > $(BUILD)/kit/kit_lef.log
	@python3 flow/kit_lef.py --gate-area $(ANTENNA_DEFAULT_GATE_AREA) $(SRAM_LEF_KIT) $(SRAM_LEF) >> $(BUILD)/kit/kit_lef.log
	@for corner in slow fast typ; do \
	  sed -e '/max_transition *: *0.04 *;/d' -e "s/^library *(\([^)]*\))/library (\1_$$corner)/" \
	    $(SRAM_LIB_KIT) > $(BUILD)/kit/$(SRAM_MASTER)_$$corner.lib; \
	done

# Floorplan
FLOORPLAN_INPUTS = $(NETLIST) $(SDC) flow/common.tcl flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl \
  $(CELL_LEF) $(SRAM_LEF) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST)
FLOORPLAN_STEPS = $(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl > /dev/null \
  && $(OPENROAD_PYTHON) flow/floorplan.py > $(LOGS)/2_2_floorplan_macro.log 2>&1 \
  && $(OPENROAD) -log $(LOGS)/2_3_floorplan_pdn.log flow/pdn.tcl > /dev/null
floorplan: kit $(if $(filter $(BUILD)/1_synth.v,$(NETLIST)),synth)
	$(call stage,2_floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/2_floorplan.odb,FLOORPLAN_STEPS,FLOORPLAN_SETTINGS)

# Placement
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(SDC) flow/common.tcl flow/place.tcl
PLACE_STEPS = QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null \
  && test -s $(BUILD)/3_place.png
place: floorplan
	$(call stage,3_place,$(PLACE_INPUTS),$(BUILD)/3_place.odb,PLACE_STEPS,PLACE_SETTINGS)
	$(MAKE) --no-print-directory timing

# Scan chains
SCAN_INPUTS = $(BUILD)/3_place.odb $(SDC) flow/common.tcl flow/scan_stitch.py flow/scan.tcl
SCAN_STEPS = $(OPENROAD_PYTHON) flow/scan_stitch.py > $(LOGS)/4_1_scan_stitch.log 2>&1 \
  && $(OPENROAD) -log $(LOGS)/4_2_scan.log flow/scan.tcl > /dev/null
scan: place
	$(call stage,4_scan,$(SCAN_INPUTS),$(BUILD)/4_scan.odb,SCAN_STEPS,SCAN_SETTINGS)

# Clock trees, then repair in the functional and the shift mode
CTS_INPUTS = $(BUILD)/4_scan.odb $(SDC) $(SDC_SHIFT) $(SDC_SCAN) flow/common.tcl flow/cts.tcl flow/cts_top.tcl \
  flow/cts_balance.tcl flow/cts_repair.tcl flow/cts_hold.tcl flow/cts_shift.tcl flow/corners.tcl
CTS_STEPS = $(OPENROAD) -log $(LOGS)/5_1_cts_tree.log flow/cts.tcl > /dev/null \
  && $(OPENROAD) -log $(LOGS)/5_2_cts_balance.log flow/cts_balance.tcl > /dev/null \
  && $(OPENROAD) -log $(LOGS)/5_3_cts_repair.log flow/cts_repair.tcl > /dev/null \
  && $(OPENROAD) -log $(LOGS)/5_4_cts_hold.log flow/cts_hold.tcl > /dev/null \
  && SHIFT_CORNER=slow SHIFT_INPUT=$(BUILD)/5_2_hold.odb SHIFT_OUTPUT=$(BUILD)/5_3_shift_slow.odb \
    $(OPENROAD) -log $(LOGS)/5_5_cts_shift_slow.log flow/cts_shift.tcl > /dev/null \
  && SHIFT_CORNER=fast SHIFT_INPUT=$(BUILD)/5_3_shift_slow.odb SHIFT_OUTPUT=$(BUILD)/5_4_shift_fast.odb \
    $(OPENROAD) -log $(LOGS)/5_6_cts_shift_fast.log flow/cts_shift.tcl > /dev/null \
  && SHIFT_CORNER=typ SHIFT_INPUT=$(BUILD)/5_4_shift_fast.odb SHIFT_OUTPUT=$(BUILD)/5_cts.odb \
    $(OPENROAD) -log $(LOGS)/5_7_cts_shift_typ.log flow/cts_shift.tcl > /dev/null
cts: scan
	$(call stage,5_cts,$(CTS_INPUTS),$(BUILD)/5_cts.odb,CTS_STEPS,CTS_SETTINGS)

# Routing in three stages: global route with repair and antennas, detailed
# route, then the antennas left and the filler cells. Global route runs in
# sessions of one corner and one mode each: setup and electrical repair at
# ss, hold at ff and tt in both modes, then setup again and the antenna
# diodes at ss.
ROUTE_GLOBAL_INPUTS = $(BUILD)/5_cts.odb $(SDC) $(SDC_SCAN) $(SDC_SHIFT) flow/common.tcl flow/corners.tcl \
  flow/route_common.tcl flow/route_global.tcl flow/clock_balance.tcl
ROUTE_GLOBAL_SESSION = $(OPENROAD) -log $(LOGS)/6_1_$(1)_route_$(2).log flow/route_global.tcl > /dev/null
ROUTE_GLOBAL_STEPS = ROUTE_SESSION=clock_slew ROUTE_INPUT=$(BUILD)/5_cts.odb ROUTE_OUTPUT=$(BUILD)/6_1_0_clock_slew.odb \
    $(call ROUTE_GLOBAL_SESSION,0,clock_slew) \
  && ROUTE_SESSION=clock ROUTE_INPUT=$(BUILD)/6_1_0_clock_slew.odb ROUTE_OUTPUT=$(BUILD)/6_1_0_clock.odb \
    $(call ROUTE_GLOBAL_SESSION,0,clock) \
  && ROUTE_SESSION=clock_slew ROUTE_INPUT=$(BUILD)/6_1_0_clock.odb ROUTE_OUTPUT=$(BUILD)/6_1_0_clock_slew_after.odb \
    $(call ROUTE_GLOBAL_SESSION,0,clock_slew_after) \
  && ROUTE_SESSION=setup ROUTE_INPUT=$(BUILD)/6_1_0_clock_slew_after.odb ROUTE_OUTPUT=$(BUILD)/6_1_1_setup.odb \
    $(call ROUTE_GLOBAL_SESSION,1,setup) \
  && ROUTE_SESSION=hold ROUTE_MODE=func ROUTE_CORNER=fast ROUTE_INPUT=$(BUILD)/6_1_1_setup.odb \
    ROUTE_OUTPUT=$(BUILD)/6_1_2_hold.odb $(call ROUTE_GLOBAL_SESSION,2,hold_func_fast) \
  && ROUTE_SESSION=hold ROUTE_MODE=func ROUTE_CORNER=typ ROUTE_INPUT=$(BUILD)/6_1_2_hold.odb \
    ROUTE_OUTPUT=$(BUILD)/6_1_3_hold.odb $(call ROUTE_GLOBAL_SESSION,3,hold_func_typ) \
  && ROUTE_SESSION=hold ROUTE_MODE=shift ROUTE_CORNER=fast ROUTE_INPUT=$(BUILD)/6_1_3_hold.odb \
    ROUTE_OUTPUT=$(BUILD)/6_1_4_hold.odb $(call ROUTE_GLOBAL_SESSION,4,hold_shift_fast) \
  && ROUTE_SESSION=hold ROUTE_MODE=shift ROUTE_CORNER=typ ROUTE_INPUT=$(BUILD)/6_1_4_hold.odb \
    ROUTE_OUTPUT=$(BUILD)/6_1_5_hold.odb $(call ROUTE_GLOBAL_SESSION,5,hold_shift_typ) \
  && ROUTE_SESSION=antennas ROUTE_INPUT=$(BUILD)/6_1_5_hold.odb ROUTE_OUTPUT=$(BUILD)/6_1_grt.odb \
    $(call ROUTE_GLOBAL_SESSION,6,antennas)
ROUTE_DETAIL_INPUTS = $(BUILD)/6_1_grt.odb flow/common.tcl flow/route_detail.tcl
ROUTE_DETAIL_STEPS = $(OPENROAD) -log $(LOGS)/6_2_route_detail.log flow/route_detail.tcl > /dev/null
ROUTE_FINISH_INPUTS = $(BUILD)/6_2_route.odb flow/common.tcl flow/route_common.tcl flow/route_finish.tcl \
  flow/route_retry.sh
ROUTE_FINISH_STEPS = mkdir -p $(BUILD)/route && rm -f $(BUILD)/route/access_pins_finish.txt \
  && flow/route_retry.sh $(LOGS)/6_3_route_finish.log $(BUILD)/route/access_pins_finish.txt $(ROUTE_ACCESS_RETRIES) \
    $(OPENROAD) -log $(LOGS)/6_3_route_finish.log flow/route_finish.tcl > /dev/null
route-global: cts
	$(call stage,6_1_route_global,$(ROUTE_GLOBAL_INPUTS),$(BUILD)/6_1_grt.odb,ROUTE_GLOBAL_STEPS,ROUTE_GLOBAL_SETTINGS)
route-detail: route-global
	$(call stage,6_2_route_detail,$(ROUTE_DETAIL_INPUTS),$(BUILD)/6_2_route.odb,ROUTE_DETAIL_STEPS,ROUTE_DETAIL_SETTINGS)
route: route-detail
	$(call stage,6_3_route_finish,$(ROUTE_FINISH_INPUTS),$(BUILD)/6_final.odb,ROUTE_FINISH_STEPS,ROUTE_FINISH_SETTINGS)

# Repair on the routed database with extracted parasitics, in sessions
# (flow/eco.sh), then the final database, DEF and netlist
ECO_INPUTS = $(BUILD)/6_final.odb $(SDC) $(SDC_SCAN) $(SDC_SHIFT) flow/common.tcl flow/corners.tcl \
  flow/route_common.tcl flow/extract.tcl flow/scan_clock.tcl flow/eco.tcl flow/eco.sh flow/route_retry.sh \
  flow/clock_balance.tcl flow/eco_margin.tcl
ECO_STEPS = ECO_SETTING_NAMES='$(ECO_SETTINGS)' flow/eco.sh
eco: route
	$(call stage,7_eco,$(ECO_INPUTS),$(BUILD)/final.odb,ECO_STEPS,ECO_STAGE_SETTINGS)

# GDS, streamed by KLayout from the final DEF with the cells' and the banks'
# layouts. Its technology file lists the LEFs relative to the DEF's folder.
GDS_INPUTS = $(BUILD)/final.def $(SRAM_LEF)
GDS_STEPS = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
    --output $(BUILD)/kit/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) \
    --reference-dir $(BUILD) > $(LOGS)/7_gds.log 2>&1 \
  && klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final.gds \
    -rd tech_file=$(BUILD)/kit/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py >> $(LOGS)/7_gds.log 2>&1 \
  && ! grep -qi "error" $(LOGS)/7_gds.log
gds: eco
	$(call stage,7_gds,$(GDS_INPUTS),$(BUILD)/final.gds,GDS_STEPS,GDS_SETTINGS)

# Netlists for the own simulations
NETLIST_STEPS = echo 'source flow/common.tcl; read_design_db $$::env(NETLIST_DB); write_verilog $$::env(NETLIST_OUT)' \
  > $(BUILD)/write_netlist.tcl && NETLIST_DB=$(BUILD)/4_scan.odb NETLIST_OUT=$(BUILD)/4_scan.v \
  $(OPENROAD) $(BUILD)/write_netlist.tcl > $(LOGS)/4_3_scan_netlist.log 2>&1
scan-netlist: scan
	$(call stage,4_3_scan_netlist,$(BUILD)/4_scan.odb,$(BUILD)/4_scan.v,NETLIST_STEPS,NETLIST_SETTINGS)

TIMING_INPUTS = $(BUILD)/3_place.odb $(SDC) flow/timing.tcl
TIMING_STEPS = TIMING_INPUT=$(BUILD)/3_place.odb TIMING_OUT=$(BUILD)/3_timing \
  openroad -no_init -no_splash -exit flow/timing.tcl > $(LOGS)/3_timing.log 2>&1; \
  status=$$?; cat $(BUILD)/3_timing/func/summary.txt; exit $$status
timing:
	$(call stage,3_timing,$(TIMING_INPUTS),$(BUILD)/3_timing/func/summary.txt,TIMING_STEPS,TIMING_SETTINGS)

# Floorplan and scan targets
CHECK = $(OPENROAD_PYTHON) scripts/check_floorplan.py
check:
	$(CHECK) $(BUILD)/2_floorplan.odb $(BUILD)/4_scan.odb

# The check must fail on a placed database, before stitching, with one bank
# turned upright and one clk_core register beyond the tree's reach
check-selftest:
	@mkdir -p $(BUILD)/selftest
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --break-macro $(BUILD)/3_place.odb $(BUILD)/selftest/3_place_upright.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --break-reach $(BUILD)/selftest/3_place_upright.odb \
	  $(BUILD)/selftest/3_place_broken.odb | tee $(BUILD)/selftest/break_reach.log
	@if $(CHECK) $(BUILD)/2_floorplan.odb $(BUILD)/selftest/3_place_broken.odb > $(BUILD)/selftest/check.log 2>&1; then \
	  echo "check-selftest: the floorplan check passed a broken database"; exit 1; \
	fi
	@grep FAIL $(BUILD)/selftest/check.log
	@grep -q "^FAIL macros: bank 0 orientation R90" $(BUILD)/selftest/check.log \
	  || { echo "check-selftest: the check did not name the upright bank"; exit 1; }
	@grep -q "^FAIL scan chains: 0 chains of $(SCAN_CHAINS)" $(BUILD)/selftest/check.log \
	  || { echo "check-selftest: the check did not find the unstitched chains"; exit 1; }
	@moved=$$(sed -n 's/^\(.*\) moved to .*/\1/p' $(BUILD)/selftest/break_reach.log); \
	grep "^FAIL clk_core reach: " $(BUILD)/selftest/check.log | grep -qF "$$moved at" \
	  || { echo "check-selftest: the check did not name the register moved beyond the reach"; exit 1; }
	@echo "check-selftest: the floorplan check failed on the upright bank, the missing chains and the far register, as it must"

EARLY_CORES ?= $(THREADS)
early:
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_scan.odb -j $(EARLY_CORES)

# Picture of the routed block
picture: route
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/8_picture.log flow/picture.tcl > /dev/null
	test -s $(BUILD)/final.png

# Hand-off views of the final database, and a manifest of them with the
# commit and the run. HANDOFF_PARASITICS=placement times a database without
# routing from the placement's estimate, for trials only.
RUN ?= unnamed
HANDOFF_DB ?= $(BUILD)/final.odb
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_OUT = $(BUILD)/handoff
HANDOFF_PARASITICS ?= extracted
HANDOFF_VIEWS = brx.gds:GDS brx.lef:abstract \
  brx_ss.lib:Liberty,ss_1.60V_100C brx_tt.lib:Liberty,tt_1.80V_25C brx_ff.lib:Liberty,ff_1.95V_-40C \
  brx.v:netlist brx_power.v:netlist,supply_pins \
  brx_ss.spef:SPEF,max_RC brx_tt.spef:SPEF,nominal_RC brx_ff.spef:SPEF,min_RC \
  brx_func.sdc:SDC,func brx_shift.sdc:SDC,shift
handoff: gds
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_OUT=$(HANDOFF_OUT) \
	  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) flow/handoff.sh
	@commit=$$(git rev-parse HEAD); changed=$$(git status --porcelain | wc -l); \
	{ echo "brx hand-off views"; \
	  echo "run: $(RUN)"; \
	  echo "commit: $$commit$$( [ $$changed -eq 0 ] && echo ', clean tree' || echo ", dirty tree ($$changed paths changed)")"; \
	  echo "database: $(HANDOFF_DB) (sha256 $$(sha256sum $(HANDOFF_DB) | cut -c1-16))"; \
	  echo "parasitics: $(HANDOFF_PARASITICS)"; \
	  echo; \
	  for entry in $(HANDOFF_VIEWS); do \
	    file=$${entry%%:*}; kind=$$(echo $${entry#*:} | tr ',_' '  '); \
	    if [ -s $(HANDOFF_OUT)/$$file ]; then \
	      printf '%-14s %-26s %10s  %s\n' $$file "$$kind" $$(stat -c %s $(HANDOFF_OUT)/$$file) \
	        $$(sha256sum $(HANDOFF_OUT)/$$file | cut -c1-16); \
	    else \
	      printf '%-14s %-26s %10s\n' $$file "$$kind" missing; \
	    fi; \
	  done; } > $(HANDOFF_OUT)/manifest.txt
	@cat $(HANDOFF_OUT)/manifest.txt
	@! grep -q ' missing$$' $(HANDOFF_OUT)/manifest.txt || { echo "handoff: views missing"; exit 1; }

# Own checks
# The scan shift and four-state simulations, each with its self-test, which
# must show it failing on a broken input.
scan-sim:
	python3 scripts/scan_shift_sim.py --work $(BUILD)/scansim $(SIM_NETLIST) $(BUILD)/scan/chains.txt
	python3 scripts/scan_shift_sim.py --selftest --work $(BUILD)/scansim-selftest $(SIM_NETLIST) $(BUILD)/scan/chains.txt

four-state:
	python3 scripts/four_state_sim.py --work $(BUILD)/fourstate $(SIM_NETLIST)
	python3 scripts/four_state_sim.py --selftest --work $(BUILD)/fourstate-selftest $(SIM_NETLIST)

# Clock insertion delay, skew and ratio-path skew at both corners, on the
# parasitics extracted with sign-off's rule set at each corner. With
# CLOCK_REPORT_EXTRACT empty (a database without routing) they are estimated
# from placement, or from the global route with
# CLOCK_REPORT_ESTIMATE=global_routing, and the report says so. The summary
# ends with the slow corner's stage breakdown. For an intermediate database,
# for example:
#   make clock-report CLOCK_REPORT_DB=build/brx/5_cts.odb CLOCK_REPORT_EXTRACT= \
#     CLOCK_REPORT_OUT=build/brx/clock_report_cts
CLOCK_REPORT = openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl
CLOCK_REPORT_DB ?= $(BUILD)/final.odb
CLOCK_REPORT_EXTRACT ?= 1
CLOCK_REPORT_ESTIMATE ?= placement
CLOCK_REPORT_OUT ?= $(BUILD)/clock_report
CLOCK_REPORT_SPEF = $(BUILD)/clock_report_spef
clock-report:
	@mkdir -p $(LOGS) $(CLOCK_REPORT_SPEF)
	@rm -f $(CLOCK_REPORT_SPEF)/*.spef
	$(if $(CLOCK_REPORT_EXTRACT),EXTRACT_INPUT=$(CLOCK_REPORT_DB) EXTRACT_RULES=$(RCX_RULES_SLOW) \
	  EXTRACT_SPEF=$(CLOCK_REPORT_SPEF)/slow.spef $(OPENROAD) -log $(LOGS)/9_clock_extract_slow.log flow/extract.tcl > /dev/null)
	$(if $(CLOCK_REPORT_EXTRACT),EXTRACT_INPUT=$(CLOCK_REPORT_DB) EXTRACT_RULES=$(RCX_RULES_FAST) \
	  EXTRACT_SPEF=$(CLOCK_REPORT_SPEF)/fast.spef $(OPENROAD) -log $(LOGS)/9_clock_extract_fast.log flow/extract.tcl > /dev/null)
	CLOCK_REPORT_INPUT=$(CLOCK_REPORT_DB) CLOCK_REPORT_OUT=$(CLOCK_REPORT_OUT) \
	  $(if $(CLOCK_REPORT_EXTRACT),CLOCK_REPORT_SPEF_SLOW=$(CLOCK_REPORT_SPEF)/slow.spef CLOCK_REPORT_SPEF_FAST=$(CLOCK_REPORT_SPEF)/fast.spef,CLOCK_REPORT_ESTIMATE=$(CLOCK_REPORT_ESTIMATE)) \
	  $(CLOCK_REPORT)

# The report must fail on a copy with one clk_mem register delayed, and name it
# in the domain skew and in the clk_core to clk_mem ratio-path skew.
# The delay cells in the copy are not routed, so the copy is timed on the
# placement's estimate.
clock-report-selftest:
	@mkdir -p $(BUILD)/selftest
	CLOCK_REPORT_INPUT=$(CLOCK_REPORT_DB) CLOCK_REPORT_BREAK=$(BUILD)/selftest/clock_delayed.odb $(CLOCK_REPORT) \
	  > $(BUILD)/selftest/clock_break.log 2>&1
	@pin=$$(sed -n 's/^clock_report: three delay cells ahead of \(.*\) in .*/\1/p' $(BUILD)/selftest/clock_break.log); \
	if CLOCK_REPORT_INPUT=$(BUILD)/selftest/clock_delayed.odb CLOCK_REPORT_OUT=$(BUILD)/selftest/clock_report \
	    $(CLOCK_REPORT) > $(BUILD)/selftest/clock_report.log 2>&1; then \
	  echo "clock-report-selftest: the report passed a delayed clk_mem register"; exit 1; \
	fi; \
	grep -F "FAIL slow clk_mem skew" $(BUILD)/selftest/clock_report/summary.txt | grep -F "to $$pin" \
	  || { echo "clock-report-selftest: the report did not name $$pin in the domain skew"; exit 1; }; \
	grep -F "FAIL slow clk_core to clk_mem ratio-path skew" $(BUILD)/selftest/clock_report/summary.txt | grep -F "to $$pin" \
	  || { echo "clock-report-selftest: the report did not name $$pin in the ratio-path skew"; exit 1; }; \
	echo "clock-report-selftest: the report failed on the delayed register $$pin, as it must"

# Keep-out, layers and utilization of the routed database
check-final:
	$(CHECK) --final $(BUILD)/final.odb $(BUILD)/2_floorplan.odb $(BUILD)/final.odb

# The routed checks must fail on a met2 route in the keep-out and an li1 segment
check-final-selftest:
	@mkdir -p $(BUILD)/selftest
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --break-route $(BUILD)/3_place.odb $(BUILD)/selftest/route_broken.odb
	@if $(CHECK) --final $(BUILD)/selftest/route_broken.odb $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb \
	    > $(BUILD)/selftest/check_route.log 2>&1; then \
	  echo "check-final-selftest: the routed check passed a route in the keep-out"; exit 1; \
	fi
	@grep FAIL $(BUILD)/selftest/check_route.log
	@grep -q "^FAIL routed keep-out: .*wire on met2" $(BUILD)/selftest/check_route.log \
	  && grep -q "^FAIL routed layers: .*li1" $(BUILD)/selftest/check_route.log \
	  || { echo "check-final-selftest: the check did not name the met2 route and the li1 segment"; exit 1; }
	@echo "check-final-selftest: the routed check failed on both, as it must"

# Process antennas measured on the GDS, with every cell's and macro's own
# drawing: the metal and gates inside the SRAMs count, and a driver or a
# diode counts only from the metal that joins it (scripts/antenna_gds.drc).
# The report names each gate's pin and net from the database that the GDS
# was written from.
ANTENNA_GDS_INPUT ?= $(BUILD)/final.gds
ANTENNA_GDS_DB ?= $(BUILD)/final.odb
ANTENNA_GDS_OUT ?= $(BUILD)/antenna_gds
antenna-gds:
	@mkdir -p $(ANTENNA_GDS_OUT) $(LOGS)
	@rm -f $(ANTENNA_GDS_OUT)/report.txt $(ANTENNA_GDS_OUT)/summary.txt
	$(PYTHON_EXE) scripts/antenna_gds_cells.py $(CELL_GDS) $(ANTENNA_GDS_OUT)/cell_gates.json
	klayout -b -r scripts/antenna_gds.drc -rd input=$(ANTENNA_GDS_INPUT) -rd topcell=$(DESIGN) \
	  -rd output=$(ANTENNA_GDS_OUT)/report.txt -rd threads=$(THREADS) > $(LOGS)/9_antenna_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/9_antenna_gds.log; echo "antenna-gds: the check did not run"; exit 1; }
	ANTENNA_DB=$(ANTENNA_GDS_DB) ANTENNA_REPORT=$(ANTENNA_GDS_OUT)/report.txt \
	  ANTENNA_CELLS=$(ANTENNA_GDS_OUT)/cell_gates.json ANTENNA_SUMMARY=$(ANTENNA_GDS_OUT)/summary.txt \
	  openroad -no_init -no_splash -exit -python scripts/antenna_gds_names.py

# The check must fail a wire whose diode only a higher metal joins, and pass
# the same wire with its diode joined on met1
antenna-gds-selftest:
	$(PYTHON_EXE) scripts/antenna_gds_selftest.py --cells $(CELL_GDS) --work $(BUILD)/selftest/antenna

# Sign-off: the level rebuilt to GDS, the full sign-off run in both modes,
# then the own checks on the final database. Every step runs even when one
# before it fails, and the target fails if any did.
signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory four-state SIM_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-report-selftest || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-final-selftest || status=1; \
	$(MAKE) --no-print-directory antenna-gds || status=1; \
	$(MAKE) --no-print-directory antenna-gds-selftest || status=1; \
	exit $$status

# CI: the tests and the flow through placement run side by side
ci:
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-tests ci-flow

ci-tests: kit
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff-tests

# The flow's part places with the flow's own settings. Without timing it was
# slower, not faster: the electrical repair then ran after the scan enable net
# was joined and took 37 minutes, against 15 for the whole timing-driven stage.
# The checks of the stitched design then run side by side in four jobs within
# the flow's eight threads: the early sign-off run on four, the shift
# self-test's two simulations on two, the shift simulation on one, and the
# four-state simulations and the floorplan check with its self-test one after
# another on the last.
ci-flow:
	$(MAKE) --no-print-directory scan-netlist
	$(MAKE) --no-print-directory --output-sync=target -j4 SIM_NETLIST=$(BUILD)/4_scan.v EARLY_CORES=4 \
	  early ci-scan-sim-selftest ci-scan-sim four-state check check-selftest

ci-scan-sim:
	python3 scripts/scan_shift_sim.py --work $(BUILD)/scansim $(SIM_NETLIST) $(BUILD)/scan/chains.txt

ci-scan-sim-selftest:
	python3 scripts/scan_shift_sim.py --selftest --work $(BUILD)/scansim-selftest $(SIM_NETLIST) $(BUILD)/scan/chains.txt

# Print the flow's settings as shell assignments, for a stage run by hand
env:
	@$(foreach setting,$(FLOW_SETTINGS),echo 'export $(setting)="$($(setting))"';)
