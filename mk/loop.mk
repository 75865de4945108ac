# Reconstruction loop unit benches (Verilator and Icarus) and the 4x4 loop latency

LOOP_DIR := build/loop
LOOP_VECTORS := $(LOOP_DIR)/vectors
LOOP_TB := tb/unit/loop
LOOP_THREADS ?= 2

LOOP_RTL_4X4 := rtl/venc_pkg.sv rtl/xform_fwd4.sv rtl/xform_inv4.sv rtl/quant_fwd.sv rtl/quant_inv.sv rtl/quant.sv rtl/recon4x4.sv
LOOP_RTL_8X8 := rtl/venc_pkg.sv rtl/xform_fwd8.sv rtl/xform_inv8.sv rtl/quant_fwd.sv rtl/quant_inv.sv rtl/quant.sv rtl/recon8x8.sv
LOOP_RTL_DC := rtl/venc_pkg.sv rtl/xform_hadamard4.sv rtl/quant_fwd.sv rtl/quant_inv.sv rtl/quant.sv rtl/dc_xform.sv
LOOP_RTL_BOUND := rtl/venc_pkg.sv rtl/bits_bound.sv
LOOP_RTL_QUANT := rtl/quant_fwd.sv
LOOP_RTL_QUANT_UNIT := rtl/venc_pkg.sv rtl/quant_fwd.sv rtl/quant_inv.sv rtl/quant.sv
LOOP_RTL_PRED := $(sort $(wildcard rtl/intra_pred*.sv))

LOOP_UNITS := recon4x4 recon8x8 dc_xform bits_bound quant_fwd quant

LOOP_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs $(LOOP_THREADS)
LOOP_ICARUS := iverilog -g2012 -gsupported-assertions

.PHONY: loop-units loop-latency loop-vectors

$(LOOP_VECTORS)/recon4x4.args: $(LOOP_TB)/gen_vectors.py $(LOOP_TB)/golden.py model/quant.py model/tables.py
	python3 $(LOOP_TB)/gen_vectors.py $(LOOP_VECTORS)

loop-vectors: $(LOOP_VECTORS)/recon4x4.args

# Unit simulators: $(1) unit, $(2) sources
define loop_unit_rules
$(LOOP_DIR)/$(1)/verilator/sim: $(2) $(LOOP_TB)/$(1)_tb.sv
	mkdir -p $$(@D)
	$(LOOP_VERILATOR) --top-module $(1)_tb --Mdir $(LOOP_DIR)/$(1)/verilator -o sim \
	  $(2) $(LOOP_TB)/$(1)_tb.sv > $(LOOP_DIR)/$(1).verilator_build.log 2>&1 \
	  || (tail -20 $(LOOP_DIR)/$(1).verilator_build.log; false)

$(LOOP_DIR)/$(1)/icarus/sim.vvp: $(2) $(LOOP_TB)/$(1)_tb.sv
	mkdir -p $$(@D)
	$(LOOP_ICARUS) -o $$@ $(2) $(LOOP_TB)/$(1)_tb.sv
endef

$(eval $(call loop_unit_rules,recon4x4,$(LOOP_RTL_4X4)))
$(eval $(call loop_unit_rules,recon8x8,$(LOOP_RTL_8X8)))
$(eval $(call loop_unit_rules,dc_xform,$(LOOP_RTL_DC)))
$(eval $(call loop_unit_rules,bits_bound,$(LOOP_RTL_BOUND)))
$(eval $(call loop_unit_rules,quant_fwd,$(LOOP_RTL_QUANT)))
$(eval $(call loop_unit_rules,quant,$(LOOP_RTL_QUANT_UNIT)))

# Every unit on both simulators, then the golden against the reference model
loop-units: loop-vectors $(foreach u,$(LOOP_UNITS),$(LOOP_DIR)/$(u)/verilator/sim $(LOOP_DIR)/$(u)/icarus/sim.vvp)
	@status=0; for unit in $(LOOP_UNITS); do \
	  args="$$(cat $(LOOP_VECTORS)/$$unit.args) +vectors=$(LOOP_VECTORS)"; \
	  $(LOOP_DIR)/$$unit/verilator/sim $$args > $(LOOP_DIR)/$$unit.verilator.log 2>&1; \
	  vvp -n $(LOOP_DIR)/$$unit/icarus/sim.vvp $$args > $(LOOP_DIR)/$$unit.icarus.log 2>&1; \
	  for sim in verilator icarus; do \
	    verdict=$$(grep -E '^UNIT (PASS|FAIL)' $(LOOP_DIR)/$$unit.$$sim.log | tail -1); \
	    printf '%-12s %-10s %s\n' $$unit $$sim "$${verdict:-no verdict}"; \
	    case "$$verdict" in "UNIT PASS"*) ;; *) status=1 ;; esac; \
	  done; \
	done; \
	python3 $(LOOP_TB)/check_model.py || status=1; \
	exit $$status

$(LOOP_DIR)/loop_tb/sim: tb/unit/loop_tb.sv $(LOOP_RTL_4X4) $(LOOP_RTL_PRED)
	mkdir -p $(@D)
	$(LOOP_VERILATOR) --top-module loop_tb --Mdir $(LOOP_DIR)/loop_tb -o sim \
	  $(LOOP_RTL_4X4) $(LOOP_RTL_PRED) tb/unit/loop_tb.sv > $(LOOP_DIR)/loop_tb.build.log 2>&1 \
	  || (tail -20 $(LOOP_DIR)/loop_tb.build.log; false)

loop-latency: $(LOOP_DIR)/loop_tb/sim
	@$(LOOP_DIR)/loop_tb/sim > $(LOOP_DIR)/loop_latency.log 2>&1; \
	grep -E '^(FIGURE|UNIT)' $(LOOP_DIR)/loop_latency.log; \
	grep -q '^UNIT PASS loop_latency' $(LOOP_DIR)/loop_latency.log
