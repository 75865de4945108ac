# Top-level testbench (Verilator) and the four-state reset check (Icarus)

BENCH_DIR := build/bench
BENCH_THREADS ?= 2
BENCH_RTL ?= rtl/venc_pkg.sv $(filter-out rtl/venc_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_PERIOD_NS := 13.333
BENCH_RUNS := workload stalls reset_core reset_transport reset_both field qp_low qp_high back_to_back width framing config_reset \
	reset_long_mid reset_long_idle reset_long_full reset_long_core slices

BENCH_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: bench bench-run four-state

# Kit models, copied at run time. The SRAM's memory is declared ahead of its first use, which Icarus needs.
$(BENCH_DIR)/models/sram.v: $(BENCH_KIT_SRAM)
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
	  -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# The clock gate cell and its latch primitive, cut out of the kit's library files by their include guards
$(BENCH_DIR)/models/sdlclkp.v: $(BENCH_KIT_CELLS)/sky130_fd_sc_hd.v $(BENCH_KIT_CELLS)/primitives.v
	mkdir -p $(@D)
	awk '/^`ifndef SKY130_FD_SC_HD__UDP_DLATCH_P_V/,/^`endif  \/\/ SKY130_FD_SC_HD__UDP_DLATCH_P_V/' $(BENCH_KIT_CELLS)/primitives.v > $@
	awk '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_1_V/,/^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_1_V/' $(BENCH_KIT_CELLS)/sky130_fd_sc_hd.v >> $@
	grep -q 'module sky130_fd_sc_hd__sdlclkp_1' $@

BENCH_MODELS := $(BENCH_DIR)/models/sram.v $(BENCH_DIR)/models/sdlclkp.v

$(BENCH_DIR)/obj/venc_tb: tb/venc_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module venc_tb --timescale 1ns/1ps \
	  --Mdir $(BENCH_DIR)/obj -o venc_tb --build-jobs $(BENCH_THREADS) \
	  $(BENCH_RTL) $(BENCH_MODELS) tb/venc_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; false)

# Every run, from the project root as the sign-off tool runs them
bench: $(BENCH_DIR)/obj/venc_tb
	@mkdir -p $(BENCH_DIR)/runs
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/venc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/runs/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/runs/$$run.log | tail -1); \
	  first=$$(grep -m1 -E '^ERROR|%Error' $(BENCH_DIR)/runs/$$run.log); \
	  printf '%-16s %s  %s\n' $$run "$${verdict:-no verdict}" "$$first"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

bench-run: $(BENCH_DIR)/obj/venc_tb
	$(BENCH_DIR)/obj/venc_tb +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS)

four-state: $(BENCH_MODELS)
	tb/four_state/run.sh $(BENCH_DIR)/four_state $(BENCH_MODELS) -- $(BENCH_RTL)
