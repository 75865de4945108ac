# Unit benches of the neighbor store, the intra predictor and the SATD datapath

PRED_DIR := build/pred
PRED_THREADS ?= 2
PRED_SEED ?= 1
PRED_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
PRED_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --build-jobs $(PRED_THREADS)
PRED_IVERILOG := iverilog -g2012 -gno-io-range-error
PRED_RTL := $(wildcard rtl/intra_pred*.sv)

.PHONY: pred-units fetch-latency pred-verilator pred-icarus

pred-units: fetch-latency pred-verilator pred-icarus

# Kit SRAM model, quiet, in nanoseconds, with its memory declared ahead of its
# first use for Icarus
$(PRED_DIR)/models/sram.v: $(PRED_KIT_SRAM) mk/pred.mk
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' -e '1i `timescale 1ns/1ps' $< \
	  | awk '/^reg \[DATA_WIDTH-1:0\] +mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(PRED_DIR)/pred_vectors.hex: tb/unit/pred/gen_pred_vectors.py
	mkdir -p $(@D)
	python3 $< --out $@ --seed $(PRED_SEED)

$(PRED_DIR)/nbr/nbr_store_tb: tb/unit/nbr_store_tb.sv rtl/nbr_store.sv rtl/sram_256x32.sv $(PRED_DIR)/models/sram.v
	$(PRED_VERILATOR) --top-module nbr_store_tb --Mdir $(@D) -o nbr_store_tb \
	  $(PRED_DIR)/models/sram.v rtl/sram_256x32.sv rtl/nbr_store.sv tb/unit/nbr_store_tb.sv > $(@D).log 2>&1 \
	  || (tail -30 $(@D).log; false)

$(PRED_DIR)/ip/intra_pred_tb: tb/unit/pred/intra_pred_tb.sv $(PRED_RTL)
	$(PRED_VERILATOR) --top-module intra_pred_tb --Mdir $(@D) -o intra_pred_tb \
	  $(PRED_RTL) tb/unit/pred/intra_pred_tb.sv > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

$(PRED_DIR)/md%/mode_decide_tb: tb/unit/pred/mode_decide_tb.sv rtl/mode_decide.sv rtl/venc_pkg.sv
	$(PRED_VERILATOR) -GLANES=$* --top-module mode_decide_tb --Mdir $(@D) -o mode_decide_tb \
	  rtl/venc_pkg.sv rtl/mode_decide.sv tb/unit/pred/mode_decide_tb.sv > $(@D).log 2>&1 || (tail -30 $(@D).log; false)

# Fails when the measured fetch latency is over 3 cycles
fetch-latency: $(PRED_DIR)/nbr/nbr_store_tb
	$(PRED_DIR)/nbr/nbr_store_tb > $(PRED_DIR)/fetch_latency.log 2>&1 || (cat $(PRED_DIR)/fetch_latency.log; false)
	@grep -E '^(FIGURE|PASS)' $(PRED_DIR)/fetch_latency.log

pred-verilator: $(PRED_DIR)/ip/intra_pred_tb $(PRED_DIR)/md16/mode_decide_tb $(PRED_DIR)/md8/mode_decide_tb $(PRED_DIR)/pred_vectors.hex
	$(PRED_DIR)/ip/intra_pred_tb +vectors=$(PRED_DIR)/pred_vectors.hex > $(PRED_DIR)/intra_pred.log 2>&1 \
	  || (tail -30 $(PRED_DIR)/intra_pred.log; false)
	@grep -E '^(PASS|intra_pred:)' $(PRED_DIR)/intra_pred.log
	for lanes in 16 8; do \
	  $(PRED_DIR)/md$$lanes/mode_decide_tb > $(PRED_DIR)/mode_decide_$$lanes.log 2>&1 \
	    || { tail -20 $(PRED_DIR)/mode_decide_$$lanes.log; exit 1; }; \
	  grep -E '^(FIGURE|PASS|mode_decide)' $(PRED_DIR)/mode_decide_$$lanes.log; \
	done

# The same benches under Icarus, four-state
pred-icarus: $(PRED_DIR)/pred_vectors.hex $(PRED_DIR)/models/sram.v
	mkdir -p $(PRED_DIR)/icarus
	$(PRED_IVERILOG) -o $(PRED_DIR)/icarus/nbr.vvp $(PRED_DIR)/models/sram.v rtl/sram_256x32.sv rtl/nbr_store.sv \
	  tb/unit/nbr_store_tb.sv > $(PRED_DIR)/icarus/build.log 2>&1 || (cat $(PRED_DIR)/icarus/build.log; false)
	$(PRED_IVERILOG) -o $(PRED_DIR)/icarus/ip.vvp $(PRED_RTL) tb/unit/pred/intra_pred_tb.sv >> $(PRED_DIR)/icarus/build.log 2>&1 \
	  || (cat $(PRED_DIR)/icarus/build.log; false)
	$(PRED_IVERILOG) -o $(PRED_DIR)/icarus/md.vvp rtl/venc_pkg.sv rtl/mode_decide.sv tb/unit/pred/mode_decide_tb.sv \
	  >> $(PRED_DIR)/icarus/build.log 2>&1 || (cat $(PRED_DIR)/icarus/build.log; false)
	vvp -n $(PRED_DIR)/icarus/nbr.vvp > $(PRED_DIR)/icarus/nbr.log 2>&1; grep -q '^PASS' $(PRED_DIR)/icarus/nbr.log \
	  || (tail -20 $(PRED_DIR)/icarus/nbr.log; false)
	vvp -n $(PRED_DIR)/icarus/ip.vvp +vectors=$(PRED_DIR)/pred_vectors.hex > $(PRED_DIR)/icarus/ip.log 2>&1; \
	  grep -q '^PASS' $(PRED_DIR)/icarus/ip.log || (tail -20 $(PRED_DIR)/icarus/ip.log; false)
	vvp -n $(PRED_DIR)/icarus/md.vvp > $(PRED_DIR)/icarus/md.log 2>&1; grep -q '^PASS' $(PRED_DIR)/icarus/md.log \
	  || (tail -20 $(PRED_DIR)/icarus/md.log; false)
	@echo "PASS pred units under Icarus"
