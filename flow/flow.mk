FLOW_HOME   ?= /opt/orfs/flow
FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_WORK   := $(abspath $(FLOW_SOURCE)/../build/flow)
FLOW_CORES  ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/crimper_bpp/base

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# extend it. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = mkdir -p $(FLOW_WORK) && $(MAKE) --no-print-directory -C $(FLOW_WORK) \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt canonical route final eco eco-fix eco-fix-gds eco-check ci-place flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	QT_QPA_PLATFORM=offscreen CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
		IMAGE_FILE=$(FLOW_WORK)/reports/asap7/crimper_bpp/base/3_place.png \
		openroad -no_init -exit $(FLOW_SOURCE)/image.tcl

cts:
	$(ORFS) cts

# Global routing alone, to judge timing and congestion before detailed routing.
grt:
	$(ORFS) 5_1_grt

# Global routing, then its database in canonical form: written as DEF with
# its guides and read into a new database in a session of its own
# (canonical_db.tcl, steps write and read), so that two runs of one commit
# give the detailed router equal bytes. The database as global routing wrote
# it is kept as 5_1_grt_raw.odb. A database that is canonical already is left
# alone (the write step then leaves no state.tcl).
CANONICAL_ODB  = $(FLOW_RESULTS)/5_1_grt_canonical.odb
CANONICAL_WORK = $(FLOW_WORK)/objects/asap7/crimper_bpp/base/canonical

canonical:
	$(ORFS) 5_1_grt
	export CANONICAL_IN=$(FLOW_RESULTS)/5_1_grt.odb CANONICAL_OUT=$(CANONICAL_ODB) \
	  CANONICAL_WORK=$(CANONICAL_WORK); \
	export CANONICAL_STEP=write; $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/canonical_db.tcl \
	  RUN_LOG_NAME_STEM=5_1_canonical_write && \
	if [ -f $(CANONICAL_WORK)/state.tcl ]; then \
	  export CANONICAL_STEP=read; $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/canonical_db.tcl \
	    RUN_LOG_NAME_STEM=5_1_canonical_read && \
	  mv $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_raw.odb && \
	  mv $(CANONICAL_ODB) $(FLOW_RESULTS)/5_1_grt.odb; \
	fi

route: canonical
	$(ORFS) route

final: canonical
	$(ORFS) finish

# Changes to the final database that need no new routing.
eco:
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_eco

# Scan port buffers and the scan enable split, rerouted from 6_final into
# 7_eco.* beside the final results. The GDS merge is the flow's own, on the
# new DEF.
ECO_GDS_CELLS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A reroute that stops with DRT-1231 (a pin without access point) is run
# again from 6_final with the nets of those pins routed again too, at most
# twice. The V1 corner search runs again on the final GDS and must find none.
ECO_LOG    = $(FLOW_WORK)/logs/asap7/crimper_bpp/base/7_eco.log
ECO_SPOTS  = $(FLOW_WORK)/reports/asap7/crimper_bpp/base/7_eco_v1_spots.txt
ECO_PYTHON = $${PYTHON_EXE:-python3}

eco-fix:
	mkdir -p $(dir $(ECO_SPOTS))
	$(ECO_PYTHON) $(FLOW_SOURCE)/v1_corners.py $(FLOW_RESULTS)/6_final.gds $(ECO_SPOTS)
	export ECO_V1_SPOTS=$(ECO_SPOTS) ECO_EXTRA_PINS=""; attempt=1; \
	until $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/eco_fix.tcl RUN_LOG_NAME_STEM=7_eco; do \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_LOG)); \
	  if [ -z "$$found" ] || [ $$attempt -ge 3 ]; then exit 1; fi; \
	  echo "ECO attempt $$attempt stopped on pins without access: $$found"; \
	  export ECO_EXTRA_PINS="$$ECO_EXTRA_PINS $$found"; attempt=$$((attempt + 1)); \
	done
	$(MAKE) --no-print-directory eco-fix-gds
	$(ECO_PYTHON) $(FLOW_SOURCE)/v1_corners.py $(FLOW_RESULTS)/7_eco.gds \
		$(FLOW_WORK)/reports/asap7/crimper_bpp/base/7_eco_v1_left.txt --expect-none
	$(MAKE) --no-print-directory eco-check

# The ECO database, extracted afresh, in both sign-off modes at SS and FF
# (flow/eco_check.tcl): the stage fails if any setup or hold endpoint misses.
ECO_CHECK_DIR = $(FLOW_WORK)/reports/asap7/crimper_bpp/base/7_eco_check
ECO_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(abspath $(FLOW_SOURCE)/..) \
	TIMING_ODB=$(FLOW_RESULTS)/7_eco.odb TIMING_SPEF=$(ECO_CHECK_DIR)/crimper_bpp_ss.spef

eco-check:
	rm -rf $(ECO_CHECK_DIR) && mkdir -p $(ECO_CHECK_DIR)
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(ECO_CHECK_DIR) VIEWS_ODB=$(FLOW_RESULTS)/7_eco.odb \
		openroad -no_init -no_splash -threads 1 -exit $(FLOW_SOURCE)/views/extract.tcl \
		> $(ECO_CHECK_DIR)/extract.log 2>&1 || { tail -5 $(ECO_CHECK_DIR)/extract.log; exit 1; }
	pids=""; for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(ECO_CHECK_DIR)/$${mode}_$$corner; \
	  $(ECO_CHECK_ENV) TIMING_SDC=$(abspath $(FLOW_SOURCE)/../constraints)/$$mode.sdc TIMING_CORNER=$$corner \
	    ECO_CHECK_DIR=$(ECO_CHECK_DIR)/$${mode}_$$corner \
	    openroad -no_init -no_splash -threads 2 -exit $(FLOW_SOURCE)/eco_check.tcl \
	    > $(ECO_CHECK_DIR)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $(ECO_CHECK_DIR)/*_*.log; do \
	  grep -q '^ECO_CHECK ' $$log || { echo "FAIL eco-check: no result in $$log"; tail -3 $$log; failed=1; }; \
	done; \
	grep -h '^ECO_CHECK ' $(ECO_CHECK_DIR)/*_*.log | tee $(ECO_CHECK_DIR)/summary.txt; \
	if grep -q ' missing [1-9]' $(ECO_CHECK_DIR)/summary.txt || [ $$failed -ne 0 ]; then \
	  echo "FAIL eco-check"; exit 1; fi; \
	echo "PASS eco-check"

eco-fix-gds:
	KLAYOUT_CMD=$${KLAYOUT_CMD:-klayout} GDS_ALLOW_EMPTY="fakeram.*" $(FLOW_HOME)/scripts/klayout.sh -zz \
		-rd design_name=crimper_bpp \
		-rd in_def=$(FLOW_RESULTS)/7_eco.def \
		-rd in_files="$(ECO_GDS_CELLS)" \
		-rd seal_file="" \
		-rd out_file=$(FLOW_RESULTS)/7_eco.gds \
		-rd tech_file=$(FLOW_WORK)/objects/asap7/crimper_bpp/base/klayout.lyt \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_WORK)/logs/asap7/crimper_bpp/base/7_eco_merge.log

# CI stops after global placement: the scan chains are stitched there.
ci-place:
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_placed \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/../scripts/check_floorplan.py \
		RUN_LOG_NAME_STEM=3_3_check_floorplan CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
