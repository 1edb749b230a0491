# HAND-OFF VIEWS
VIEWS_ODB     ?= $(FLOW_RESULTS)/7_eco.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/7_eco.gds
# A SPEF given here is copied and read in place of extraction.
VIEWS_SPEF    ?=
VIEWS_MODES   ?= func shift
VIEWS_CORNERS ?= ss tt ff
VIEWS_DIR     ?= build/views
VIEWS_JOBS    ?= 3
PYTHON_EXE    ?= python3

# The views that are committed, and where.
VIEWS_COMMIT_DIR ?= views
VIEWS_COMMITTED = crimper_bpp.lef $(foreach mode,$(VIEWS_MODES),crimper_bpp_$(mode).sdc \
	$(foreach corner,$(VIEWS_CORNERS),crimper_bpp_$(mode)_$(corner).lib))

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED) crimper_bpp.gds crimper_bpp.v \
	$(foreach corner,$(VIEWS_CORNERS),crimper_bpp_$(corner).spef))
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))
VIEWS_CHECKS = files lef gds netlist $(addprefix sdc_,$(VIEWS_MODES)) $(VIEWS_MODELS)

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
	  grep -h -m 3 -E "ERROR|Error|^FAIL" $(VIEWS_DIR)/logs/$(1).log; \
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

.PHONY: views views-files views-check views-commit $(addprefix views-check-,$(VIEWS_CHECKS))

# Every view is written again from the database, then checked.
views:
	rm -rf $(VIEWS_DIR)
	@start=$$(date +%s); \
	$(VIEWS_MAKE) views-files; written=$$?; \
	$(VIEWS_MAKE) views-check; checked=$$?; \
	echo "views: $$(( $$(date +%s) - start )) s in all"; \
	if [ $$written -ne 0 ] || [ $$checked -ne 0 ]; then echo "FAIL views"; exit 1; fi; \
	echo "PASS views from $(notdir $(VIEWS_ODB))" | tee $(VIEWS_DIR)/logs/verdict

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

# PARASITICS
# The kit has one RC deck, so the TT and FF files are copies of the SS one.
ifeq ($(VIEWS_SPEF),)
$(VIEWS_DIR)/crimper_bpp_ss.spef:
	$(call views_session,extract,$(VIEWS_ENV) openroad -no_init -no_splash -threads 1 -exit flow/views/extract.tcl,$@)
else
$(VIEWS_DIR)/crimper_bpp_ss.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@
endif

$(addprefix $(VIEWS_DIR)/crimper_bpp_,$(addsuffix .spef,$(filter-out ss,$(VIEWS_CORNERS)))): $(VIEWS_DIR)/crimper_bpp_ss.spef
	cp $< $@

# TIMING MODELS, ONE SESSION A MODE AND CORNER
# Each session also measures the mean clock arrivals for the hand-off constraints.
$(VIEWS_DIR)/crimper_bpp_%.lib $(VIEWS_DIR)/crimper_bpp_%.arrival: $(VIEWS_DIR)/crimper_bpp_ss.spef
	$(call views_session,model_$*,$(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_init -no_splash -threads 1 -exit flow/views/model.tcl,$(VIEWS_DIR)/crimper_bpp_$*.lib $(VIEWS_DIR)/crimper_bpp_$*.arrival)

# HAND-OFF CONSTRAINTS
.SECONDEXPANSION:
$(VIEWS_DIR)/crimper_bpp_%.sdc: constraints/%.sdc flow/views/handoff_sdc.py \
    $$(foreach corner,$$(VIEWS_CORNERS),$$(VIEWS_DIR)/crimper_bpp_$$*_$$(corner).arrival)
	$(call views_session,sdc_$*,$(PYTHON_EXE) flow/views/handoff_sdc.py --mode $* --views $(VIEWS_DIR) --out $@,$@)

# CHECKS
views-check-files:
	@missing=0; \
	for view in $(VIEWS_FILES); do \
	  if [ ! -s $$view ]; then echo "FAIL $$view: missing or empty"; missing=1; fi; \
	done; \
	for corner in $(filter-out ss,$(VIEWS_CORNERS)); do \
	  cmp -s $(VIEWS_DIR)/crimper_bpp_ss.spef $(VIEWS_DIR)/crimper_bpp_$$corner.spef || \
	    { echo "FAIL $(VIEWS_DIR)/crimper_bpp_$$corner.spef: differs from the SS parasitics"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "PASS views present: $(notdir $(VIEWS_FILES)); one set of parasitics for every corner"

views-check-lef:
	$(call views_check,check_lef,$(VIEWS_ENV) openroad -no_init -no_splash -threads 1 -exit flow/views/check_lef.tcl)

views-check-gds:
	$(call views_check,check_gds,$(PYTHON_EXE) flow/views/check_gds.py \
	  $(VIEWS_DIR)/crimper_bpp.gds $(VIEWS_GDS) $(VIEWS_DIR)/crimper_bpp.lef)

views-check-netlist $(addprefix views-check-,$(VIEWS_MODELS)): views-check-%:
	$(call views_check,check_$*,$(VIEWS_ENV) VIEWS_CHECK=$* VIEWS_MODES="$(VIEWS_MODES)" \
	  sta -no_splash -exit flow/views/check_views.tcl)

$(addprefix views-check-sdc_,$(VIEWS_MODES)): views-check-sdc_%:
	$(call views_check,check_sdc_$*,$(VIEWS_ENV) VIEWS_CHECK=sdc_$* \
	  openroad -no_init -no_splash -threads 1 -exit flow/views/check_views.tcl)

# COMMITTED VIEWS
# Copies the views of a passing make views into $(VIEWS_COMMIT_DIR), and writes
# the integration notes' tables from them.
views-commit:
	@grep -q "^PASS views" $(VIEWS_DIR)/logs/verdict 2> /dev/null || \
	  { echo "FAIL views-commit: $(VIEWS_DIR) has not passed make views"; exit 1; }
	@test -n "$(VIEWS_RUN)" || { echo "FAIL views-commit: name the run of the database, VIEWS_RUN=..."; exit 1; }
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/
	$(PYTHON_EXE) flow/views/integration_tables.py --views $(VIEWS_COMMIT_DIR) --run $(VIEWS_RUN) --modes $(VIEWS_MODES) \
	  --scan-chains $(dir $(VIEWS_ODB))scan_chains.txt --out doc/generated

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
