# Physical flow through placement, and the flow's own checks

FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/venc/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/venc/$(FLOW_VARIANT)
FLOW_OUTLINE ?= $(FLOW_WORK)/outline-$(FLOW_VARIANT).mk
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
PLATFORM_COPY = $(CURDIR)/build/platform/sky130hd
RTL_FILES = rtl/venc_pkg.sv $(filter-out rtl/venc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
    $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_SOURCE = $(FLOW_WORK)/rtl/venc.sv

# The flow's Makefile runs one stage at a time: its copy rules (2_floorplan.sdc from 2_1_floorplan.sdc)
# name files that only the stage before writes, with no rule of their own, so a parallel make stops on them.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) VENC_OUTLINE=$(FLOW_OUTLINE) \
    VENC_SOURCES="$(if $(VENC_SOURCES),$(VENC_SOURCES),$(RTL_SOURCE))"
OPENROAD_CHECK = openroad -exit -no_init -threads $(FLOW_CORES)

# Date every committed file by its last change before any flow goal, so that a build folder kept from
# an earlier checkout redoes only the stages whose inputs changed (scripts/restore_mtime.py).
FLOW_GOALS = synth outline floorplan place cts grt route eco finish handoff signoff final-checks scan-final \
    clock-report ci ci-place ci-early
ifneq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
ifeq ($(MAKELEVEL),0)
$(info $(shell $(PYTHON) scripts/restore_mtime.py 2>&1))
endif
endif

.PHONY: platform sources synth outline floorplan place cts grt route eco finish pictures ci-place check-withdrawn check-floorplan check-place

# Platform
platform: $(PLATFORM_COPY)/.stamp

$(PLATFORM_COPY)/.stamp: flow/platform.tcl
	tclsh flow/platform.tcl $(PLATFORM_COPY)

# RTL in one file
# Given the files one by one, the slang frontend once reported only that venc was no valid top-level
# module, where the same text in one file showed the real errors at their lines. The flow reads one file,
# and line directives keep every message pointing at the source it came from.
sources: $(RTL_SOURCE)

$(RTL_SOURCE): $(RTL_FILES)
	mkdir -p $(dir $@)
	for file in $(RTL_FILES); do printf '`line 1 "%s" 0\n' $$file; cat $$file; echo; done > $@

# Synthesis and the outline it sizes
synth: platform sources
	$(STAGE_INPUTS) synth '1_*' flow/config.mk flow/synth.tcl flow/abc.script flow/synth_canonicalize.tcl constraints/func.sdc
	$(ORFS) synth

# The outline follows a placed standard-cell area (scan flops in, taps out) at 46% of the free core and
# 1.4:1, as the floorplan targets ask. The area is that of the reworked RTL's trial placement (commit
# d9dac75, run R26). The RTL frozen at 510583d places 2,150,830 um2 on this outline (45.3%, run R30),
# so the outline stays as sized.
FROZEN_CELL_AREA ?= 2179200
FLOW_UTILIZATION ?= 0.46
FLOW_UTILIZATION_WAIVER ?= the outline must be sized at 46% of the free core

outline: synth
	SYNTH_ODB=$(if $(FROZEN_CELL_AREA),,$(FLOW_RESULTS)/1_synth.odb) CELL_AREA_UM2=$(FROZEN_CELL_AREA) UTILIZATION=$(FLOW_UTILIZATION) \
	    OUTLINE_MK=$(FLOW_OUTLINE) $(OPENROAD_CHECK) flow/outline.tcl

# Floorplan and placement
# Each stage first compares the content of the files that steer it with what its results were made
# from, and removes those results when they differ (scripts/stage_inputs.py); the flow's own date
# rules then redo that stage and every later one.
STAGE_INPUTS = $(PYTHON) scripts/stage_inputs.py $(FLOW_RESULTS)
FLOORPLAN_INPUTS = flow/config.mk flow/scan.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS = flow/config.mk flow/place_gp.tcl flow/prebuffer.tcl flow/scan_stitch.tcl flow/io_placement.tcl \
    flow/place_resize.tcl flow/cell_padding.tcl flow/place_repair.tcl flow/band_rows.tcl flow/port_buffers.tcl
CTS_INPUTS = flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_split.tcl flow/relay.tcl flow/scan_order.tcl flow/cell_padding.tcl flow/port_buffers.tcl
GRT_INPUTS = flow/route.mk flow/global_route.tcl flow/post_global_route.tcl flow/dead_buffers.tcl flow/cell_padding.tcl
ROUTE_INPUTS = flow/route.mk
ECO_INPUTS = flow/route.mk flow/eco.mk flow/eco_extract.tcl flow/eco.tcl flow/clock_trim.tcl flow/port_registers.tcl
include flow/eco.mk

floorplan: outline
	$(STAGE_INPUTS) floorplan '2_*' $(FLOORPLAN_INPUTS)
	$(ORFS) floorplan

place: floorplan
	$(STAGE_INPUTS) place '3_*' $(PLACE_INPUTS)
	$(ORFS) place

# Clock trees, global and detailed routing, fill and GDS
cts: place
	$(STAGE_INPUTS) cts '4_*' $(CTS_INPUTS)
	$(ORFS) cts

grt: cts
	$(STAGE_INPUTS) grt '5_1_*' $(GRT_INPUTS)
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	$(STAGE_INPUTS) route '5_2_* 5_3_* 5_4_* 5_route*' $(ROUTE_INPUTS)
	$(ORFS) route

# Timing and antenna repair on the routed layout at extracted parasitics (flow/eco.tcl). It reads the
# routed database 5_3_fillcell.odb and writes 5_4_eco.odb beside it, which then takes the place of
# 5_route.odb, the finish stage's input. The two extractions run side by side, each in a session of its
# own. A routed layout made again (its results removed by the route stage's input check) is repaired
# again, since the check removes 5_4_* with it.
eco: route
	$(STAGE_INPUTS) eco '5_4_*' $(ECO_INPUTS)
	if [ ! -f $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	  pids=; \
	  for corner in slow fast; do \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$corner \
	      ECO_CORNER=$$corner ECO_INPUT=5_3_fillcell.odb NUM_CORES=1 run > /dev/null & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	  test -s $(FLOW_RESULTS)/5_4_extract_5_3_fillcell_slow.spef && test -s $(FLOW_RESULTS)/5_4_extract_5_3_fillcell_fast.spef || exit 1; \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS) run || exit 1; \
	  test -s $(FLOW_RESULTS)/5_4_eco.odb || exit 1; \
	fi
	if ! cmp -s $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb; then \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	fi

finish: eco
	$(STAGE_INPUTS) finish '6_*' $(ROUTE_INPUTS)
	$(ORFS) finish

# Placement, grid and density pictures of the placed database
# PICTURE_ROUTED=1 adds the wires of a routed database (PLACED_ODB pointing at it)
PICTURE_ROUTED ?= 0

pictures:
	mkdir -p -m 700 $(FLOW_WORK)/runtime
	mkdir -p $(FLOW_WORK)/pictures-$(FLOW_VARIANT)
	ODB=$(PLACED_ODB) PICTURE_ROUTED=$(PICTURE_ROUTED) PICTURE_DIR=$(FLOW_WORK)/pictures-$(FLOW_VARIANT) \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_WORK)/runtime $(OPENROAD_CHECK) flow/picture.tcl

# Checks
# Bad inputs that must fail: OPEN_PIN=u_nbr_store.u_rb2.u_ram/clk1 takes that SRAM clock pin off its
# net for check-place, and CELL_AREA_SCALE=1.35 counts check-floorplan's netlist cells 35% larger.
check-withdrawn:
	scripts/check_withdrawn.sh

check-place:
	PLACED_ODB=$(PLACED_ODB) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_LOGS=$(FLOW_LOGS) FLOW_PLATFORM=$(PLATFORM_COPY) \
	    $(OPENROAD_CHECK) scripts/check_place.tcl

# UTILIZATION_ODB: the database whose cells the floorplan check's utilization counts (default PLACED_ODB)
UTILIZATION_ODB ?=

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) UTILIZATION_ODB=$(UTILIZATION_ODB) FLOW_OUTLINE=$(FLOW_OUTLINE) FLOW_CONFIG=flow/config.mk \
	    UTILIZATION_WAIVER="$(if $(filter 0.46,$(FLOW_UTILIZATION)),,$(FLOW_UTILIZATION_WAIVER))" \
	    $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# CI through global placement, legalized without repair
ci-place: check-withdrawn outline
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_CHECK) flow/place_legal.tcl
	$(MAKE) --no-print-directory check-place check-floorplan PLACED_ODB=$(FLOW_RESULTS)/3_legal.odb

# Trial repair and timing on the global placement, with ideal clocks
place-trial:
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PLATFORM=$(PLATFORM_COPY) $(OPENROAD_CHECK) flow/place_trial.tcl

# The floorplan check and the clock report on the final layout, and the scan shift through its netlist.
# The floorplan check counts the utilization on the same layout's placed database (the target is the
# placed design's), and checks everything else on the final one.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

.PHONY: final-checks scan-final clock-report

final-checks:
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(FINAL_ODB) UTILIZATION_ODB=$(FLOW_RESULTS)/3_place.odb

scan-final:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) SCAN_DIR=$(CURDIR)/build/scan-final

# Timing of the routed layout at its extracted parasitics (own script, both corners)
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef

final-timing:
	mkdir -p $(FLOW_WORK)/final-timing-$(FLOW_VARIANT)
	FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) FLOW_PLATFORM=$(PLATFORM_COPY) \
	    TIMING_DIR=$(FLOW_WORK)/final-timing-$(FLOW_VARIANT) \
	    $(OPENROAD_CHECK) scripts/final_timing.tcl > $(FLOW_WORK)/final-timing-$(FLOW_VARIANT).log 2>&1 \
	    || { tail -5 $(FLOW_WORK)/final-timing-$(FLOW_VARIANT).log; exit 1; }
	grep -E '^(slow|fast) |^worst slack|^tns|^final_timing' $(FLOW_WORK)/final-timing-$(FLOW_VARIANT).log

# Clock insertion delay and skew at the port registers, and the clock-tree slew, a session for each
# corner and mode. CLOCK_SLEW_LIMIT overrides the SDC's 1.5 ns.
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)
CLOCK_SLEW_LIMIT ?=

clock-report:
	mkdir -p $(FLOW_WORK)/clock
	for mode in func shift; do for corner in slow fast; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) FLOW_PLATFORM=$(PLATFORM_COPY) \
	    $(OPENROAD_CHECK) scripts/clock_report.tcl > $(FLOW_WORK)/clock/$$mode-$$corner.log 2>&1 \
	    || { grep -E '^CLOCK' $(FLOW_WORK)/clock/$$mode-$$corner.log | tail -20; tail -3 $(FLOW_WORK)/clock/$$mode-$$corner.log; exit 1; }; \
	  grep -E '^(CLOCK|[a-z_]+ +[a-z_]+_clk )' $(FLOW_WORK)/clock/$$mode-$$corner.log; \
	done; done

# Scan shift through every chain of the legal placement
# The Verilator build takes 8 to 12 minutes at 303,000 cells, and the shift itself well under a second.
SCAN_DIR ?= $(CURDIR)/build/scan
SCAN_ODB ?= $(FLOW_RESULTS)/3_legal.odb
SCAN_NETLIST ?= $(SCAN_DIR)/venc.v
SCAN_OBJ ?= $(SCAN_DIR)/obj
SCAN_THREADS ?= 4
SCAN_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: scan-shift

$(SCAN_DIR)/venc.v $(SCAN_DIR)/cells.txt $(SCAN_DIR)/chains.args &: $(SCAN_ODB) scripts/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	PLACED_ODB=$(SCAN_ODB) SCAN_DIR=$(SCAN_DIR) SCAN_LIBERTY=$(SCAN_LIBERTY) \
	    openroad -exit -no_init -threads $(SCAN_THREADS) scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || (tail -20 $(SCAN_DIR)/netlist.log; false)
	grep FLW-0954 $(SCAN_DIR)/netlist.log

# The clock gate and the SRAM have no Liberty function. Their models are in tb/scan/scan_cells.v, and a
# cell missing from both files stops the Verilator build.
$(SCAN_DIR)/cells.v: $(SCAN_DIR)/cells.txt
	yosys -q -w 'did not match any module' -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIBERTY); \
	    select $$(tr "\n" " " < $<); write_verilog -selected -noattr $@"

$(SCAN_OBJ)/venc_scan_tb: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v tb/scan/scan_cells.v tb/scan/venc_scan_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-assign unique --x-initial unique --top-module venc_scan_tb --timescale 1ns/1ps \
	  --Mdir $(SCAN_OBJ) -o venc_scan_tb --build-jobs $(SCAN_THREADS) \
	  $(SCAN_DIR)/cells.v tb/scan/scan_cells.v $(SCAN_NETLIST) tb/scan/venc_scan_tb.sv > $(SCAN_OBJ).log 2>&1 \
	  || (tail -30 $(SCAN_OBJ).log; false)

# Every flop starts from a random value, so that an unknown which reaches a scan output shows as a mismatch.
scan-shift: $(SCAN_OBJ)/venc_scan_tb $(SCAN_DIR)/chains.args
	$(SCAN_OBJ)/venc_scan_tb $$(cat $(SCAN_DIR)/chains.args) +verilator+rand+reset+2 +verilator+seed+1 \
	    | tee $(SCAN_OBJ)-run.log
	grep -q '^SCAN PASS$$' $(SCAN_OBJ)-run.log
