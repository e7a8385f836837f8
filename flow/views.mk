views_dir = $(FLOW_WORK)/views
views_work = $(FLOW_WORK)/views-work
views_corners = SS TT FF
views_modes = func shift capture
views_reads = library physical $(views_modes)
views_run = $(flow_make) NUM_CORES=4 run VIEWS_DIR=$(views_dir) VIEWS_WORK=$(views_work)
views_check = python3 $(flow_project)/flow/views_check.py

# A step's OpenROAD log is judged whether the session ended well or not, so
# that its errors are printed, and the step fails on either.
define views_step
	@start=$$(date +%s); rm -f $(flow_logs)/$(1).log; \
	$(2) > /dev/null; status=$$?; \
	$(views_check) $(flow_logs)/$(1).log && [ $$status -eq 0 ] && \
	echo "views: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(views_work)/times.txt
endef

.PHONY: views views-test views-start views-copy views-physical \
  $(addprefix views-liberty-,$(views_corners)) $(addprefix views-model-sdc-,$(views_corners)) \
  $(addprefix views-sdc-,$(views_modes)) $(addprefix views-read-,$(views_reads))

# Hand-off views of the final database, each read back in OpenROAD. Most
# steps are independent once the database is built, so make -j runs them
# side by side (a timing model's session peaked at 1.3 GB).
views: $(addprefix views-read-,$(views_reads))
	@grep -h "^views: func at" $(flow_logs)/views_liberty_TT.log $(flow_logs)/views_liberty_FF.log
	@cd $(views_dir) && ls -l | awk 'NR > 1 { printf "views: %-28s %12d bytes\n", $$9, $$5 }'
	@echo "views: every view was written and read back"

views-start: gds
	@rm -rf $(views_dir) $(views_work)
	@mkdir -p $(views_dir) $(views_work)

# the GDS that sign-off judges, and the parasitics of the one RC corner
# that the flow extracts
views-copy: views-start
	cp $(flow_results)/6_final.gds $(views_dir)/vrs_slice.gds
	cp $(flow_results)/6_final.spef $(views_dir)/vrs_slice.spef

views-physical: views-start
	$(call views_step,views_physical,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_physical.tcl RUN_LOG_NAME_STEM=views_physical)
	python3 $(flow_project)/flow/views_lef.py $(views_work)/abstract.lef $(views_work)/figures.txt $(views_dir)/vrs_slice.lef

# the models' constraints: func without the inputs' driving cell
$(addprefix views-model-sdc-,$(views_corners)): views-model-sdc-%: views-start
	$(call views_step,views_model_sdc_$*,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_model_sdc.tcl RUN_LOG_NAME_STEM=views_model_sdc_$* VIEWS_CORNER=$*)

# TT and FF measure the SS constraints view against their own clock arrival
views-liberty-TT views-liberty-FF: views-sdc-func
$(addprefix views-liberty-,$(views_corners)): views-liberty-%: views-model-sdc-%
	$(call views_step,views_liberty_$*,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_liberty_$* VIEWS_CORNER=$*)

$(addprefix views-sdc-,$(views_modes)): views-sdc-%: views-start
	$(call views_step,views_sdc_$*,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* VIEWS_MODE=$*)

# read-back
views-read-library: views-physical $(addprefix views-liberty-,$(views_corners))
	$(call views_step,views_read_library,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_read_library VIEWS_READ=library)

views-read-physical: views-physical
	$(call views_step,views_read_physical,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_read_physical VIEWS_READ=physical)

$(addprefix views-read-,$(views_modes)): views-read-%: views-physical views-copy views-sdc-%
	$(call views_step,views_read_$*,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_read_$* VIEWS_READ=$*)

# the read-back must fail on a LEF with a pin removed, a cut SPEF and a SPEF
# that lacks one loaded net
views_faults = $(FLOW_WORK)/views-faults
views-test:
	@test -f $(views_dir)/vrs_slice.lef -a -f $(views_dir)/vrs_slice.spef || \
	  { echo "views-test: no views in $(views_dir); make views first"; exit 1; }
	@rm -rf $(views_faults) && mkdir -p $(views_faults)
	python3 $(flow_project)/tests/cases/views_faults.py $(views_dir) $(views_faults)
	! $(views_run) RUN_SCRIPT=$(flow_project)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_faults_lef \
	  VIEWS_READ=library VIEWS_LEF=$(views_faults)/vrs_slice.lef > /dev/null
	! $(views_run) RUN_SCRIPT=$(flow_project)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_faults_cut \
	  VIEWS_READ=func VIEWS_SPEF=$(views_faults)/vrs_slice_cut.spef > /dev/null
	! $(views_run) RUN_SCRIPT=$(flow_project)/flow/views_read.tcl RUN_LOG_NAME_STEM=views_faults_net \
	  VIEWS_READ=func VIEWS_SPEF=$(views_faults)/vrs_slice_net.spef > /dev/null
	@for fault in lef cut net; do \
	  ! $(views_check) $(flow_logs)/views_faults_$$fault.log > $(views_faults)/$$fault.check || \
	  { echo "views-test: the check passed the $$fault fault"; exit 1; }; \
	done
	@grep -q "views: FAIL lef: pin store_last missing" $(views_faults)/lef.check || \
	  { echo "views-test: the missing LEF pin was not reported"; exit 1; }
	@grep -q "ERROR STA-1670.*vrs_slice_cut.spef.*syntax error" $(views_faults)/cut.check || \
	  { echo "views-test: the cut SPEF was not reported"; exit 1; }
	@grep -q "views: FAIL spef: 1 drivers of nets with loads unannotated" $(views_faults)/net.check || \
	  { echo "views-test: the missing SPEF net was not reported"; exit 1; }
	@echo "views-test: every planted fault was reported"
