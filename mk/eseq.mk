# Stage E sequencer bench: enc_seq with the real datapath units against the model's trace

ESEQ_DIR := build/eseq
ESEQ_TB := tb/unit/eseq
ESEQ_THREADS ?= 2
ESEQ_CASES ?= back_to_back field qp_low qp_high stalls workload slices

ESEQ_RTL := rtl/venc_pkg.sv rtl/clock_gate.sv \
  $(wildcard rtl/intra_pred*.sv rtl/mode_decide*.sv rtl/recon4x4*.sv rtl/recon8x8*.sv) \
  $(wildcard rtl/dc_xform*.sv rtl/bits_bound*.sv rtl/xform_*.sv rtl/quant*.sv rtl/enc_seq*.sv)
ESEQ_CELLS := $(ESEQ_DIR)/clock_gate_cell.v

.PHONY: eseq-units eseq-lint eseq-stim

# Behavioral stand-in of the kit's clock gate cell, for this bench only
$(ESEQ_CELLS):
	mkdir -p $(@D)
	printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# Model trace and bench vectors of each case
$(ESEQ_DIR)/%/trace/pic0.txt: tests/cases/%/src.hex $(wildcard model/*.py)
	mkdir -p $(@D)
	OMP_NUM_THREADS=1 $(PYTHON) model/venc_model.py encode $< $(ESEQ_DIR)/$*/bs.hex --trace $(@D) > /dev/null

$(ESEQ_DIR)/%/count.hex: $(ESEQ_DIR)/%/trace/pic0.txt $(ESEQ_TB)/eseq_stim.py
	$(PYTHON) $(ESEQ_TB)/eseq_stim.py tests/cases/$* $(ESEQ_DIR)/$*/trace $(ESEQ_DIR)/$*

.PRECIOUS: $(ESEQ_DIR)/%/trace/pic0.txt

eseq-stim: $(foreach c,$(ESEQ_CASES),$(ESEQ_DIR)/$(c)/count.hex)

$(ESEQ_DIR)/verilator/sim: $(ESEQ_RTL) $(ESEQ_CELLS) $(ESEQ_TB)/eseq_tb.sv
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs $(ESEQ_THREADS) \
	  --top-module eseq_tb --Mdir $(ESEQ_DIR)/verilator -o sim \
	  $(ESEQ_RTL) $(ESEQ_CELLS) $(ESEQ_TB)/eseq_tb.sv > $(ESEQ_DIR)/verilator_build.log 2>&1 \
	  || (tail -30 $(ESEQ_DIR)/verilator_build.log; false)

$(ESEQ_DIR)/icarus/sim.vvp: $(ESEQ_RTL) $(ESEQ_CELLS) $(ESEQ_TB)/eseq_tb.sv
	mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -s eseq_tb -o $@ $(ESEQ_RTL) $(ESEQ_CELLS) $(ESEQ_TB)/eseq_tb.sv

eseq-lint: $(ESEQ_CELLS)
	verilator --lint-only -Wall --top-module enc_seq $(ESEQ_TB)/lint.vlt $(ESEQ_RTL) $(ESEQ_CELLS) 2>&1 \
	  | grep -E '^%(Warning|Error)' | grep 'rtl/enc_seq' ; test $${PIPESTATUS[0]} -eq 0 -o $${PIPESTATUS[0]} -eq 1

# The other lane count of the size rule, so that both figures stay measured
$(ESEQ_DIR)/lanes16/sim: $(ESEQ_RTL) $(ESEQ_CELLS) $(ESEQ_TB)/eseq_tb.sv
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs $(ESEQ_THREADS) \
	  --top-module eseq_tb -GNUM_LANES=16 --Mdir $(ESEQ_DIR)/lanes16 -o sim \
	  $(ESEQ_RTL) $(ESEQ_CELLS) $(ESEQ_TB)/eseq_tb.sv > $(ESEQ_DIR)/lanes16_build.log 2>&1 \
	  || (tail -30 $(ESEQ_DIR)/lanes16_build.log; false)

# A copy of a case with one expected level word wrong
$(ESEQ_DIR)/corrupt/count.hex: $(ESEQ_DIR)/back_to_back/trace/pic0.txt $(ESEQ_TB)/eseq_stim.py
	$(PYTHON) $(ESEQ_TB)/eseq_stim.py tests/cases/back_to_back $(ESEQ_DIR)/back_to_back/trace $(ESEQ_DIR)/corrupt --corrupt

# Every case on Verilator at the engine's 8 lanes and at 16, two on Icarus, then two
# runs that must fail: a wrong expected level word, and a write-back queue held
# full long enough to break the cycle budget.
eseq-units: eseq-stim $(ESEQ_DIR)/corrupt/count.hex $(ESEQ_DIR)/verilator/sim $(ESEQ_DIR)/lanes16/sim \
            $(ESEQ_DIR)/icarus/sim.vvp
	@status=0; for c in $(ESEQ_CASES); do \
	  $(ESEQ_DIR)/verilator/sim +case=$(ESEQ_DIR)/$$c > $(ESEQ_DIR)/$$c.verilator.log 2>&1; \
	  verdict=$$(grep -E '^(PASSED|FAILED)' $(ESEQ_DIR)/$$c.verilator.log | tail -1); \
	  figure=$$(grep -E '^FIGURE mb_cycles' $(ESEQ_DIR)/$$c.verilator.log | tail -1); \
	  printf '%-14s %-10s %s  %s\n' $$c verilator "$${verdict:-no verdict}" "$$figure"; \
	  case "$$verdict" in PASSED*) ;; *) status=1 ;; esac; \
	done; \
	for c in $(ESEQ_CASES); do \
	  $(ESEQ_DIR)/lanes16/sim +case=$(ESEQ_DIR)/$$c > $(ESEQ_DIR)/$$c.lanes16.log 2>&1; \
	  verdict=$$(grep -E '^(PASSED|FAILED)' $(ESEQ_DIR)/$$c.lanes16.log | tail -1); \
	  figure=$$(grep -E '^FIGURE mb_cycles' $(ESEQ_DIR)/$$c.lanes16.log | tail -1); \
	  printf '%-14s %-10s %s  %s\n' $$c "16 lanes" "$${verdict:-no verdict}" "$$figure"; \
	  case "$$verdict" in PASSED*) ;; *) status=1 ;; esac; \
	done; \
	for c in back_to_back qp_low; do \
	  vvp -n $(ESEQ_DIR)/icarus/sim.vvp +case=$(ESEQ_DIR)/$$c > $(ESEQ_DIR)/$$c.icarus.log 2>&1; \
	  verdict=$$(grep -E '^(PASSED|FAILED)' $(ESEQ_DIR)/$$c.icarus.log | tail -1); \
	  printf '%-14s %-10s %s\n' $$c icarus "$${verdict:-no verdict}"; \
	  case "$$verdict" in PASSED*) ;; *) status=1 ;; esac; \
	done; \
	$(ESEQ_DIR)/verilator/sim +case=$(ESEQ_DIR)/corrupt > $(ESEQ_DIR)/corrupt.verilator.log 2>&1; \
	if grep -q '^FAILED' $(ESEQ_DIR)/corrupt.verilator.log; then \
	  printf '%-14s %-10s %s\n' corrupt verilator "failed as it must"; \
	else printf '%-14s %-10s %s\n' corrupt verilator "NOT DETECTED"; status=1; fi; \
	$(ESEQ_DIR)/verilator/sim +case=$(ESEQ_DIR)/back_to_back +wb_stall=500 > $(ESEQ_DIR)/wb_stall.verilator.log 2>&1; \
	if grep -q 'mb_cycle_budget' $(ESEQ_DIR)/wb_stall.verilator.log; then \
	  printf '%-14s %-10s %s\n' wb_stall verilator "failed as it must"; \
	else printf '%-14s %-10s %s\n' wb_stall verilator "NOT DETECTED"; status=1; fi; \
	exit $$status
