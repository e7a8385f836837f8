# database and work folder
CHECKS_DB ?= build/flow/results/asap7/vrs_slice/base/6_final.odb
CHECKS_WORK ?= build/checks
SIGNOFF_OUT ?= build/signoff/vrs_slice
REPORTS_WORK ?= $(FLOW_WORK)/reports-handoff
PYTHON ?= python3

# a routed database is read with the SPEF beside it, or extracted afresh
ir_spef = $(wildcard $(basename $(CHECKS_DB)).spef)
ir_bench_dir = $(CHECKS_WORK)/ir-bench
ir_bench = $(ir_bench_dir)/Vir_trace
ir_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ir_cells = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: ir ir-test reports-ir targets targets-test

# the bench under a top that dumps the peak window, with SRAM models that
# write as the macros do
$(ir_bench): design.json $(ir_rtl) $(wildcard tb/*.sv tb/*.svh) rtl/models/fakeram7_64x256.sv \
  checks/ir_sram_models.sv checks/ir_trace.sv
	@mkdir -p $(ir_bench_dir)
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 --timescale 1ns/1ps \
	  -Itb --top-module ir_trace --Mdir $(ir_bench_dir) $(ir_rtl) rtl/models/fakeram7_64x256.sv \
	  checks/ir_sram_models.sv $(ir_cells) tb/vrs_slice_tb.sv checks/ir_trace.sv > $(ir_bench_dir)/build.log 2>&1 || \
	  { tail -20 $(ir_bench_dir)/build.log; exit 1; }

ir: $(ir_bench)
	$(PYTHON) checks/ir.py $(CHECKS_DB) $(CHECKS_WORK)/ir --bench $(ir_bench) $(if $(ir_spef),--spef $(ir_spef))

# the hand-off report: every mode, the drop maps and sign-off's own figure
reports-ir: $(ir_bench)
	$(PYTHON) checks/ir.py $(CHECKS_DB) $(REPORTS_WORK)/ir --bench $(ir_bench) $(if $(ir_spef),--spef $(ir_spef)) \
	  --signoff $(SIGNOFF_OUT)

# The IR check must fail with one bump of each net, with a bump whose pad
# covers no strap of its net, and on a copy of the database with one cell's
# supply pin taken off its net.
ir-test: $(ir_bench)
	@mkdir -p $(CHECKS_WORK)/ir-faults
	! $(PYTHON) checks/ir.py $(CHECKS_DB) $(CHECKS_WORK)/ir-one-bump --modes func --bench $(ir_bench) \
	  $(if $(ir_spef),--spef $(ir_spef)) --bumps tests/cases/ir_one_bump.txt > $(CHECKS_WORK)/ir-faults/one-bump.log 2>&1
	@for expected in 'FAIL  func VDD' 'FAIL  func VSS'; do \
	  grep -q -- "$$expected" $(CHECKS_WORK)/ir-faults/one-bump.log || \
	    { echo "ir-test: no '$$expected'"; cat $(CHECKS_WORK)/ir-faults/one-bump.log; exit 1; }; \
	done
	! $(PYTHON) checks/ir.py $(CHECKS_DB) $(CHECKS_WORK)/ir-off-strap --modes shift \
	  $(if $(ir_spef),--spef $(ir_spef)) --bumps tests/cases/ir_bump_off_strap.txt > $(CHECKS_WORK)/ir-faults/off-strap.log 2>&1
	@grep -q -- 'lies on no M9 strap of VDD' $(CHECKS_WORK)/ir-faults/off-strap.log || \
	  { echo "ir-test: the bump off its strap was not reported"; cat $(CHECKS_WORK)/ir-faults/off-strap.log; exit 1; }
	FAULT_DB_IN=$(CHECKS_DB) FAULT_DB_OUT=$(CHECKS_WORK)/ir-faults/unpowered.odb \
	  openroad -exit -no_splash tests/cases/ir_unpowered.tcl > $(CHECKS_WORK)/ir-faults/unpowered-db.log 2>&1
	! $(PYTHON) checks/ir.py $(CHECKS_WORK)/ir-faults/unpowered.odb $(CHECKS_WORK)/ir-unpowered --modes shift \
	  $(if $(ir_spef),--spef $(ir_spef)) > $(CHECKS_WORK)/ir-faults/unpowered.log 2>&1
	@cell=$$(sed -n 's/^ir_unpowered: the VDD pin of \(.*\) is on no net$$/\1/p' $(CHECKS_WORK)/ir-faults/unpowered-db.log); \
	  test -n "$$cell" && grep -q -F -- "FAIL  supply: supply pins on no supply net (1): $$cell/" \
	    $(CHECKS_WORK)/ir-faults/unpowered.log || \
	  { echo "ir-test: the unpowered cell was not named"; cat $(CHECKS_WORK)/ir-faults/unpowered-db.log \
	    $(CHECKS_WORK)/ir-faults/unpowered.log; exit 1; }
	@echo "ir-test: both bad bump plans and the unpowered cell were reported"

targets:
	@mkdir -p $(CHECKS_WORK)
	@openroad -python -exit -no_splash checks/targets.py $(CHECKS_DB) > $(CHECKS_WORK)/targets.txt 2>&1; \
	  status=$$?; cat $(CHECKS_WORK)/targets.txt; exit $$status

# the targets check must fail on copies of the database with too much SLVT,
# cells up to 56.5% of the core, release 1.1's outline and a die one site
# wider than 3:2; each fault is expected to fail only its own check
targets_faults = slvt:SLVT.share over:routed.utilization outline_1_1:routed.utilization not_3_2:3:2.die
targets-test:
	@mkdir -p $(CHECKS_WORK)/targets-faults
	@for fault in $(targets_faults); do \
	  kind=$${fault%%:*}; expected=$${fault#*:}; \
	  FAULT_KIND=$$kind FAULT_DB_IN=$(CHECKS_DB) FAULT_DB_OUT=$(CHECKS_WORK)/targets-faults/$$kind.odb \
	    openroad -exit -no_splash -no_init tests/cases/targets_faults.tcl > $(CHECKS_WORK)/targets-faults/$$kind.log 2>&1 || \
	    { echo "targets-test: the $$kind fault was not made"; cat $(CHECKS_WORK)/targets-faults/$$kind.log; exit 1; }; \
	  if openroad -python -exit -no_splash checks/targets.py $(CHECKS_WORK)/targets-faults/$$kind.odb \
	    > $(CHECKS_WORK)/targets-faults/$$kind.check 2>&1; then \
	    echo "targets-test: the $$kind fault passed"; cat $(CHECKS_WORK)/targets-faults/$$kind.check; exit 1; fi; \
	  grep -E "^FAIL  $$expected" $(CHECKS_WORK)/targets-faults/$$kind.check > /dev/null || \
	    { echo "targets-test: no FAIL of $$expected for the $$kind fault"; cat $(CHECKS_WORK)/targets-faults/$$kind.check; exit 1; }; \
	  echo "targets-test: $$kind: $$(grep -E "^FAIL  $$expected" $(CHECKS_WORK)/targets-faults/$$kind.check)"; \
	done
	@echo "targets-test: every planted fault was reported"
