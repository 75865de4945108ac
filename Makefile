# Guadix-VENC engine: model, benches, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# Parallel checks of the whole sign-off run. The command's own process held 26 to 28 GB at six and
# eight parallel checks on the routed layout, and the kernel stopped it twice on a 47 GB machine (run
# R16); at two it held 19.4 GB beside its tools through its first 100 minutes, the DRC deck among
# them (R16, run 3).
SIGNOFF_RUN_CORES ?= 2

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help units ci ci-bench ci-early signoff signoff-checks signoff-run

help:
	@echo "make model          reference model checked against an independent decoder"
	@echo "make cases          regenerate the testbench cases in tests/cases"
	@echo "make bench          top-level testbench runs on the RTL (Verilator)"
	@echo "make four-state     reset check with four-state simulation (Icarus)"
	@echo "make units          unit benches, including the fetch and loop latencies"
	@echo "make place          synthesis, floorplan and placement (ORFS)"
	@echo "make ci             the checks that CI runs"
	@echo "make handoff        hand-off views of the final layout (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make handoff-check  the hand-off views read back as the chip integrator would"
	@echo "make signoff        every level from a clean checkout, then the sign-off command"

# Unit benches
units: front-units pred-units fetch-latency loop-units loop-latency eseq-units cavlc-units

# CI: the sign-off command on the sources, then the flow through global placement
ci-bench:
	$(SIGNOFF) run signoff/venc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

ci-early: ci-place
	$(SIGNOFF) run signoff/venc.toml --early $(FLOW_RESULTS)/3_legal.odb --out build/signoff/early -j $(SIGNOFF_CORES)

ci: check-withdrawn ci-bench four-state ci-early

# Full sign-off: the flow to GDS from this checkout, then the sign-off command and the project's own
# checks on the final layout. The command starts as soon as the final layout exists, and the project's
# steps run beside it, since they take about 25 minutes and the command several hours on this design
# (R17); the command's lines go to build/signoff-run.log and are printed when it ends. Every step runs
# even when an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS := handoff handoff-check check-withdrawn four-state fetch-latency loop-latency final-checks scan-final clock-report

signoff: finish
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@mkdir -p build; status=0; run_status=0; \
	$(MAKE) --no-print-directory signoff-run > build/signoff-run.log 2>&1 & run=$$!; \
	echo "== signoff-run started, its lines in build/signoff-run.log"; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== $$step FAILED"; status=1; }; \
	done; \
	wait $$run || run_status=$$?; \
	echo "== signoff-run"; cat build/signoff-run.log; \
	if [ $$run_status -ne 0 ]; then echo "== signoff-run FAILED"; status=1; fi; \
	exit $$status

# SIGNOFF_RECORD=1 has the command write its main figures to runs/signoff.csv (--record), for a
# layout whose figures moved; the file is then committed.
SIGNOFF_RECORD ?= 0

signoff-run:
	$(SIGNOFF) run signoff/venc.toml -j $(SIGNOFF_RUN_CORES) $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
