# Haro-HMU build and checks

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/haro_hmu.toml

.PHONY: all ci lock model units bench bench-lanes signoff-ci early check-placed selftest

all: ci

include flow/flow.mk
include scripts/checks.mk

# Checks run on every landing
ci: lock model units bench-lanes signoff-ci

lock:
	signoff lock

model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check tests/cases

units:
	tests/unit/run_units.sh
	tests/unit/run_infra.sh

bench:
	scripts/run_bench.sh

# Compile the testbench at the other lane counts
LANES_NOW := $(shell sed -nE 's/^ *localparam int LANES = ([0-9]+);.*/\1/p' rtl/hmu_pkg.sv)

bench-lanes: $(addprefix bench-lanes-,$(filter-out $(LANES_NOW),3 4 5))

bench-lanes-%:
	scripts/run_bench.sh $*

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j 8

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early


check-placed: place
	openroad -exit -no_init scripts/check_placed.tcl
