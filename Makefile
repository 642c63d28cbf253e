# Caloocan-RX build: cases, checks, flow and sign-off

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a
# release run whose figures are then committed.
SIGNOFF_FLAGS ?=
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

ci: ci-model ci-function four-state four-state-fault bank-gates bank-gates-fault ci-unit-cosim unit-cosim-fault \
  reset-paths reset-paths-fault ci-flow ci-early

# Sign-off: the signoff command on the final database, and beside it the
# project's own checks, each with its run on a bad input, and the hand-off
# views. The signoff command's output is kept in $(BUILD)/signoff_run.log and
# shown once the own checks have ended. Every one runs, and the target fails
# if any of them failed.
OWN_CHECKS := four-state four-state-fault bank-gates bank-gates-fault unit-cosim unit-cosim-fault four-state-netlist \
  reset-paths-netlist reset-paths-fault scan-shift scan-shift-fault trunk-report gated-share clock-faults views views-faults

# make -n runs this recipe for its $(MAKE) calls, and with it the sign-off
# command, so that command is only echoed then.
DRY_RUN_ECHO := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

signoff: flow-final
	@status=0; \
	{ $(DRY_RUN_ECHO) $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_run.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_run.status; } & \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	wait; \
	cat $(BUILD)/signoff_run.log; \
	test "$$(cat $(BUILD)/signoff_run.status)" = 0 || { echo "signoff run: FAIL"; status=1; }; \
	exit $$status

# Power and static IR drop at the slow corner: sign-off's power and ir checks
# with signoff/caloocan_rx_slow.toml, which adds only the slow corner under
# [power]. Sign-off itself runs them at the typical corner. The run ends
# SIGNOFF PARTIAL when both pass, and fails otherwise.
.PHONY: power-slow
power-slow: flow-final
	$(SIGNOFF) run signoff/caloocan_rx_slow.toml --only power,ir --out build/signoff/caloocan_rx_slow

# four-state simulation: RTL in CI, the final netlist at sign-off
.PHONY: four-state four-state-fault four-state-netlist scan-shift scan-shift-fault \
  trunk-report gated-share clock-faults

four-state:
	$(PYTHON) scripts/four_state.py --work $(BUILD)/four_state

four-state-fault:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/four_state.py --work $(BUILD)/four_state_fault --fault no_cfg_reset \
	  > $(BUILD)/four_state_fault.log 2>&1; then echo "four-state fault: not caught"; exit 1; fi
	@grep '^four-state: FAIL cfg_awready unknown' $(BUILD)/four_state_fault.log

four-state-netlist: $(BUILD)/final.v
	$(PYTHON) scripts/four_state.py --work $(BUILD)/four_state_netlist --netlist $(BUILD)/final.v

# Reset ports reaching the AXI outputs or the bridge's crossing flops through
# clear arcs, on the synthesized netlist (the final one at sign-off). The
# fault trial's netlist has the ready gate and request enable that did so.
STA ?= sta
RESET_PATHS_NETLIST ?= $(BUILD)/synth.v
RESET_PATHS_FAULT := NETLIST=tests/cases/reset_paths/reset_paths_fault.v TOP=reset_paths_fault \
  SDC=tests/cases/reset_paths/reset_paths_fault.sdc
.PHONY: reset-paths reset-paths-netlist reset-paths-fault

reset-paths: $(RESET_PATHS_NETLIST)
	@mkdir -p $(BUILD)
	@NETLIST=$(RESET_PATHS_NETLIST) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/reset_paths.tcl \
	  > $(BUILD)/reset_paths.log 2>&1; status=$$?; \
	  grep '^reset path' $(BUILD)/reset_paths.log; \
	  [ $$status -eq 0 ] && tail -1 $(BUILD)/reset_paths.log | grep -q '^reset paths: PASS$$'

reset-paths-netlist: $(BUILD)/final.v
	@$(MAKE) --no-print-directory reset-paths RESET_PATHS_NETLIST=$(BUILD)/final.v

reset-paths-fault:
	@mkdir -p $(BUILD)
	@if $(RESET_PATHS_FAULT) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/reset_paths.tcl \
	  > $(BUILD)/reset_paths_fault.log 2>&1; then echo "reset path fault: not caught"; exit 1; fi
	@grep '^reset path: cfg_awready from rst_cfg_n rst_core_n$$' $(BUILD)/reset_paths_fault.log
	@grep '^reset path: u_axi_slave.request_toggle/D from rst_cfg_n$$' $(BUILD)/reset_paths_fault.log
	@tail -1 $(BUILD)/reset_paths_fault.log | grep '^reset paths: FAIL 2 endpoints'

# Bank gate enables on the RTL: every bench run with the gates open and a
# watch on each bank. The fault trial leaves detections out of the ring
# writer's enable, which the workload run must catch.
.PHONY: bank-gates bank-gates-fault
bank-gates:
	$(PYTHON) scripts/bank_gates.py --work $(BUILD)/bank_gates

bank-gates-fault:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/bank_gates.py --work $(BUILD)/bank_gates_fault --fault ring_detect --runs workload \
	  > $(BUILD)/bank_gates_fault.log 2>&1; then echo "bank gate fault: not caught"; exit 1; fi
	@grep '^bank_gates: FAIL workload: .*u_ring_writer.u_watch_grid_mode changed' $(BUILD)/bank_gates_fault.log

# Units synthesized alone and run against their RTL on random inputs. The
# fault trial synthesizes the add-compare-select array with peepopt, whose
# shiftadd rule broke it.
.PHONY: unit-cosim ci-unit-cosim unit-cosim-fault
unit-cosim:
	$(PYTHON) scripts/unit_cosim.py --build $(BUILD)/unit_cosim

# CI takes the decoder and demodulator, which hold the arithmetic
ci-unit-cosim:
	$(PYTHON) scripts/unit_cosim.py --build $(BUILD)/ci_unit_cosim --units decoder demodulator

unit-cosim-fault:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/unit_cosim.py --build $(BUILD)/unit_cosim_fault --units acs_array --cycles 2000 --fault \
	  > $(BUILD)/unit_cosim_fault.log 2>&1; then echo "unit co-simulation fault: not caught"; exit 1; fi
	@grep '^unit_cosim: acs_array: [0-9]* cycles, [1-9][0-9]* mismatches' $(BUILD)/unit_cosim_fault.log

# scan shift through every chain of the final netlist
scan-shift: $(BUILD)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/final.v --work $(BUILD)/scan_shift

scan-shift-fault: $(BUILD)/final.v
	@if $(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/final.v --work $(BUILD)/scan_shift_fault \
	  --chains 6 --fault 6 > $(BUILD)/scan_shift_fault.log 2>&1; then echo "scan fault: not caught"; exit 1; fi
	@grep '^scan chain 6: .* FAIL$$' $(BUILD)/scan_shift_fault.log

# clock trunk, gated share and starting utilization on the final database
trunk-report: $(BUILD)/final.odb
	$(call stage,trunk_report,$(RUN) scripts/trunk_report.tcl)
	@grep '^trunk:' $(BUILD)/trunk_report.log

gated-share: $(BUILD)/final.odb
	$(call stage,gated_share,$(RUN) scripts/gated_share.tcl)
	@grep '^gated:' $(BUILD)/gated_share.log

clock-faults: $(BUILD)/final.odb
	$(call stage,clock_faults,$(RUN) scripts/clock_faults.tcl)
	@grep '^fault' $(BUILD)/clock_faults.log

# estimated against extracted parasitics on a routed build (runs/parasitic_estimates.rst)
.PHONY: compare-parasitics
compare-parasitics: $(BUILD)/final.odb
	@for session in estimate extract compare; do \
	  OUT=$(BUILD)/parasitics_compare SESSION=$$session BUILD=$(BUILD) openroad -threads $(THREADS) -exit \
	    scripts/compare_parasitics.tcl > $(BUILD)/compare_parasitics_$$session.log 2>&1 || \
	    { tail -20 $(BUILD)/compare_parasitics_$$session.log; exit 1; }; \
	done

clean:
	rm -rf build/ci build/caloocan_rx

# physical flow and hand-off views
include flow/Makefile.flow
include flow/Makefile.views

# routed database and GDS for sign-off
.PHONY: flow-final
flow-final: $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/final.v

# Stamps
#
# Whether a stage of the flow or of the views runs again is decided by
# content, not by file dates, so a fresh clone over a kept build folder
# redoes nothing. Each stage keeps a stamp in $(BUILD)/stamps with digests of
# what it read: its scripts, the constraints, its input databases, and only
# those commands of flow/settings.tcl whose names its scripts use, directly
# or through other settings. A settings command that we cannot attribute
# counts for every stage. The stamp also holds the digests of the kit and
# flow installation files that the stage loads, which its reads name by
# their settings (kit:NAME, resolved by sourcing the settings in tclsh), and
# the version line of each tool that runs it (tool:NAME). When make starts,
# scripts/stamps.py names each stage whose stamp is missing, unreadable or
# different, or whose output is missing, with every stage after it, and
# these get FORCE. A stamp written before the kit and tool digests counts as
# different. The dates of the databases then only order the stages. A kit
# file that cannot be found or a version line that cannot be read makes the
# stage stale, and its stamp then cannot be begun, so make stops before the
# stage runs. A stamp is written once its stage has passed, from digests
# taken when it started. It records THREADS without comparing it. A sub-make
# judges again, quietly.
STALE_STAGES := $(shell $(STAMPS) stale $(if $(filter-out 0,$(MAKELEVEL)),--quiet) \
  $(foreach stage,$(STAGES),$(call stamp_spec,$(stage))))
ifneq ($(.SHELLSTATUS),0)
$(error scripts/stamps.py failed, so no stage can be judged)
endif
$(foreach stage,$(STALE_STAGES),$(eval $($(stage)_outputs): FORCE))

.PHONY: FORCE adopt-stamps
FORCE:

# A build folder made before the stamps, or copied in, is stamped as it
# stands. It must be known to match the checkout.
adopt-stamps:
	$(STAMPS) adopt $(foreach stage,$(STAGES),$(call stamp_spec,$(stage)))
