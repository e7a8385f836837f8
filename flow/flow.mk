flow_project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(flow_project)/build/flow
FLOW_RTL ?= $(addprefix $(flow_project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(flow_project)/design.json))
flow_results = $(FLOW_WORK)/results/asap7/vrs_slice/base
flow_logs = $(FLOW_WORK)/logs/asap7/vrs_slice/base
flow_reports = $(FLOW_WORK)/reports/asap7/vrs_slice/base
flow_stamps = $(FLOW_WORK)/stamps

# the platform sets DONT_USE_CELLS itself, so only the command line can extend it;
# DFFHQx4 and DFFLQx4 have no scan twin
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# eight pinned cores, so that runs repeat exactly
flow_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp \
  $(MAKE) --no-print-directory -C $(flow_project) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(flow_project)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
  VERILOG_FILES='$(FLOW_RTL)' DONT_USE_CELLS='$(flow_dont_use)'

# Stages run again when the content of their inputs changes, never on dates,
# because a fresh checkout dates every file anew. A stage's hash covers the
# tools, its own files and config.mk sections, and the hash of the stage before.
flow_section = awk 'BEGIN { split("$(1)", wanted) } /^$$/ { blank = 1; next } blank && /^\# / { keep = 0; for (i in wanted) if ($$2 == wanted[i]) keep = 1 } { blank = 0 } keep' $(flow_project)/flow/config.mk

define flow_stage
	@mkdir -p $(flow_stamps)
	@hash=$$( { yosys -V; openroad -version; echo '$(flow_dont_use)'; \
	  $(call flow_section,$(3)); cat /dev/null $(2) $(if $(4),$(flow_stamps)/$(4).sha); } | sha256sum | cut -c1-64 ); \
	if [ -f $(flow_results)/$(6) ] && [ "$$(cat $(flow_stamps)/$(1).sha 2>/dev/null)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(flow_stamps)/$(1).sha; \
	  start=$$(date +%s); \
	  $(8) $(flow_make) $(7) $(5) && echo $$hash > $(flow_stamps)/$(1).sha && \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(flow_stamps)/times.txt; \
	fi
endef

.PHONY: synth synth-netlist floorplan global-place place cts route eco final gds scan-description tree-report ci-place ci-place-func ci-place-shift ci-place-capture ci-floorplan ci-early place-report pin-table check-floorplan-test check-place-test layout-picture drc-map drc-map-test

synth-netlist:
	$(call flow_stage,synth-netlist,$(FLOW_RTL),design libraries synthesis,,do-yosys-canonicalize do-yosys,1_2_yosys.v)

synth: synth-netlist
	$(call flow_stage,synth,$(wildcard $(flow_project)/constraints/*),design libraries,synth-netlist,do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(addprefix $(flow_project)/flow/,rc.tcl macros.tcl scan.tcl tapcell.tcl pdn.tcl),floorplan,synth,do-floorplan,2_floorplan.odb)

global-place: floorplan
	$(call flow_stage,global-place,$(flow_project)/flow/pins.tcl $(flow_project)/flow/connect.tcl $(flow_project)/flow/scan_chains.tcl $(flow_project)/flow/scan_common.tcl,placement,floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

place: global-place
	$(call flow_stage,place,,placement,global-place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)

cts: place
	$(call flow_stage,cts,$(addprefix $(flow_project)/flow/,cts_pre.tcl cts_post.tcl cts_balance.tcl hold_fix.tcl scan_order.tcl scan_common.tcl),clock,place,do-cts,4_cts.odb)

# Global route with the repairs before detailed routing, and the detailed
# router; fill and the ECO follow in the eco stage. The router is the
# longest step (36 to 53 minutes a pass over the block on twelve threads,
# run 23), so this stage alone runs on twelve pinned threads, and it fails
# after ROUTE_TIME_LIMIT seconds rather than run on.
ROUTE_TIME_LIMIT ?= 18000
route: cts
	$(call flow_stage,route,$(addprefix $(flow_project)/flow/,grt_pre.tcl grt_post.tcl hold_fix.tcl repair.tcl rc.tcl),routing,cts,do-5_1_grt do-5_2_route,5_2_route.odb,NUM_CORES=12,timeout $(ROUTE_TIME_LIMIT))

final: eco
	$(call flow_stage,final,$(flow_project)/flow/final_rc.tcl,finishing,eco,do-finish,6_final.odb)

# KLayout stamps the time of writing into the stream's library and every
# cell, and the flow's stream script keeps the default, so the dates are
# zeroed after it to make the GDS of one database the same on every build.
gds: final
	$(call flow_stage,gds,$(flow_project)/flow/gds_timestamps.py,finishing,final,do-gds,6_final.gds)
	@python3 $(flow_project)/flow/gds_timestamps.py $(flow_results)/6_final.gds

# the chains as the final database has them, for the top level and the shift
# simulation; written afresh on every call, in a second or two of tracing
# after the libraries are read
flow_scan_description = $(flow_results)/6_final_scan.txt
scan-description: final
	rm -f $(flow_scan_description)
	$(flow_make) run RUN_SCRIPT=$(flow_project)/flow/scan_description.tcl RUN_LOG_NAME_STEM=scan_description \
	  NUM_CORES=4 SCAN_DB=$(flow_results)/6_final.odb SCAN_OUT=$(flow_scan_description)
	@test -s $(flow_scan_description) && grep -qx end $(flow_scan_description) || \
	  { echo "scan-description: no complete description in $(flow_scan_description)"; exit 1; }

# CI checks the detailed-placed database. On the global-placement one no cell
# sits on a row, so the power-grid check finds every cell off the rails, cells
# lie inside the macro keep-outs, and signoff --early judges the taps of cells
# on a row alone.
ci_db = $(flow_results)/3_place.odb
ci_modes = func shift capture

# constraints that match nothing show as OpenSTA warnings in the check's own log
ci-place: $(addprefix ci-place-,$(ci_modes))

$(addprefix ci-place-,$(ci_modes)): ci-place-%: place
	$(flow_make) run RUN_SCRIPT=$(flow_project)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$* \
	  CHECK_DB=$(ci_db) CHECK_SDC=constraints/$*.sdc CHECK_MODE=$*
	@if grep -E "STA-[0-9]+\] .*'[^']*' not found" $(flow_logs)/check_place_$*.log; then \
	  echo "check_place: FAIL $*: constraints match nothing"; exit 1; \
	fi

ci-floorplan: place
	openroad -python -exit -no_splash $(flow_project)/flow/check_floorplan.py $(ci_db) $(flow_project)/flow/config.mk

ci-early: place
	cd $(flow_project) && signoff run signoff/vrs_slice.toml --early $(ci_db) --out $(FLOW_WORK)/signoff-early-ci

place-report: place
	$(flow_make) run RUN_SCRIPT=$(flow_project)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Pin table of a placed or routed database, which doc/pins.rst copies.
# PIN_SOURCE names the database by its run or commit and stage, and the table
# repeats it.
PIN_DB ?= $(flow_results)/3_place.odb
PIN_SOURCE ?=
pin-table:
	@mkdir -p $(flow_project)/build/doc
	openroad -python -exit -no_splash $(flow_project)/flow/pin_table.py $(PIN_DB) $(flow_project)/build/doc/pins.rst "$(PIN_SOURCE)"

# the README's picture: macros by function, standard cells by unit
LAYOUT_DEF ?= $(flow_results)/6_final.def
layout-picture:
	$(PYTHON_EXE) $(flow_project)/flow/layout_picture.py $(LAYOUT_DEF) $(flow_project)/build/layout_units.png

# where the detailed router's markers lie after one of its iterations
DRC_ITER ?= 0
DRC_REPORT ?= $(flow_reports)/5_route_drc.rpt-$(DRC_ITER).rpt
drc-map:
	@mkdir -p $(flow_project)/build/drc
	$(PYTHON) $(flow_project)/flow/drc_map.py $(DRC_REPORT) $(flow_results)/2_2_floorplan_macro.tcl \
	  $(flow_project)/build/drc/iter$(DRC_ITER)

# the map must refuse a report line that it cannot read
drc-map-test:
	@mkdir -p $(flow_project)/build/drc
	! $(PYTHON) $(flow_project)/flow/drc_map.py $(flow_project)/tests/cases/drc_unparsed.rpt \
	  $(flow_results)/2_2_floorplan_macro.tcl $(flow_project)/build/drc/unparsed > $(flow_project)/build/drc/unparsed.log 2>&1
	@grep -q "drc_map: FAIL: .*unparsed" $(flow_project)/build/drc/unparsed.log || \
	  { echo "drc-map-test: the unreadable line was not reported"; cat $(flow_project)/build/drc/unparsed.log; exit 1; }
	@echo "drc-map-test: the unreadable line was reported"

# the check must fail on a database and settings with known faults
flow_faults = $(FLOW_WORK)/faults
check-floorplan-test: place
	@mkdir -p $(flow_faults)
	FAULT_DB_IN=$(ci_db) FAULT_DB_OUT=$(flow_faults)/placed.odb \
	  openroad -exit -no_splash -no_init $(flow_project)/tests/cases/floorplan_faults.tcl > $(flow_faults)/faults.log 2>&1
	! openroad -python -exit -no_splash $(flow_project)/flow/check_floorplan.py $(flow_faults)/placed.odb \
	  $(flow_project)/tests/cases/config_faults.mk > $(flow_faults)/check.log 2>&1
	@for expected in 'FAIL  north bank orientations' 'FAIL  every flop is a scan flop' 'FAIL  pin sides per interface' \
	  'FAIL  bank channel [0-3] blocked' 'FAIL  macro keep-out' 'FAIL  macro pins on tracks' 'FAIL  sixteen chains' 'FAIL  signal layers M1 to M7' 'FAIL  pin layers M1 to M7' 'check_floorplan: .* failed'; do \
	  grep -q -- "$$expected" $(flow_faults)/check.log || { echo "check-floorplan-test: no '$$expected'"; cat $(flow_faults)/check.log; exit 1; }; \
	done
	@echo "check-floorplan-test: every planted fault was reported"

# the placement check must fail on constraints and a database with known faults
check-place-test: place
	@mkdir -p $(flow_faults)
	FAULT_DB_IN=$(ci_db) FAULT_DB_OUT=$(flow_faults)/place_faults.odb \
	  openroad -exit -no_splash -no_init $(flow_project)/tests/cases/place_faults.tcl > $(flow_faults)/place_faults.log 2>&1
	! $(flow_make) run RUN_SCRIPT=$(flow_project)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_faults \
	  CHECK_DB=$(flow_faults)/place_faults.odb CHECK_SDC=tests/cases/func_faults.sdc CHECK_MODE=func > /dev/null 2>&1
	@for expected in '(no_output_delay|unconstrained_endpoints): store_last' 'macro u_.* lies outside the core' 'macro u_.* is PLACED, not fixed' \
	  'supply pin .*/VDD is unconnected' 'check_place: func: [0-9]+ failures'; do \
	  grep -Eq -- "$$expected" $(flow_logs)/check_place_faults.log || { echo "check-place-test: no '$$expected'"; exit 1; }; \
	done
	@grep -E "STA-[0-9]+\] .*'[^']*' not found" $(flow_logs)/check_place_faults.log > /dev/null || { echo "check-place-test: the unmatched port was not reported"; exit 1; }
	@echo "check-place-test: every planted fault was reported"

# hold and setup by kind of endpoint on the tree as built, before hold repair
tree-report:
	$(flow_make) run RUN_SCRIPT=$(flow_project)/flow/report_tree.tcl RUN_LOG_NAME_STEM=report_tree \
	  REPORT_DB=$(flow_results)/4_1_cts_tree.odb

# ECO on the routed database: delay cells for the endpoints that miss hold
# after routing (flow/hold_fix.tcl), legalisation, incremental global and
# detailed routing of the changed nets, fill, and the database that the final
# stage reads (5_route.odb with 5_route.sdc).
eco: route
	$(call flow_stage,eco,$(addprefix $(flow_project)/flow/,eco.tcl eco_extract.tcl eco_timing.tcl eco_route.tcl hold_fix.tcl repair.tcl final_rc.tcl grt_pre.tcl) $(wildcard $(flow_project)/constraints/*),eco,route,run RUN_SCRIPT=$(flow_project)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco,5_route.odb,NUM_CORES=12 ECO_DB_IN=$(flow_results)/5_2_route.odb ECO_DB_OUT=$(flow_results)/5_route.odb)
	@cp $(flow_results)/5_1_grt.sdc $(flow_results)/5_route.sdc

# The causes of hold repair (flow/hold_causes.tcl and .py): every hold check
# of the flow's SDC at FF, one session a database, on the tree before the
# hold repair (at SS too, for the setup and the clock arrivals at SS), after
# it, at global route before and after its repair, and on the final database
# with its extracted parasitics. CAUSES_RESULTS names the build whose
# databases are read.
CAUSES_RESULTS ?= $(flow_results)
CAUSES_WORK ?= $(FLOW_WORK)/causes
causes_sessions = tree-ff:4_1_cts_tree:placement tree-ss:4_1_cts_tree:placement cts-ff:4_cts:placement \
  grtplain-ff:5_1_grt_plain:grt grt-ff:5_1_grt:grt final-ff:6_final:$(CAUSES_RESULTS)/6_final.spef
causes_files = $(foreach s,$(causes_sessions),$(CAUSES_WORK)/$(word 1,$(subst :, ,$(s))).txt)

.PHONY: hold-causes hold-causes-test util-map congestion-map congestion-map-test grt
$(causes_files): $(CAUSES_WORK)/%.txt:
	@mkdir -p $(CAUSES_WORK)
	$(eval cause := $(filter $*:%,$(causes_sessions)))
	$(flow_make) run RUN_SCRIPT=$(flow_project)/flow/hold_causes.tcl RUN_LOG_NAME_STEM=causes_$* NUM_CORES=1 \
	  CAUSE_CORNER=$(lastword $(subst -, ,$*)) CAUSE_DB=$(CAUSES_RESULTS)/$(word 2,$(subst :, ,$(cause))).odb \
	  CAUSE_PARASITICS=$(word 3,$(subst :, ,$(cause))) CAUSE_NEAR=1e6 CAUSE_SDC=constraints/flow.sdc \
	  CAUSE_OUT=$@.part > $(CAUSES_WORK)/$*.log 2>&1
	@mv $@.part $@

hold-causes: $(causes_files)
	cd $(CAUSES_WORK) && { \
	  $(PYTHON) $(flow_project)/flow/hold_causes.py counts tree-ff.txt cts-ff.txt grtplain-ff.txt grt-ff.txt final-ff.txt && \
	  $(PYTHON) $(flow_project)/flow/hold_causes.py classes tree-ff.txt tree-ss.txt && \
	  $(PYTHON) $(flow_project)/flow/hold_causes.py margin cts-ff.txt grtplain-ff.txt && \
	  $(PYTHON) $(flow_project)/flow/hold_causes.py margin grt-ff.txt final-ff.txt; } > hold_causes.txt
	@echo "hold-causes: $(CAUSES_WORK)/hold_causes.txt"

# the figures must refuse a file cut short or a line that they cannot read
hold-causes-test:
	@mkdir -p $(CAUSES_WORK)
	! $(PYTHON) $(flow_project)/flow/hold_causes.py counts $(flow_project)/tests/cases/hold_causes_unparsed.txt \
	  > $(CAUSES_WORK)/unparsed.log 2>&1
	@grep -q "hold_causes: .*unparsed line" $(CAUSES_WORK)/unparsed.log || \
	  { echo "hold-causes-test: the unreadable line was not refused"; cat $(CAUSES_WORK)/unparsed.log; exit 1; }
	@echo "hold-causes-test: the unreadable line was refused"

# local cell utilization in 20 um squares (flow/util_map.py), on the global
# route's database unless UTIL_DB names another
UTIL_DB ?= $(flow_results)/5_1_grt.odb
util-map:
	@mkdir -p $(flow_project)/build/util
	openroad -python -exit -no_splash $(flow_project)/flow/util_map.py $(UTIL_DB) $(flow_project)/build/util/$(notdir $(basename $(UTIL_DB)))

# routing demand of a global route over the tracks in 10 um squares
# (flow/congestion_map.tcl routes the database again and writes its
# segments; flow/congestion_map.py maps them), on the global route's
# database unless CONGESTION_DB names another
CONGESTION_DB ?= $(flow_results)/5_1_grt.odb
congestion_out = $(flow_project)/build/congestion/$(notdir $(basename $(CONGESTION_DB)))
congestion-map:
	@mkdir -p $(flow_project)/build/congestion
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_OUT=$(congestion_out) NUM_CORES=4 \
	  openroad -exit -no_splash $(flow_project)/flow/congestion_map.tcl > $(congestion_out).log 2>&1
	openroad -python -exit -no_splash $(flow_project)/flow/congestion_map.py $(CONGESTION_DB) \
	  $(congestion_out)_segments.txt $(congestion_out)

# the map must refuse a segment line that it cannot read
congestion-map-test: place
	@mkdir -p $(flow_project)/build/congestion
	! openroad -python -exit -no_splash $(flow_project)/flow/congestion_map.py $(ci_db) \
	  $(flow_project)/tests/cases/congestion_unparsed.txt $(flow_project)/build/congestion/unparsed > $(flow_project)/build/congestion/unparsed.log 2>&1
	@grep -q "congestion_map: FAIL .*unparsed line" $(flow_project)/build/congestion/unparsed.log || \
	  { echo "congestion-map-test: the unreadable line was not refused"; cat $(flow_project)/build/congestion/unparsed.log; exit 1; }
	@echo "congestion-map-test: the unreadable line was refused"

# The global route with its repairs alone, to judge a floorplan before any
# detailed route. It sets no stamp, so the route stage runs it again.
grt: cts
	$(flow_make) NUM_CORES=12 do-5_1_grt
