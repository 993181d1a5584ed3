SHELL := /bin/bash
LEVEL ?= ostuni_dmc
CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci ci-released ci-derivative bench bench-misses mutants coverage early

all: place

include flow/flow.mk
include model/model.mk
include checks/checks.mk
include flow/backend.mk

# FUNCTION

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Listed misses: runs that fail on the present RTL and stay out of the sign-off bench until fixed.
# LEVEL=ostuni_dmc_b8 runs them on the eight-bank derivative.
BENCH_MISSES := act_behind_reads miss_stream miss_stream_gap act_burst_read
bench-misses:
	DMC_LEVEL=$(LEVEL) DMC_TB_BUILD=build/tb_misses$(LEVEL:ostuni_dmc%=%) tb/run.sh $(BENCH_MISSES)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

# CONSTRAINTS ON THE PLACED DATABASE

early: $(CHECK_PLACED)
	signoff run $(CONFIG) --early $< --out build/signoff/$(LEVEL).early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION

# The two levels run side by side, each with half the sign-off jobs. The derivative stops at
# global placement, which its early run and floorplan checks take.
CI_JOBS := $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))
CI_B8 := LEVEL=ostuni_dmc_b8 CHECK_PLACED=build/ostuni_dmc_b8/flow/pnr/3_1_global_place.odb SIGNOFF_JOBS=$(CI_JOBS)

ci:
	mkdir -p build/ci
	$(MAKE) --no-print-directory ci-released SIGNOFF_JOBS=$(CI_JOBS) > build/ci/ostuni_dmc.log 2>&1 & released=$$!; \
	$(MAKE) --no-print-directory ci-derivative $(CI_B8) > build/ci/ostuni_dmc_b8.log 2>&1 & derivative=$$!; \
	wait $$released; status_released=$$?; wait $$derivative; status_derivative=$$?; \
	for level in ostuni_dmc ostuni_dmc_b8; do echo "== $$level"; cat build/ci/$$level.log; done; \
	echo "ci: ostuni_dmc exit $$status_released, ostuni_dmc_b8 exit $$status_derivative"; \
	[ $$status_released -eq 0 ] && [ $$status_derivative -eq 0 ]

ci-released:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_JOBS)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) flow-check
	$(MAKE) flow-check-fault
	$(MAKE) port-modes port-modes-fault
	$(MAKE) check-xprop check-xprop-fault

ci-derivative:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_b8 -j $(SIGNOFF_JOBS)
	$(MAKE) global-place
	$(MAKE) early
	$(MAKE) flow-check
	$(MAKE) flow-check-fault
	$(MAKE) route-classes-fault

# FEED POINTS OF THE POWER GRID

signoff/$(LEVEL).bumps.toml: $(FLOW_PNR)/2_floorplan.odb flow/scripts/bumps.tcl
	INPUT_DB=$< OUTPUT_TOML=$@ openroad -exit -no_init flow/scripts/bumps.tcl
