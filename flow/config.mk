# OpenROAD-flow-scripts settings for the venc engine

VENC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VENC_BUILD ?= $(VENC_ROOT)/build

export DESIGN_NAME = venc
export DESIGN_NICKNAME = venc
export PLATFORM = sky130hd
export PLATFORM_DIR = $(VENC_BUILD)/platform/sky130hd

SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(PLATFORM_DIR)/sram/$(SRAM)_TT_1p8V_25C.lib

# Sources
VENC_SOURCES ?= $(VENC_BUILD)/flow/rtl/venc.sv
export VERILOG_FILES = $(VENC_SOURCES)
export SDC_FILE = $(VENC_ROOT)/constraints/func.sdc
export VENC_SDC = $(SDC_FILE)

# scan_en stays free in the flow SDC, so that hold repair covers the shift paths too.
export VENC_SCAN_FREE = 1
# The crossing bounds name clocks in the flow and registers at sign-off (constraints/func.sdc).
export VENC_FLOW = 1

# Libraries
# Synthesis maps at the slow corner. The SRAM has a typical view only, which serves both corners.
export LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/sram/$(SRAM).lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Synthesis
# An empty adder map keeps full adders out of long sums, which would otherwise become ripple chains.
export SYNTH_HDL_FRONTEND = slang
# Arrays become one register a word before synthesis, so that registers keep the RTL's names (review row R26).
export SYNTH_CANONICALIZE_TCL = $(VENC_ROOT)/flow/synth_canonicalize.tcl
# A flat netlist is 17% smaller than a hierarchical one here (2.12 against 2.52 mm2 of cells), because
# ABC then optimizes across the 358 small modules. Booth multipliers in place of the default adder
# map save a little more. The flow's Kogge-Stone carry map comes only with the default arguments, so
# it is named again here: without it the carries of every sum were ripple chains (run R25).
export SYNTH_HIERARCHICAL = 0
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_AREA = 1
export ADDER_MAP_FILE :=
# ABC runs inside synth too: on recon4x4 skipping it (-noabc) cost 27% more area and 52% more cells
# for no gain at 13.3 ns, so SYNTH_ARGS stays empty.
export SYNTH_ARGS =
# ABC maps against a delay target inside the clock (flow/synth.tcl), since placement adds about 4 ns
# of wire to the longest paths (run R25).
export SYNTH_SCRIPT = $(VENC_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8000
# Enable flops become a mux ahead of a plain flop. Their scan twin (sedfxtp) costs about 1.2 ns more
# clock-to-output and setup at the slow corner than sdfxtp, and the mux costs about 0.4 ns.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan
# The outline follows the synthesized area (mk/flow.mk runs flow/outline.tcl).
# Until the first synthesis it comes from the planned 0.55 mm2 of cells.
VENC_OUTLINE ?= $(VENC_BUILD)/flow/outline-base.mk
-include $(VENC_OUTLINE)
export DIE_AREA ?= 0 0 2097.14 1498.72
export CORE_AREA ?= 5.06 5.44 2092.08 1493.28
# ABC's buffer ladders (up to eight buf_2 to buf_6 in a row on one decoded select) are removed, and
# repair_design builds the fanout trees from placement.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(VENC_ROOT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(VENC_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(VENC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(VENC_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VENC_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(VENC_ROOT)/flow/io_placement.tcl
# The density target sits a little above the outline's 46% utilization, so that the placer spreads the
# cells over the whole free core: at 0.60 it packs them into the part of the core nearest the macros'
# pins and leaves the routing demand where it was (run R13, on a larger outline).
export PLACE_DENSITY = 0.50
# Global placement by wire length. The timing-driven mode kept the buffers and net weights of its
# timing passes and gave 13% more wire on the revised netlist (R25: 16.29 against 14.11 m at global
# placement). Placed by wire length on the floorplan with the opening, the same netlist repaired to
# -2.53 ns, against -3.05 ns timing-driven on the earlier floorplan (R25; no trial separates the two
# changes). On the first pass's netlist it had been the other way round (R06). The widest nets still
# get their buffer trees by location first (flow/place_gp.tcl).
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(VENC_ROOT)/flow/place_gp.tcl
# Ports are buffered in that script, with each buffer fixed beside its pin (flow/port_buffers.tcl).
export DONT_BUFFER_PORTS = 1
# No routability mode either. It inflates the cells of congested bins and raises its own target
# density each round to make room for them (0.50 to 0.69 in the round R26 kept), which packed the
# source block register's region to 70% of the rows; the tree stage then took it to 90-95% and global
# routing on the tree database overflowed there (run R27, f0 against f1: 10,474 against 5,063
# gcell-layers over after five passes, and -0.641 against -0.451 ns after the tree).
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(VENC_ROOT)/flow/place_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(VENC_ROOT)/flow/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = $(VENC_ROOT)/flow/place_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
# Every repair works the worst 20% of the failing endpoints to the end, which keeps each repair under
# an hour at 300,000 cells.
export TNS_END_PERCENT = 20
# Hold is repaired to 80 ps over the SDC's 50 ps uncertainty. At 0.15 ns the tree step of R07 put
# in so many hold buffers that the source block register could not be legalized.
export HOLD_SLACK_MARGIN = 0.08

# Clock tree
export PRE_CTS_TCL = $(VENC_ROOT)/flow/pre_cts.tcl
# The tree builder puts the 197 clock gates on a tree of their own above the gated registers and
# balances it against the register tree with delay buffers at the root. -balance_levels is obsolete
# in this OpenROAD (CTS-0132) and was ignored in R06 and R07.
# Leaf clusters of up to 20 registers within 50 um, for the sign-off limit of 150 ps on clock-pin slew
# at the typical corner. Clusters of 80 within 150 um (from R08, where they halved the tree's buffers
# for the same insertion delay) left 14,096 of 30,911 register clock pins over it on R17's routed
# layout; on R18's placement, at placement parasitics, they left 13,518 over and clusters of 20 within
# 50 um 2,006, with 9,621 clock buffers and inverters for 4,356 (trial trees of run R18). What is left
# sits on the last level of the gated clocks' trees, which sink clustering does not split; the tree
# step splits those nets after the tree (flow/clock_split.tcl).
# The tree's nets get no non-default rule: at this wire density the global router spent round after
# round of 30 iterations taking the rules off clock nets in congested places (runs R08 and R09).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VENC_ROOT)/flow/post_cts.tcl

# Each metrics report times the whole design once more; at this size that costs minutes a stage.
export SKIP_REPORT_METRICS = 1

# Global and detailed routing, fill and the final stage have their own file, so that a change there
# redoes only those stages (scripts/stage_inputs.py).
include $(VENC_ROOT)/flow/route.mk
