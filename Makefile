# vrs_slice: build, test and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
CONFIG := signoff/vrs_slice.toml

.PHONY: all ci test bench-check vectors vectors-check model-test lint model signoff

all: place

# checks that every landing runs
ci: test ci-place ci-early ci-floorplan check-place-test check-floorplan-test reports-test drc-map-test hold-causes-test congestion-map-test
	@echo "ci: all stages passed"

test: lint model-test vectors-check bench-check

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module vrs_slice $$($(PYTHON) -c "import json; d=json.load(open('design.json')); print(' '.join(d['files']))") \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v \
	  rtl/models/fakeram7_64x256.sv 2>&1 | tee build/lint.log | grep -E "%Error" && exit 1 || true

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py tb/vectors

# the committed vectors must be what the model gives now
vectors-check:
	rm -rf build/vectors-check && mkdir -p build/vectors-check
	$(PYTHON) model/gen_vectors.py build/vectors-check
	diff -r tb/vectors build/vectors-check

# six cores beside the flow's eight, since CI runs the two side by side
BENCH_JOBS ?= 6
bench-check:
	$(SIGNOFF) run $(CONFIG) -j $(BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# the whole sign-off: the flow to GDS, the sign-off command in every mode and
# corner, and the project's own checks; every part runs, and any failure fails
signoff: gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/vrs_slice || status=1; \
	$(MAKE) --no-print-directory -k scan-shift scan-shift-test reset-x reset-x-test ir ir-test targets targets-test || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(flow_results)/6_final.v CHECKS_WORK=build/checks/routed || status=1; \
	exit $$status

-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include checks/scan.mk
-include checks/ir.mk
-include checks/reports.mk
