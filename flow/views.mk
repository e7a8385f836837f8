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

.PHONY: views views-test views-start views-copy views-physical views-model-check views-model-check-test \
  $(addprefix views-liberty-,$(views_corners)) $(addprefix views-model-sdc-,$(views_corners)) \
  $(addprefix views-sdc-,$(views_modes)) $(addprefix views-read-,$(views_reads))

# Hand-off views of the final database, each read back in OpenROAD. Most
# steps are independent once the database is built, so make -j runs them
# side by side (a timing model's session peaked at 1.3 GB).
views: $(addprefix views-read-,$(views_reads))
	@grep -h "^views: func at" $(flow_logs)/views_liberty_TT.log $(flow_logs)/views_liberty_FF.log
	@cd $(views_dir) && ls -l | awk 'NR > 1 { printf "views: %-28s %12d bytes\n", $$9, $$5 }'
	@$(MAKE) --no-print-directory views-model-check
	@echo "views: every view was written and read back, and the SS model agrees with the block"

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
	@$(MAKE) --no-print-directory views-model-check-test
	@echo "views-test: every planted fault was reported"

# A model against the block's own timing from its pins, for ports of every
# interface and both clocks' insertion delays. Both sides leave out the
# sign-off BUFx4's delay but keep its transition. The tolerance covers the
# one effect that the model cannot carry: an output's load at the end of the
# block's own wire to its pin (up to 2.0 ps at 5 fF, run 32). The BUFx4
# moves every compared arc by 6.7 ps or more.
VIEWS_CHECK_CORNER ?= SS
VIEWS_CHECK_LIB ?= $(views_dir)/vrs_slice_func_$(subst S,s,$(subst T,t,$(subst F,f,$(VIEWS_CHECK_CORNER)))).lib
views_check_work = $(FLOW_WORK)/views-model-check/$(VIEWS_CHECK_CORNER)
views_check_tolerance = 3
views_check_ports = cmd_valid cmd_data[0] cmd_data[63] cmd_ready \
  stamp_valid stamp_data[0] stamp_data[47] stamp_ready \
  quad_valid quad_data[0] quad_data[63] quad_credit \
  ret_valid ret_tag[5] ret_data[0] ret_data[255] ret_credit \
  store_valid store_data[0] store_data[255] store_last store_ready \
  axi_arvalid axi_araddr[16] axi_araddr[31] axi_rready axi_arready axi_rvalid axi_rdata[0] axi_rdata[127]
views_model_check = python3 $(flow_project)/flow/views_model_check.py

views-model-check:
	@test -f $(VIEWS_CHECK_LIB) || { echo "views-model-check: no $(VIEWS_CHECK_LIB); make views first"; exit 1; }
	@rm -rf $(views_check_work) && mkdir -p $(views_check_work) $(views_work)
	$(call views_step,views_model_check_sdc,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_model_sdc.tcl \
	  RUN_LOG_NAME_STEM=views_model_check_sdc VIEWS_CORNER=$(VIEWS_CHECK_CORNER) VIEWS_WORK=$(views_check_work))
	$(call views_step,views_model_check,$(views_run) RUN_SCRIPT=$(flow_project)/flow/views_model_check.tcl \
	  RUN_LOG_NAME_STEM=views_model_check VIEWS_CORNER=$(VIEWS_CHECK_CORNER) VIEWS_CHECK_WORK=$(views_check_work) \
	  VIEWS_CHECK_PORTS='$(views_check_ports)')
	@$(views_model_check) $(VIEWS_CHECK_LIB) $(views_check_work)/block.txt $(views_check_tolerance) \
	  $(views_check_ports) > $(views_check_work)/check.txt; status=$$?; cat $(views_check_work)/check.txt; exit $$status

# the check must fail on a model with one arc 25 ps off, on one that lacks
# an arc, on one cut off halfway and on a block figure it cannot read
views_check_faults = $(views_check_work)/faults
views-model-check-test:
	@test -f $(views_check_work)/block.txt || \
	  { echo "views-model-check-test: no figures in $(views_check_work); make views-model-check first"; exit 1; }
	@rm -rf $(views_check_faults) && mkdir -p $(views_check_faults)
	python3 $(flow_project)/tests/cases/views_model_faults.py $(VIEWS_CHECK_LIB) $(views_check_work)/block.txt $(views_check_faults)
	@$(views_model_check) $(VIEWS_CHECK_LIB) $(views_check_work)/block.txt $(views_check_tolerance) $(views_check_ports) \
	  > $(views_check_faults)/good.check || \
	  { echo "views-model-check-test: the model without faults failed"; cat $(views_check_faults)/good.check; exit 1; }
	@for fault in shifted missing cut; do \
	  ! $(views_model_check) $(views_check_faults)/$$fault.lib $(views_check_work)/block.txt $(views_check_tolerance) \
	    $(views_check_ports) > $(views_check_faults)/$$fault.check 2>&1 || \
	  { echo "views-model-check-test: the check passed the $$fault model"; exit 1; }; \
	done
	@! $(views_model_check) $(VIEWS_CHECK_LIB) $(views_check_faults)/block.txt $(views_check_tolerance) \
	  $(views_check_ports) > $(views_check_faults)/figures.check 2>&1 || \
	  { echo "views-model-check-test: the check passed the unreadable block figure"; exit 1; }
	@grep -q "views: FAIL model check: ret_valid hold rise: .*difference +2[45]\.[0-9] ps" $(views_check_faults)/shifted.check || \
	  { echo "views-model-check-test: the shifted arc was not reported"; exit 1; }
	@grep -q "views: FAIL model check: store_ready: no setup_rising arc from core_clk in the model" \
	  $(views_check_faults)/missing.check || \
	  { echo "views-model-check-test: the missing arc was not reported"; exit 1; }
	@grep -q "views: FAIL model check: .* is not closed" $(views_check_faults)/cut.check || \
	  { echo "views-model-check-test: the cut model was not reported"; exit 1; }
	@grep -q "views: FAIL model check: .*block.txt:[0-9]*: block setup cmd_valid core_clk rise 12.3.4" \
	  $(views_check_faults)/figures.check || \
	  { echo "views-model-check-test: the unreadable figure was not reported"; exit 1; }
	@grep -h "views: FAIL" $(views_check_faults)/*.check | sed 's/^/views-model-check-test: /'
	@echo "views-model-check-test: every planted fault was reported"
