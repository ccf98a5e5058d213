# Hyades-EQ build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/platform.mk
include flow/flow.mk
include flow/functional_eco.mk
include flow/metal_eco.mk
include flow/releases.mk
include flow/power.mk

SIGNOFF_CONFIG := signoff/hyades_eq.toml
SIGNOFF_CORES ?= 8
# make signoff writes its figures to runs/signoff.csv; SIGNOFF_ARGS= leaves them out
SIGNOFF_ARGS ?= --record
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

# Checks bound into the RTL
# The simulator runs compile them, but sign-off's bench does not, because it
# may not reach inside the design.
BENCH_CHECKS := tb/eq_reset_checks.sv tb/eq_gate_checks.sv tb/eq_holdoff_checks.sv
STORE_CLOCK_CHECKS := tests/store_clock/eq_store_clock_checks.sv

.PHONY: help test function flow-ci early signoff signoff-941 check-own

help:
	@echo "make test        what CI runs: function checks, flow through placement, equivalence, early sign-off"
	@echo "                 and own checks"
	@echo "make function    sign-off's lock, design, bench, coverage and mutant checks on the RTL"
	@echo "make sim         every bench run in the simulator, with the bound checks"
	@echo "make sim-long    the ERR_SUM saturation run in the simulator"
	@echo "make store-clock-sim  every bench run with each store macro's clock checked against its chip enable"
	@echo "make store-clock-sim-selftest  the store run on RTL whose macro gates miss port writes or stay open"
	@echo "make synth       synthesis into build/synth"
	@echo "make place       floorplan and placement into build/flow"
	@echo "make equivalence equivalence of the last netlist and the RTL"
	@echo "make early       early sign-off of the placed design"
	@echo "make eco         the post-route timing ECO on the routed database"
	@echo "make final-report clock tree, routing, ECO, GDS, report and pictures"
	@echo "make detector-report the detector's placement, clock arrivals and worst paths"
	@echo "make clock-report the trunk, roots, gates and pads of the clock tree with their arrivals"
	@echo "make clock-image  a picture of the core clock's nets by level over the floorplan"
	@echo "make path-classes PATH_STAGE=3_place|5_1_grt|6_final [PATH_SPEF=FILE]  the worst path of each unit and"
	@echo "                 path class at SS, into build/flow/reports/path_classes_STAGE.rpt and .csv"
	@echo "make path-classes-signoff  the same on the final layout with sign-off's SS extraction"
	@echo "make path-classes-selftest the path class report on a small netlist, with its tap loop cut"
	@echo "make power-split [POWER_RUN=DIR]  sign-off's SS workload power by group and unit, into build/flow/reports/power_split.rpt and .csv"
	@echo "make power-split-selftest the power split on a small layout, with bad inputs that must fail"
	@echo "make check-detector-skew  the worst adverse skew between two detector registers at SS"
	@echo "make check-macro-clock    each macro clocked through its own gate from the store's part of the tree"
	@echo "make check-spares [SPARE_ECO_USED=NAMES]  the spare modules of the final layout, unchanged since placement"
	@echo "make check-spares-placed  the spare modules of the placed layout"
	@echo "make check-spares-selftest the spare check on a small layout and edited copies that must fail"
	@echo "make check-platform-race  two makes at once on the platform input list and a stage stamp"
	@echo "make check-platform-race-selftest  the same on the earlier rules, which must fail, and refused kits"
	@echo "make eco-final ECO_NAME=NAME  a functional ECO from eco/NAME on the routed database, to GDS"
	@echo "make eco-signoff ECO_NAME=NAME  the own checks, equivalence and sign-off of that ECO"
	@echo "make eco-sim ECO_NAME=NAME  every bench run of the patched copy, with its bound checks"
	@echo "make eco-sim-long ECO_NAME=NAME [ECO_LONG_RUNS=RUNS]  the long runs on the patched copy"
	@echo "make eco-bench-selftest ECO_NAME=NAME  the patched bench on the release's RTL, which must fail"
	@echo "make metal-eco-final ECO_NAME=NAME [METAL_ECO_BASE=DIR]  a metal-only ECO from eco/NAME on the spares of"
	@echo "                 the release in DIR, to GDS"
	@echo "make metal-eco-check ECO_NAME=NAME  its instance, base layer, routing and equivalence checks"
	@echo "make metal-eco-selftest ECO_NAME=NAME  those checks on bad ECOs made from it, which must fail"
	@echo "make handoff     GDS, LEF, Liberty for each corner, netlist, SPEF and standalone constraints of the final layout"
	@echo "make handoff-check the hand-off views read back as an integrator would, pins against release 1.6's"
	@echo "make release-views RELEASE=1.6 the hand-off views of release 1.0 to 1.7, built and checked at its"
	@echo "                 own commit in build/releases/RELEASE, with their checksums in build/releases/RELEASE.sha256"
	@echo "make release-fold-check [FOLD_RELEASE=1.6] the patched copy of release 1.6 (or 1.1) against rtl/, tb/ and model/"
	@echo "make signoff     the own checks, the whole sign-off of the final layout, its path classes and the 941 ps checks"
	@echo "make signoff-941 sign-off's timing, power and drop checks of the final layout with the core clock at 941 ps"

# Function checks on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Flow through placement, with its own checks
flow-ci: check-withdrawn-selftest check-floorplan-selftest check-clock-selftest check-slvt-selftest \
  check-macro-clock-selftest check-detector-skew-selftest check-spares-selftest path-classes-selftest place \
  check-floorplan check-spares-placed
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
	$(MAKE) --no-print-directory check-clock check-slvt check-macro-clock check-detector-skew check-spares
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory reset-sim reset-sim-selftest RESET_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-withdrawn WITHDRAWN_CHECK_FILES="$(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF)"

# Whole sign-off
# The project's own checks run first, the path classes and the 941 ps checks on the signed-off layout after.
signoff: check-own
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/hyades_eq -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory path-classes-signoff
	$(MAKE) --no-print-directory signoff-941

# The final layout at release 1.2's period
# The design file is the main line's with the core clock at 941 ps, so that the workload runs at that period.
SIGNOFF_941_DESIGN = build/signoff/design_941.json

signoff-941: final
	mkdir -p $(dir $(SIGNOFF_941_DESIGN))
	python3 -c 'import json; d = json.load(open("design.json")); \
	  [c.update(period_ns=0.941, target_ns=0.941) for c in d["clocks"] if c["port"] == "clk_core"]; \
	  json.dump(d, open("$(SIGNOFF_941_DESIGN)", "w"), indent=2)'
	signoff run signoff/hyades_eq_941.toml --only timing --out build/signoff/941-timing -j $(SIGNOFF_CORES)
	signoff run signoff/hyades_eq_941.toml --only power,ir --out build/signoff/941-power -j $(SIGNOFF_CORES)

# Everything that CI runs
test: tools-check metal-eco-check-selftest-small function sim sim-checks-selftest store-clock-sim store-clock-sim-selftest sim-long sim-long-selftest \
  check-platform-race-selftest check-platform-race power-split-selftest flow-ci early
	@echo "test: PASS"

$(PLACED_NETLIST): $(PLACED_DEF) ;
