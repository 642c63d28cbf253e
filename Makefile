# Caloocan-RX build: cases, checks, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build/caloocan_rx
CONFIG := signoff/caloocan_rx.toml

.PHONY: all ci ci-function ci-model cases signoff clean

all: ci

# test vectors from the reference model
cases:
	$(PYTHON) model/make_cases.py

ci-model:
	$(PYTHON) model/make_cases.py --check

# bench and design description on RTL
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/ci/function

ci: ci-model ci-function

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/ci build/caloocan_rx

# physical flow
include flow/Makefile.flow
