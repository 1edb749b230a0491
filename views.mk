# HAND-OFF VIEWS
VIEWS_ODB     ?= $(FLOW_RESULTS)/7_eco.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/7_eco.gds
VIEWS_SDC     ?= constraints/func.sdc
# A SPEF given here is copied and read in place of extraction.
VIEWS_SPEF    ?=
VIEWS_CORNERS ?= ss ff tt
VIEWS_DIR     ?= build/views
VIEWS_JOBS    ?= 3
PYTHON_EXE    ?= python3

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/crimper_bpp,.gds .lef .v .sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_CHECKS = files lef gds netlist $(VIEWS_CORNERS)

VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(VIEWS_JOBS)
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB)

# $(call views_session,LOG,COMMAND,OUTPUTS): runs one tool session, keeps its
# log and run time, and removes its outputs when it fails.
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
	  echo "views: $(1) $$(( $$(date +%s) - start )) s"; \
	else \
	  status=$$?; rm -f $(3); \
	  grep -h -m 3 -E "ERROR|Error" $(VIEWS_DIR)/logs/$(1).log; \
	  echo "FAIL views: $(1) exit $$status, see $(VIEWS_DIR)/logs/$(1).log"; \
	  exit 1; \
	fi
endef

# $(call views_check,LOG,COMMAND): runs one check session and prints its
# verdicts. A session that ends without a verdict fails.
define views_check
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); log=$(VIEWS_DIR)/logs/$(1).log; \
	$(2) > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) " $$log; \
	if grep -q "^FAIL " $$log; then status=1; fi; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL " $$log; then \
	  grep -h -m 3 -E "ERROR|Error" $$log; echo "FAIL $(1): exit $$status, see $$log"; \
	elif [ $$status -eq 0 ] && ! grep -q "^PASS " $$log; then \
	  echo "FAIL $(1): no verdict, see $$log"; status=1; \
	fi; \
	echo "views: $(1) $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: views views-files views-check $(addprefix views-check-,$(VIEWS_CHECKS))

# Every view is written again from the database, then checked.
views:
	rm -rf $(VIEWS_DIR)
	@start=$$(date +%s); \
	$(VIEWS_MAKE) views-files; written=$$?; \
	$(VIEWS_MAKE) views-check; checked=$$?; \
	echo "views: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$written -ne 0 ] || [ $$checked -ne 0 ]; then echo "FAIL views"; exit 1; fi; \
	echo "PASS views"

views-files: $(VIEWS_FILES)

views-check: $(addprefix views-check-,$(VIEWS_CHECKS))

# LAYOUT, ABSTRACT AND NETLIST
$(VIEWS_DIR)/crimper_bpp.gds:
	@test -f $(VIEWS_GDS) || { echo "FAIL views: no GDS $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/crimper_bpp.lef $(VIEWS_DIR)/crimper_bpp.v &:
	$(call views_session,abstract,$(VIEWS_ENV) openroad -no_init -no_splash -threads 1 -exit flow/views/abstract.tcl,\
	  $(VIEWS_DIR)/crimper_bpp.lef $(VIEWS_DIR)/crimper_bpp.v)

# CONSTRAINTS
$(VIEWS_DIR)/crimper_bpp.sdc: $(VIEWS_SDC)
	@mkdir -p $(@D)
	cp $< $@

# TIMING MODEL AND PARASITICS, ONE SESSION A CORNER
$(VIEWS_DIR)/crimper_bpp_%.lib $(VIEWS_DIR)/crimper_bpp_%.spef:
	$(call views_session,model_$*,$(VIEWS_ENV) VIEWS_CORNER=$* \
	  VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) \
	  openroad -no_init -no_splash -threads 1 -exit flow/views/model.tcl,$(VIEWS_DIR)/crimper_bpp_$*.lib $(VIEWS_DIR)/crimper_bpp_$*.spef)

# CHECKS
views-check-files:
	@missing=0; \
	for view in $(VIEWS_FILES); do \
	  if [ ! -s $$view ]; then echo "FAIL $$view: missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ] && echo "PASS views present: $(notdir $(VIEWS_FILES))"

views-check-lef:
	$(call views_check,check_lef,$(VIEWS_ENV) openroad -no_init -no_splash -threads 1 -exit flow/views/check_lef.tcl)

views-check-gds:
	$(call views_check,check_gds,$(PYTHON_EXE) flow/views/check_gds.py \
	  $(VIEWS_DIR)/crimper_bpp.gds $(VIEWS_GDS) $(VIEWS_DIR)/crimper_bpp.lef)

views-check-netlist $(addprefix views-check-,$(VIEWS_CORNERS)): views-check-%:
	$(call views_check,check_$*,$(VIEWS_ENV) VIEWS_CHECK=$* sta -no_splash -exit flow/views/check_views.tcl)

# OWN CHECKS
# The project's checks that signoff does not make, run one after another on the
# final database. Each keeps its log under OWN_DIR.
OWN_ODB       ?= $(FLOW_RESULTS)/7_eco.odb
# The flow's 6_final.spef is written before its last database step, so the
# checks read the parasitics that make views extracted from the final database.
OWN_SPEF      ?= $(VIEWS_DIR)/crimper_bpp_ss.spef
OWN_BENCH_LOG ?= build/signoff/full/bench/run.test=workload.log
OWN_DIR       ?= build/own_checks
OWN_THREADS   ?= 3
OWN_CHECKS     = clock_report vt_mix critical_slack cycle_bound scan_shift xcheck floorplan

# $(call own_check,NAME,COMMAND): runs one check, keeps its output and records
# PASS or FAIL by its exit status.
define own_check
	@mkdir -p $(OWN_DIR)
	@echo "== $(1)"
	@start=$$(date +%s); log=$(OWN_DIR)/$(1).log; \
	( $(2) ) 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict="FAIL exit $$status"; fi; \
	echo "$$verdict $(1) $$seconds s" | tee $(OWN_DIR)/$(1).result; \
	exit $$status
endef

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECKS))

own-checks:
	rm -rf $(OWN_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j1 $(addprefix own-check-,$(OWN_CHECKS)); \
	failed=0; \
	echo "== own checks"; \
	for check in $(OWN_CHECKS); do \
	  if [ -f $(OWN_DIR)/$$check.result ]; then cat $(OWN_DIR)/$$check.result; \
	  else echo "FAIL $$check did not run"; fi; \
	  grep -q "^PASS" $(OWN_DIR)/$$check.result 2> /dev/null || failed=1; \
	done; \
	exit $$failed

own-check-clock_report:
	$(call own_check,clock_report,scripts/corner_sessions.py clock_report --odb $(OWN_ODB) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
	  --threads $(OWN_THREADS) --log-dir $(OWN_DIR)/clock_report)

own-check-vt_mix:
	$(call own_check,vt_mix,scripts/vt_mix.py $(OWN_ODB))

own-check-critical_slack:
	$(call own_check,critical_slack,scripts/corner_sessions.py critical_slack --corners SS TT FF --odb $(OWN_ODB) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
	  --threads $(OWN_THREADS) --log-dir $(OWN_DIR)/critical_slack)

# The workload run of the bench that signoff ran on the RTL.
own-check-cycle_bound:
	$(call own_check,cycle_bound,scripts/report_cycle_bound.py $(OWN_BENCH_LOG))

own-check-scan_shift:
	$(call own_check,scan_shift,scripts/scan_shift.sh --work $(OWN_DIR)/scan_shift $(OWN_ODB))

own-check-xcheck:
	$(call own_check,xcheck,scripts/xcheck.sh --work $(OWN_DIR)/xcheck)

# Through the flow's makefile, which gives the script the flow's settings.
own-check-floorplan:
	$(call own_check,floorplan,$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.py) \
	  RUN_LOG_NAME_STEM=check_floorplan LOG_DIR=$(abspath $(OWN_DIR)/floorplan) CHECK_ODB=$(abspath $(OWN_ODB)) \
	  NUM_CORES=$(OWN_THREADS))
