checks_project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

# paths count from the project root; the chains are always the description
# that scan-description has just written from the final database
CHECKS_WORK ?= build/checks
SCAN_NETLIST ?= $(flow_results)/6_final.v
scan_chains = $(flow_scan_description)
SCAN_CUT_CHAIN ?= 6
SCAN_FLIP_CHAIN ?= 12
RESET_X_NETLIST ?=

.PHONY: scan-shift scan-shift-test reset-x reset-x-test

scan-shift: scan-description
	cd $(checks_project) && $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(scan_chains) \
	  --work $(CHECKS_WORK)/scan-shift

# the shift must fail on a cut chain and on a chain whose described parity is
# wrong, and only there, and on damaged descriptions
scan_test = $(CHECKS_WORK)/scan-shift-test
scan-shift-test: scan-description
	cd $(checks_project) && rm -rf $(scan_test) && mkdir -p $(scan_test) && \
	  $(PYTHON) tests/cases/scan_chain_cut.py $(SCAN_NETLIST) $(scan_chains) $(SCAN_CUT_CHAIN) $(SCAN_FLIP_CHAIN) $(scan_test)
	cd $(checks_project) && ! $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(scan_test)/missing_chain.txt \
	  --work $(scan_test)/missing > $(scan_test)/missing.log 2>&1
	cd $(checks_project) && grep -q "scan_shift: FAIL: .*no description of chains 9$$" $(scan_test)/missing.log || \
	  { echo "scan-shift-test: the missing chain 9 was not reported"; cat $(scan_test)/missing.log; exit 1; }
	cd $(checks_project) && ! $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(scan_test)/unparsable.txt \
	  --work $(scan_test)/unparsable > $(scan_test)/unparsable.log 2>&1
	cd $(checks_project) && grep -q "scan_shift: FAIL: .*unparsable line: 'chain 3 " $(scan_test)/unparsable.log || \
	  { echo "scan-shift-test: the unparsable line was not reported"; cat $(scan_test)/unparsable.log; exit 1; }
	cd $(checks_project) && if $(PYTHON) checks/scan_shift.py --netlist $(scan_test)/cut.v --chains $(scan_test)/flipped.txt \
	  --work $(scan_test)/cut > $(scan_test)/cut.log 2>&1; then \
	  cat $(scan_test)/cut.log; echo "scan-shift-test: the shift passed with chain $(SCAN_CUT_CHAIN) cut"; exit 1; fi; \
	  cat $(scan_test)/cut.log
	@cd $(checks_project) && failed=$$(grep -E "^chain +[0-9]+ .*FAIL$$" $(scan_test)/cut.log | awk '{print $$2}' | sort -n | tr '\n' ' '); \
	  passed=$$(grep -cE "^chain +[0-9]+ .*PASS$$" $(scan_test)/cut.log); \
	  expected=$$(printf '%s\n' $(SCAN_CUT_CHAIN) $(SCAN_FLIP_CHAIN) | sort -n | tr '\n' ' '); \
	  if [ "$$failed" != "$$expected" ] || [ "$$passed" != 14 ]; then \
	    echo "scan-shift-test: expected chains $$expected alone to fail, got failures '$$failed' and $$passed passes"; exit 1; \
	  fi
	cd $(checks_project) && ! $(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(scan_chains) \
	  --work $(scan_test)/late --scan-en-late 1 > $(scan_test)/late.log 2>&1
	cd $(checks_project) && grep -q "scan_shift: FAIL, scan_en changed 1.000 ns before a group clock edge" $(scan_test)/late.log || \
	  { echo "scan-shift-test: scan_en set 1 ns before the first edge was not reported"; tail -5 $(scan_test)/late.log; exit 1; }
	@echo "scan-shift-test: the cut chain $(SCAN_CUT_CHAIN), the wrong parity of chain $(SCAN_FLIP_CHAIN), both damaged descriptions and scan_en set 1 ns before the first edge were rejected"

reset-x:
	cd $(checks_project) && $(PYTHON) checks/reset_x.py --work $(CHECKS_WORK)/reset-x \
	  $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST))

# the check must fail on RTL where store_valid has lost its reset
reset_test = $(CHECKS_WORK)/reset-x-test
reset-x-test:
	cd $(checks_project) && rm -rf $(reset_test) && mkdir -p $(reset_test)/design && cp -r rtl $(reset_test)/design/ && \
	  patch -d $(reset_test)/design -p1 --quiet < tests/cases/reset_x_store_valid.patch
	cd $(checks_project) && if $(PYTHON) checks/reset_x.py --rtl-root $(reset_test)/design --work $(reset_test)/run \
	  > $(reset_test)/run.log 2>&1; then cat $(reset_test)/run.log; echo "reset-x-test: the check passed"; exit 1; fi; \
	  cat $(reset_test)/run.log
	@cd $(checks_project) && grep -qE "^store_valid +core: .*FAIL$$" $(reset_test)/run.log || \
	  { echo "reset-x-test: store_valid was not reported"; exit 1; }
	@echo "reset-x-test: the store_valid register without reset was reported"
