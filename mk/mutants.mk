# Mutant survivors: benches that kill them and proofs of the equivalent ones

MUTANTS_BUILD ?= build/mutants
MUTANTS_DIR := tests/mutants
MUTANTS_THREADS ?= 2
MUTANTS_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -DUNIT_DELAY=\#0 --timescale 1ns/1ps --build-jobs $(MUTANTS_THREADS)
MUTANTS_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
MUTANTS_KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MUTANTS_ABC_SECONDS ?= 1200

.PHONY: mutant-survivors mutant-tests mutant-proofs mutants-force
.PRECIOUS: $(MUTANTS_BUILD)/proofs/%.il $(MUTANTS_BUILD)/proofs/%.aig

mutant-survivors: mutant-tests mutant-proofs

mutants-force: ;

# Kit models: the SRAM quiet and with its memory declared ahead of its first use, and the clock gate
# cell with its latch primitive
$(MUTANTS_BUILD)/models/sram.v: $(MUTANTS_KIT_SRAM)
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' -e '1i `timescale 1ns/1ps' $< \
	  | awk '/^reg \[DATA_WIDTH-1:0\] +mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(MUTANTS_BUILD)/models/sdlclkp.v: $(MUTANTS_KIT_CELLS)/sky130_fd_sc_hd.v $(MUTANTS_KIT_CELLS)/primitives.v
	mkdir -p $(@D)
	awk '/^`ifndef SKY130_FD_SC_HD__UDP_DLATCH_P_V/,/^`endif  \/\/ SKY130_FD_SC_HD__UDP_DLATCH_P_V/' $(MUTANTS_KIT_CELLS)/primitives.v > $@
	awk '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_1_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_1_V/' $(MUTANTS_KIT_CELLS)/sky130_fd_sc_hd.v >> $@
	grep -q 'module sky130_fd_sc_hd__sdlclkp_1' $@

$(MUTANTS_BUILD)/vectors/quant.args: tb/unit/loop/gen_vectors.py tb/unit/loop/golden.py model/quant.py model/tables.py
	python3 tb/unit/loop/gen_vectors.py $(@D) > $(@D).log

# Changed copies. A patch that no longer applies exactly stops the target.
MUTANT_CHANGES := quant_issue_mf:quant dc_xform_dc_out:dc_xform cavlc_gather_entry:cavlc_gather \
  cavlc_pcm_start:cavlc cavlc_pcm_walk:cavlc sram_read_pending:sram_256x32 nbr_store_queue_head:nbr_store

define mutant_copy
$(MUTANTS_BUILD)/$(1)/$(2).sv: rtl/$(2).sv $(MUTANTS_DIR)/$(1).patch
	mkdir -p $$(@D)
	cp rtl/$(2).sv $$@.tmp
	patch --quiet --fuzz=0 --no-backup-if-mismatch $$@.tmp $(MUTANTS_DIR)/$(1).patch
	! cmp -s rtl/$(2).sv $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach c,$(MUTANT_CHANGES),$(eval $(call mutant_copy,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))))))

# Killing benches, each built on the original RTL and on the changed copy of one file
MUTANT_TESTS := quant_issue_mf dc_xform_dc_out cavlc_gather_entry sram_read_pending nbr_store_queue_head

MUTANT_SRC_quant_issue_mf := rtl/venc_pkg.sv rtl/quant_fwd.sv rtl/quant_inv.sv rtl/quant.sv tb/unit/loop/quant_tb.sv
MUTANT_SRC_dc_xform_dc_out := rtl/venc_pkg.sv rtl/xform_hadamard4.sv rtl/quant_fwd.sv rtl/quant_inv.sv rtl/quant.sv \
  rtl/dc_xform.sv tb/unit/loop/dc_xform_tb.sv
MUTANT_SRC_cavlc_gather_entry := rtl/venc_pkg.sv rtl/cavlc_pkg.sv rtl/cavlc_scan.sv rtl/cavlc_run_before.sv \
  rtl/clock_gate.sv $(MUTANTS_BUILD)/models/sdlclkp.v rtl/cavlc_gather.sv $(MUTANTS_DIR)/cavlc_gather_entries_tb.sv
MUTANT_SRC_sram_read_pending := $(MUTANTS_BUILD)/models/sram.v rtl/sram_256x32.sv $(MUTANTS_DIR)/sram_hold_tb.sv
MUTANT_SRC_nbr_store_queue_head := $(MUTANTS_BUILD)/models/sram.v rtl/sram_256x32.sv rtl/nbr_store.sv \
  $(MUTANTS_DIR)/nbr_store_reset_tb.sv

MUTANT_ARGS_quant_issue_mf = $$(cat $(MUTANTS_BUILD)/vectors/quant.args) +vectors=$(MUTANTS_BUILD)/vectors
MUTANT_ARGS_dc_xform_dc_out = $$(cat $(MUTANTS_BUILD)/vectors/dc_xform.args) +vectors=$(MUTANTS_BUILD)/vectors
MUTANT_DATA_quant_issue_mf := $(MUTANTS_BUILD)/vectors/quant.args
MUTANT_DATA_dc_xform_dc_out := $(MUTANTS_BUILD)/vectors/quant.args

# A run passes with a PASS line and no FAIL, error or failed assertion in its log.
MUTANTS_PASSED = { grep -Eq '^(UNIT )?PASS' $(1) && ! grep -Eq '^(UNIT )?FAIL|%Error|%Fatal' $(1); }

# $(1) change, $(2) bench top, $(3) changed file
define mutant_test
$(MUTANTS_BUILD)/$(1)/original/sim: $(MUTANT_SRC_$(1))
	mkdir -p $$(@D)
	$(MUTANTS_VERILATOR) --top-module $(2) --Mdir $$(@D) -o sim $(MUTANT_SRC_$(1)) > $$(@D).build.log 2>&1 \
	  || (tail -20 $$(@D).build.log; false)

$(MUTANTS_BUILD)/$(1)/changed/sim: $(patsubst rtl/$(3).sv,$(MUTANTS_BUILD)/$(1)/$(3).sv,$(MUTANT_SRC_$(1)))
	mkdir -p $$(@D)
	$(MUTANTS_VERILATOR) --top-module $(2) --Mdir $$(@D) -o sim $$^ > $$(@D).build.log 2>&1 \
	  || (tail -20 $$(@D).build.log; false)

$(MUTANTS_BUILD)/$(1)/verdict: $(MUTANTS_BUILD)/$(1)/original/sim $(MUTANTS_BUILD)/$(1)/changed/sim \
    $(MUTANT_DATA_$(1)) mutants-force
	@for copy in original changed; do \
	  timeout 600 $(MUTANTS_BUILD)/$(1)/$$$$copy/sim $$(MUTANT_ARGS_$(1)) > $(MUTANTS_BUILD)/$(1)/$$$$copy.log 2>&1; \
	done; \
	if ! $(call MUTANTS_PASSED,$(MUTANTS_BUILD)/$(1)/original.log); then \
	  echo "$(1): FAILED on the original RTL" > $$@; \
	elif $(call MUTANTS_PASSED,$(MUTANTS_BUILD)/$(1)/changed.log); then \
	  echo "$(1): NOT KILLED, $(2) passes on the changed copy" > $$@; \
	else \
	  echo "killed $(1): $(2) passes on the original and fails on the changed copy" > $$@; \
	fi
endef

$(eval $(call mutant_test,quant_issue_mf,quant_tb,quant))
$(eval $(call mutant_test,dc_xform_dc_out,dc_xform_tb,dc_xform))
$(eval $(call mutant_test,cavlc_gather_entry,cavlc_gather_entries_tb,cavlc_gather))
$(eval $(call mutant_test,sram_read_pending,sram_hold_tb,sram_256x32))
$(eval $(call mutant_test,nbr_store_queue_head,nbr_store_reset_tb,nbr_store))

mutant-tests: $(foreach t,$(MUTANT_TESTS),$(MUTANTS_BUILD)/$(t)/verdict)
	@status=0; for t in $(MUTANT_TESTS); do \
	  cat $(MUTANTS_BUILD)/$$t/verdict; \
	  grep -q '^killed' $(MUTANTS_BUILD)/$$t/verdict || status=1; \
	  grep -m1 -E '^(UNIT )?PASS' $(MUTANTS_BUILD)/$$t/original.log | sed 's/^/    original: /'; \
	  grep -m1 -E '^(UNIT )?FAIL|%Error' $(MUTANTS_BUILD)/$$t/changed.log | sed 's/^/    changed copy: /'; \
	done; exit $$status

# Equivalence proofs of stage C changes. Both copies stand in cavlc_env, their neighbor units cut
# out, and ABC's PDR must find an inductive invariant of the miter from the zero state. The walk
# change gives the gather a coded I_PCM walk and must fail, which shows the setup can fail.
MUTANT_CAVLC_RTL := rtl/venc_pkg.sv rtl/cavlc_pkg.sv rtl/cavlc.sv \
  $(filter-out rtl/cavlc.sv rtl/cavlc_pkg.sv,$(sort $(wildcard rtl/cavlc*.sv))) rtl/clock_gate.sv
MUTANT_CAVLC_BOXES := clock_gate cavlc_header cavlc_block cavlc_pcm cavlc_format cavlc_pack cavlc_emulation
MUTANT_PROOF_INPUTS := $(MUTANT_CAVLC_RTL) $(MUTANTS_DIR)/cavlc_env.sv $(MUTANTS_DIR)/cavlc_cut.ys \
  $(MUTANTS_BUILD)/proofs/cell_box.v

$(MUTANTS_BUILD)/proofs/cell_box.v:
	mkdir -p $(@D)
	printf '%s\n' 'module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);' 'endmodule' > $@

MUTANT_SLANG := read_verilog -lib $(MUTANTS_BUILD)/proofs/cell_box.v; read_slang --top cavlc_env --single-unit \
  --ignore-timing $(addprefix --blackboxed-module ,$(MUTANT_CAVLC_BOXES)) -Irtl

# $(1) design, $(2) its stage C top file, $(3) module name in the miter
define mutant_design
$(MUTANTS_BUILD)/proofs/$(1).il: $(MUTANT_PROOF_INPUTS) $(2)
	yosys -q -l $$@.log -p '$(MUTANT_SLANG) $(patsubst rtl/cavlc.sv,$(2),$(MUTANT_CAVLC_RTL)) $(MUTANTS_DIR)/cavlc_env.sv; script $(MUTANTS_DIR)/cavlc_cut.ys; rename cavlc_env $(3); hierarchy -top $(3); write_rtlil $$@' \
	  > /dev/null 2>&1 || (tail -20 $$@.log; false)
endef

$(eval $(call mutant_design,original,rtl/cavlc.sv,gold))
$(eval $(call mutant_design,cavlc_pcm_start,$(MUTANTS_BUILD)/cavlc_pcm_start/cavlc.sv,gate))
$(eval $(call mutant_design,cavlc_pcm_walk,$(MUTANTS_BUILD)/cavlc_pcm_walk/cavlc.sv,gate))

$(MUTANTS_BUILD)/proofs/%.aig: $(MUTANTS_BUILD)/proofs/original.il $(MUTANTS_BUILD)/proofs/%.il $(MUTANTS_DIR)/miter_aiger.ys
	yosys -q -l $@.log -p 'read_rtlil $(word 1,$^); read_rtlil $(word 2,$^); script $(MUTANTS_DIR)/miter_aiger.ys; write_aiger -zinit $@' \
	  > /dev/null 2>&1 || (tail -20 $@.log; false)

$(MUTANTS_BUILD)/proofs/%.pdr: $(MUTANTS_BUILD)/proofs/%.aig mutants-force
	timeout $$(( $(MUTANTS_ABC_SECONDS) + 60 )) yosys-abc -c 'read_aiger $<; fold; strash; print_stats; pdr -T $(MUTANTS_ABC_SECONDS)' > $@.run 2>&1 || true
	mv $@.run $@

mutant-proofs: $(MUTANTS_BUILD)/proofs/cavlc_pcm_start.pdr $(MUTANTS_BUILD)/proofs/cavlc_pcm_walk.pdr
	@status=0; \
	if grep -q '^Property proved' $(MUTANTS_BUILD)/proofs/cavlc_pcm_start.pdr; then \
	  echo "proved cavlc_pcm_start: stage C equal at its ports and at the cut units' inputs"; \
	else echo "cavlc_pcm_start: NOT PROVED"; status=1; fi; \
	grep -E '^(Invariant|Property|Output)' $(MUTANTS_BUILD)/proofs/cavlc_pcm_start.pdr | sed 's/^/    /'; \
	if grep -q 'was asserted in frame' $(MUTANTS_BUILD)/proofs/cavlc_pcm_walk.pdr; then \
	  echo "failed as it must, cavlc_pcm_walk: a counterexample"; \
	else echo "cavlc_pcm_walk: NO COUNTEREXAMPLE"; status=1; fi; \
	grep -E '^(Invariant|Property|Output)' $(MUTANTS_BUILD)/proofs/cavlc_pcm_walk.pdr | sed 's/^/    /'; \
	exit $$status
