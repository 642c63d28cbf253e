# Caloocan-RX build: cases, checks, flow and sign-off

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
BUILD ?= build/caloocan_rx
CONFIG := signoff/caloocan_rx.toml

.PHONY: all ci ci-function ci-model ci-early cases signoff clean

all: ci

# test vectors from the reference model
cases:
	$(PYTHON) model/make_cases.py

ci-model:
	$(PYTHON) model/make_cases.py --check

# bench, coverage and mutants on RTL
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# constraints of both modes on the placed, stitched database
ci-early: $(BUILD)/place_detail.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/place_detail.odb

ci: ci-model ci-function ci-flow ci-early

signoff: flow-final
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/ci build/caloocan_rx

# physical flow
include flow/Makefile.flow

# routed database and GDS for sign-off
.PHONY: flow-final
flow-final: $(BUILD)/final.gds $(BUILD)/final.odb
