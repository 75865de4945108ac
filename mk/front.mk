# Front-end unit benches: stage L with its buffers, and the bitstream output

FRONT_BUILD := build/front
FRONT_THREADS ?= 2
FRONT_BENCHES := tb_src_in tb_bs_out

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

FRONT_RTL := rtl/venc_pkg.sv rtl/sram_256x32.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
	rtl/src_in.sv rtl/src_in_skid.sv rtl/src_in_derive.sv rtl/src_in_record.sv \
	rtl/src_buf.sv rtl/mb_ctrl.sv rtl/level_buf.sv rtl/bs_out.sv

# The SRAM model prints every access unless VERBOSE is 0. Its memory array is
# also declared ahead of its first use, which Icarus needs.
$(FRONT_BUILD)/sram_model.v: $(SRAM_MODEL)
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
		-e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
		-e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' $< > $@

$(FRONT_BUILD)/%/sim: tb/unit/front/%.sv $(FRONT_RTL) $(FRONT_BUILD)/sram_model.v
	verilator --binary --timing -j $(FRONT_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -DUNIT_DELAY=#0 --assert \
		--Mdir $(FRONT_BUILD)/$* -o sim --top-module $* \
		$(FRONT_RTL) $(FRONT_BUILD)/sram_model.v $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $<

# A log is kept only for a passing run, so a failing bench runs again next time
.PRECIOUS: $(FRONT_BUILD)/%/sim
$(FRONT_BUILD)/%.log: $(FRONT_BUILD)/%/sim
	$< > $@.run 2>&1 || true
	grep -q '^PASS' $@.run || (tail -20 $@.run; exit 1)
	mv $@.run $@

.PHONY: front-units
front-units: $(addprefix $(FRONT_BUILD)/,$(addsuffix .log,$(FRONT_BENCHES)))
	@grep -h -e '^PASS' -e '^FAIL' $^
