# Hand-off views of the final layout and their read-back

HANDOFF_NAME = venc
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SDC_DIR ?= $(CURDIR)/constraints
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_JOBS ?= 3
HANDOFF_FINAL = $(FLOW_RESULTS)/6_final.odb

# Each step is an OpenROAD session of its own on one thread, and up to HANDOFF_JOBS run side by side.
HANDOFF_SESSION = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PLATFORM=$(PLATFORM_COPY) HANDOFF_NAME=$(HANDOFF_NAME) \
    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) openroad -exit -no_init -threads 1 flow/handoff.tcl

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(mode)_$(corner).txt))
HANDOFF_NOMINAL = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/nominal_$(corner).txt)

.PHONY: handoff handoff-views handoff-check

handoff: finish
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	ls -l $(HANDOFF_DIR)

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_NOMINAL)

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/$(HANDOFF_NAME).v &: \
    $(HANDOFF_FINAL) flow/handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=views $(HANDOFF_SESSION) > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

$(HANDOFF_SPEF): $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_FINAL) flow/handoff.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=extract HANDOFF_CORNER=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }

# The block's own timing at each mode and corner: the reference registers' arrivals and the slack
# through every port. Each waits for all three extractions, since make cannot name the one it reads.
$(HANDOFF_TIMING): $(HANDOFF_WORK)/timing_%.txt: $(HANDOFF_SPEF) $(wildcard $(HANDOFF_SDC_DIR)/*.sdc) flow/handoff.tcl
	HANDOFF_STEP=timing HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	    $(HANDOFF_SESSION) > $(HANDOFF_WORK)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_%_$(corner).txt) \
    flow/handoff.tcl
	HANDOFF_STEP=sdc HANDOFF_MODE=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# The block's functional timing without derates, which the read-back compares the models with
$(HANDOFF_NOMINAL): $(HANDOFF_WORK)/nominal_%.txt: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc flow/handoff.tcl
	HANDOFF_STEP=nominal HANDOFF_CORNER=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/nominal_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/nominal_$*.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_func.sdc \
    $(HANDOFF_WORK)/timing_func_%.txt flow/handoff.tcl
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# Read-back as the chip integrator would: the layout against the abstract, the DEF and the netlist,
# then the abstract and each corner's model in a fresh session around a small top level.
# HANDOFF_BAD_PIN=NAME runs it on a copy of the abstract with that pin renamed, which must fail.
HANDOFF_BAD_PIN ?=
HANDOFF_CHECK_LEF = $(if $(HANDOFF_BAD_PIN),$(HANDOFF_WORK)/renamed_pin.lef,$(HANDOFF_DIR)/$(HANDOFF_NAME).lef)

handoff-check:
	$(if $(HANDOFF_BAD_PIN),awk -v pin='$(HANDOFF_BAD_PIN)' '($$1 == "PIN" || $$1 == "END") && $$2 == pin { $$2 = pin "_renamed" } { print }' \
	    $(HANDOFF_DIR)/$(HANDOFF_NAME).lef > $(HANDOFF_CHECK_LEF); ! cmp -s $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_CHECK_LEF))
	@status=0; \
	$(PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_CHECK_LEF) $(HANDOFF_WORK)/$(HANDOFF_NAME).def \
	    $(HANDOFF_DIR)/$(HANDOFF_NAME).v || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/readback_$$corner.log; \
	  FLOW_PLATFORM=$(PLATFORM_COPY) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	    HANDOFF_LEF=$(HANDOFF_CHECK_LEF) openroad -exit -no_init -threads 1 scripts/handoff_readback.tcl > $$log 2>&1 || status=1; \
	  grep -E '^readback |^\[ERROR|^Error' $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status
