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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) VENC_OUTLINE=$(FLOW_OUTLINE) \
    VENC_SOURCES="$(if $(VENC_SOURCES),$(VENC_SOURCES),$(RTL_SOURCE))"
OPENROAD_CHECK = openroad -exit -no_init -threads $(FLOW_CORES)

.PHONY: platform sources synth outline floorplan place pictures ci-place check-withdrawn check-floorplan check-place

# Platform
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/platform.tcl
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
	$(ORFS) synth

outline: synth
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb OUTLINE_MK=$(FLOW_OUTLINE) $(OPENROAD_CHECK) flow/outline.tcl

# Floorplan and placement
floorplan: outline
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Placement, grid and density pictures of the placed database
pictures:
	mkdir -p -m 700 $(FLOW_WORK)/runtime
	mkdir -p $(FLOW_WORK)/pictures-$(FLOW_VARIANT)
	ODB=$(PLACED_ODB) PICTURE_DIR=$(FLOW_WORK)/pictures-$(FLOW_VARIANT) \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_WORK)/runtime $(OPENROAD_CHECK) flow/picture.tcl

# Checks
check-withdrawn:
	scripts/check_withdrawn.sh

check-place:
	PLACED_ODB=$(PLACED_ODB) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_LOGS=$(FLOW_LOGS) FLOW_PLATFORM=$(PLATFORM_COPY) \
	    $(OPENROAD_CHECK) scripts/check_place.tcl

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOW_OUTLINE=$(FLOW_OUTLINE) FLOW_CONFIG=flow/config.mk \
	    $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# CI through global placement, legalized without repair
ci-place: check-withdrawn outline
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_CHECK) flow/place_legal.tcl
	$(MAKE) --no-print-directory check-place check-floorplan PLACED_ODB=$(FLOW_RESULTS)/3_legal.odb

# Trial timing on the global placement, with the largest nets held aside
place-trial:
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PLATFORM=$(PLATFORM_COPY) $(OPENROAD_CHECK) flow/place_trial.tcl
