# hand-off reports of the final database: scan chains and hold by class
REPORTS_WORK ?= $(FLOW_WORK)/reports-handoff
HOLD_NEAR ?= 5
HOLD_PATHS ?= 3

# The final database with its SPEF by default. Another database can be
# reported with HOLD_SOURCE= (no flow stage then runs), and with HOLD_SPEF=
# empty its parasitics are the placement estimate.
HOLD_SOURCE ?= final
HOLD_DB ?= $(flow_results)/6_final.odb
HOLD_SPEF ?= $(flow_results)/6_final.spef
hold_modes = func shift capture
hold_corners = ss tt ff
hold_runs = $(foreach mode,$(hold_modes),$(foreach corner,$(hold_corners),hold-$(mode)-$(corner)))

.PHONY: reports reports-hold reports-test $(hold_runs)

reports: reports-hold reports-hold-sdc-test reports-ir scan-description
	cp $(flow_scan_description) $(REPORTS_WORK)/
	@echo "reports: hold, IR and scan chains in $(REPORTS_WORK)"

# one OpenROAD session for each mode and corner, one thread each, so that
# make -j3 runs three at a time
$(hold_runs): hold-%: $(HOLD_SOURCE)
	@mkdir -p $(REPORTS_WORK)/hold
	rm -f $(REPORTS_WORK)/hold/hold_$(subst -,_,$*).txt
	$(flow_make) run RUN_SCRIPT=$(flow_project)/checks/hold.tcl RUN_LOG_NAME_STEM=hold_$(subst -,_,$*) NUM_CORES=1 \
	  HOLD_MODE=$(word 1,$(subst -, ,$*)) HOLD_CORNER=$(word 2,$(subst -, ,$*)) \
	  HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_NEAR=$(HOLD_NEAR) HOLD_PATHS=$(HOLD_PATHS) HOLD_OUT=$(REPORTS_WORK)/hold/hold_$(subst -,_,$*).txt \
	  > /dev/null

reports-hold: $(hold_runs)
	cd $(flow_project) && $(PYTHON) checks/hold_report.py $(REPORTS_WORK)/hold $(REPORTS_WORK)/hold.txt --near $(HOLD_NEAR)

# The report reads each mode's SDC as written. On the final database, the
# release 1.0 shift SDC (tests/cases/shift_1_0.sdc, scan_en held on the
# port) must leave scan and SRAM inputs untimed without a reason, and the
# report must fail on it.
hold_sdc_test = $(REPORTS_WORK)/hold-sdc-test
.PHONY: reports-hold-sdc-test
reports-hold-sdc-test: reports-hold
	rm -rf $(hold_sdc_test) && mkdir -p $(hold_sdc_test)/runs
	cp $(REPORTS_WORK)/hold/*.txt $(hold_sdc_test)/runs/
	rm $(hold_sdc_test)/runs/hold_shift_ss.txt
	$(flow_make) run RUN_SCRIPT=$(flow_project)/checks/hold.tcl RUN_LOG_NAME_STEM=hold_sdc_test NUM_CORES=1 \
	  HOLD_MODE=shift HOLD_CORNER=ss HOLD_SDC=tests/cases/shift_1_0.sdc HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) \
	  HOLD_NEAR=$(HOLD_NEAR) HOLD_PATHS=$(HOLD_PATHS) HOLD_OUT=$(hold_sdc_test)/runs/hold_shift_ss.txt > /dev/null
	! $(PYTHON) $(flow_project)/checks/hold_report.py $(hold_sdc_test)/runs $(hold_sdc_test)/hold.txt \
	  > $(hold_sdc_test)/report.log 2>&1
	@for expected in 'shift SS scan inputs \(SI\): ' 'shift SS SRAM inputs: ' \
	  'hold_report: FAIL: 9 runs, .* [1-9][0-9]* endpoints without a hold check or a reason'; do \
	  grep -Eq -- "$$expected" $(hold_sdc_test)/report.log || \
	    { echo "reports-hold-sdc-test: no '$$expected'"; tail -3 $(hold_sdc_test)/report.log; exit 1; }; \
	done
	@grep -E "^hold: shift SS" $(hold_sdc_test)/report.log || true
	@echo "reports-hold-sdc-test: the release 1.0 shift SDC left scan and SRAM inputs untimed, and the report failed on it"

# The report must accept the run set of tests/cases/hold_runs (run 26's
# clock tree database, each mode's SDC as written), and refuse it without
# capture at TT and with the shift run of the release 1.0 shift SDC
# (tests/cases/hold_untimed_shift_ss.txt), which leaves registers behind the
# clock gates untimed without a reason.
hold_test = $(REPORTS_WORK)/test
reports-test:
	rm -rf $(hold_test) && mkdir -p $(hold_test)/missing_corner $(hold_test)/untimed
	cd $(flow_project) && $(PYTHON) checks/hold_report.py tests/cases/hold_runs $(hold_test)/runs.txt > $(hold_test)/runs.log 2>&1 || \
	  { echo "reports-test: the good run set was refused"; tail -3 $(hold_test)/runs.log; exit 1; }
	cp $(flow_project)/tests/cases/hold_runs/*.txt $(hold_test)/missing_corner/
	rm $(hold_test)/missing_corner/hold_capture_tt.txt
	! $(PYTHON) $(flow_project)/checks/hold_report.py $(hold_test)/missing_corner $(hold_test)/missing_corner.txt \
	  > $(hold_test)/missing_corner.log 2>&1
	@grep -q "hold_report: FAIL: no hold report for capture at TT" $(hold_test)/missing_corner.log || \
	  { echo "reports-test: the missing corner was not reported"; cat $(hold_test)/missing_corner.log; exit 1; }
	cp $(flow_project)/tests/cases/hold_runs/*.txt $(hold_test)/untimed/
	cp $(flow_project)/tests/cases/hold_untimed_shift_ss.txt $(hold_test)/untimed/hold_shift_ss.txt
	! $(PYTHON) $(flow_project)/checks/hold_report.py $(hold_test)/untimed $(hold_test)/untimed.txt \
	  > $(hold_test)/untimed.log 2>&1
	@for expected in 'shift SS scan inputs \(SI\): [0-9]+ more' 'shift SS SRAM inputs: u_back\.' \
	  'hold_report: FAIL: 9 runs, .* [1-9][0-9]* endpoints without a hold check or a reason'; do \
	  grep -Eq -- "$$expected" $(hold_test)/untimed.log || \
	    { echo "reports-test: no '$$expected'"; tail -3 $(hold_test)/untimed.log; exit 1; }; \
	done
	@echo "reports-test: the good run set passed; the set without capture at TT and the untimed shift run were refused"
