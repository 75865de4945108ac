# Top-level testbench (Verilator) and the four-state reset check (Icarus)

BENCH_DIR := build/bench
BENCH_THREADS ?= 2
BENCH_RTL ?= rtl/venc_pkg.sv $(filter-out rtl/venc_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# The runs and the clock period come from design.json, which the sign-off command reads
BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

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

# Every run of design.json, from the project root as the sign-off tool runs them, each named after its plusargs
bench: $(BENCH_DIR)/obj/venc_tb
	@mkdir -p $(BENCH_DIR)/runs
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt
	@status=0; while IFS= read -r plusargs; do \
	  run=$$(printf '%s' "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(BENCH_DIR)/obj/venc_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/runs/$$run.log 2>&1 < /dev/null; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/runs/$$run.log | tail -1); \
	  first=$$(grep -m1 -E '^ERROR|%Error' $(BENCH_DIR)/runs/$$run.log); \
	  printf '%-20s %s  %s\n' "$$run" "$${verdict:-no verdict}" "$$first"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done < $(BENCH_DIR)/runs.txt; exit $$status

bench-run: $(BENCH_DIR)/obj/venc_tb
	$(BENCH_DIR)/obj/venc_tb +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS)

four-state: $(BENCH_MODELS)
	tb/four_state/run.sh $(BENCH_DIR)/four_state $(BENCH_MODELS) -- $(BENCH_RTL)
