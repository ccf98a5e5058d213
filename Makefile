# Hyades-EQ build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/platform.mk
include flow/flow.mk
include flow/functional_eco.mk

SIGNOFF_CONFIG := signoff/hyades_eq.toml
SIGNOFF_CORES ?= 8
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

# Checks bound into the RTL
# The simulator runs compile them, but sign-off's bench does not, because it
# may not reach inside the design.
BENCH_CHECKS := tb/eq_reset_checks.sv tb/eq_gate_checks.sv tb/eq_holdoff_checks.sv

.PHONY: help test function flow-ci early signoff check-own

help:
	@echo "make test        what CI runs: function checks, flow through placement, equivalence, early sign-off,"
	@echo "                 own checks, and the ECO's patched copy, synthesis, equivalence and bench"
	@echo "make function    sign-off's lock, design, bench, coverage and mutant checks on the RTL"
	@echo "make sim         every bench run in the simulator, with the bound checks"
	@echo "make sim-long    the ERR_SUM saturation run in the simulator"
	@echo "make synth       synthesis into build/synth"
	@echo "make place       floorplan and placement into build/flow"
	@echo "make equivalence equivalence of the last netlist and the RTL"
	@echo "make early       early sign-off of the placed design"
	@echo "make eco         the post-route timing ECO on the routed database"
	@echo "make final-report clock tree, routing, ECO, GDS, report and pictures"
	@echo "make detector-report the detector's placement, clock arrivals and worst paths"
	@echo "make eco-src     the sources of release 1.1, patched from eco/sat_status into build/eco"
	@echo "make eco-final   release 1.1: the SAT ECO on the routed database of release 1.0, to GDS"
	@echo "make eco-signoff the project's own checks, equivalence and sign-off of release 1.1"
	@echo "make handoff     GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints"
	@echo "                 of release 1.1 (RELEASE=1.0 for release 1.0, into build/handoff_1.0)"
	@echo "make handoff-check the hand-off views read back as an integrator would"
	@echo "make signoff     the whole sign-off of release 1.0 and release 1.1, with the project's own checks"

# Function checks on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Flow through placement, with its own checks
flow-ci: check-withdrawn-selftest check-floorplan-selftest check-clock-selftest check-slvt-selftest place check-floorplan
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest reset-sim reset-sim-selftest
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_CHECK_FILES="$(SYNTH_NETLIST) $(PLACED_NETLIST) $(PLACED_DEF)"

# Constraints and taps of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(SIGNOFF_CORES)

# Own checks of the finished layout
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_DEF = $(FLOW_RESULTS)/6_final.def

check-own: final check-floorplan
	$(MAKE) --no-print-directory check-clock check-slvt
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-sim reset-sim-selftest RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_CHECK_FILES="$(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF)"

# Whole sign-off of release 1.0 and of its ECO, release 1.1
signoff: check-own
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/hyades_eq -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-signoff

# Everything that CI runs
test: tools-check function sim sim-checks-selftest sim-long sim-long-selftest flow-ci early eco-ci
	@echo "test: PASS"

$(PLACED_NETLIST): $(PLACED_DEF) ;
