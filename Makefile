SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF_JOBS ?= 4
CONFIG       := signoff/crimper_bpp.toml

include flow/flow.mk
include views.mk

.PHONY: test ci generated model-test rom cases bench bench-lanes4 xcheck signoff-ci mutants early signoff clean

# QUICK CHECKS
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_liberty_order.py

rom:
	$(PYTHON) model/sincos.py

cases:
	$(PYTHON) tests/gen_cases.py

# Generated files must match their generators.
generated:
	$(PYTHON) tests/gen_cases.py --check
	mkdir -p build/generated
	$(PYTHON) model/sincos.py --out build/generated/bpp_sincos_rom.sv
	cmp build/generated/bpp_sincos_rom.sv rtl/bpp_sincos_rom.sv

bench:
	tests/run_bench.sh

bench-lanes4:
	tests/run_bench.sh --lanes 4 +test=workload +test=fullscale

xcheck:
	scripts/xcheck.sh

# SIGN-OFF GROUPS RUN ON EVERY LANDING
signoff-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/signoff/ci

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

early: ci-place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# The test command that CI runs.
test ci: generated model-test bench-lanes4 xcheck signoff-ci mutants early

# FULL SIGN-OFF
# Every part runs, and the target fails at the end if any of them failed.
# Each part's run time and the peak memory of its largest process go to
# build/signoff_times.txt.
TIMED = /usr/bin/time -a -o build/signoff_times.txt -f "%C: %e s, peak %M kB"

# Detailed routing and the ECO stage's reroute peak at about 30 GB (run record
# drt-memory), so the target stops at once, rather than an hour later in the
# router, when less memory than this is available.
SIGNOFF_MIN_FREE_GB ?= 32

signoff:
	@failed=""; mkdir -p build; rm -f build/signoff_times.txt; \
	test -x /usr/bin/time || { echo "FAIL make signoff: /usr/bin/time not found"; exit 1; }; \
	free_kb=$$(awk '/^MemAvailable:/ { print $$2 }' /proc/meminfo); \
	[[ "$$free_kb" =~ ^[0-9]+$$ ]] || { echo "FAIL make signoff: no MemAvailable in /proc/meminfo"; exit 1; }; \
	if [ $$free_kb -lt $$(( $(SIGNOFF_MIN_FREE_GB) * 1048576 )) ]; then \
	  echo "FAIL make signoff: $$(( free_kb / 1048576 )) GB of memory available, detailed routing needs $(SIGNOFF_MIN_FREE_GB) (SIGNOFF_MIN_FREE_GB)"; \
	  exit 1; \
	fi; \
	echo "make signoff: $$(( free_kb / 1048576 )) GB of memory available"; \
	$(MAKE) flow-clean && $(TIMED) $(MAKE) final && $(TIMED) $(MAKE) eco-fix || failed="$$failed final"; \
	$(TIMED) $(MAKE) views || failed="$$failed views"; \
	$(TIMED) signoff run $(CONFIG) -j 8 --out build/signoff/full || failed="$$failed signoff"; \
	$(TIMED) $(MAKE) own-checks || failed="$$failed own-checks"; \
	cat build/signoff_times.txt; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff"

clean: flow-clean
	rm -rf build/bench build/signoff build/views build/own_checks
