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

signoff:
	@failed=""; mkdir -p build; rm -f build/signoff_times.txt; \
	test -x /usr/bin/time || { echo "FAIL make signoff: /usr/bin/time not found"; exit 1; }; \
	$(MAKE) flow-clean && $(TIMED) $(MAKE) final && $(TIMED) $(MAKE) eco-fix || failed="$$failed final"; \
	$(TIMED) $(MAKE) views || failed="$$failed views"; \
	$(TIMED) signoff run $(CONFIG) -j 8 --out build/signoff/full || failed="$$failed signoff"; \
	$(TIMED) $(MAKE) own-checks || failed="$$failed own-checks"; \
	cat build/signoff_times.txt; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff"

clean: flow-clean
	rm -rf build/bench build/signoff build/views build/own_checks
