SHELL := /bin/bash
LEVEL ?= ostuni_dmc
CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench bench-misses mutants coverage early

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
BENCH_MISSES := act_behind_reads dirty_victim_reclaim bank_reopen_burst miss_stream miss_stream_gap
bench-misses:
	DMC_LEVEL=$(LEVEL) DMC_TB_BUILD=build/tb_misses$(LEVEL:ostuni_dmc%=%) tb/run.sh $(BENCH_MISSES)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_JOBS)

# CONSTRAINTS ON THE PLACED DATABASE

early: $(FLOW_PNR)/3_place.odb
	signoff run $(CONFIG) --early $< --out build/signoff/early -j $(SIGNOFF_JOBS)

# CONTINUOUS INTEGRATION

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_JOBS)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) flow-check
	$(MAKE) flow-check-fault
	$(MAKE) check-xprop check-xprop-fault

# FEED POINTS OF THE POWER GRID

signoff/$(LEVEL).bumps.toml: $(FLOW_PNR)/2_floorplan.odb flow/scripts/bumps.tcl
	INPUT_DB=$< OUTPUT_TOML=$@ openroad -exit -no_init flow/scripts/bumps.tcl
