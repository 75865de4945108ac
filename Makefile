# Guadix-VENC engine: model, benches, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help units ci ci-bench ci-early signoff

help:
	@echo "make model          reference model checked against an independent decoder"
	@echo "make cases          regenerate the testbench cases in tests/cases"
	@echo "make bench          top-level testbench runs on the RTL (Verilator)"
	@echo "make four-state     reset check with four-state simulation (Icarus)"
	@echo "make units          unit benches, including the fetch and loop latencies"
	@echo "make place          synthesis, floorplan and placement (ORFS)"
	@echo "make ci             the checks that CI runs"
	@echo "make signoff        every level from a clean checkout, then the sign-off command"

# Unit benches
units: front-units pred-units fetch-latency loop-units loop-latency eseq-units cavlc-units

# CI: the sign-off command on the sources, then the flow through global placement
ci-bench:
	$(SIGNOFF) run signoff/venc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

ci-early: ci-place
	$(SIGNOFF) run signoff/venc.toml --early $(FLOW_RESULTS)/3_legal.odb --out build/signoff/early -j $(SIGNOFF_CORES)

ci: check-withdrawn ci-bench four-state ci-early

# Full sign-off
signoff:
	$(SIGNOFF) run signoff/venc.toml -j $(SIGNOFF_CORES)
