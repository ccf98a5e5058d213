# Layout flow through placement

FLOW_WORK ?= build/flow
FLOW_NETLIST ?= build/synth/hyades_eq.v
FLOW_SDC ?= constraints/hyades_eq_func.sdc
FLOW_CONFIG := $(abspath flow/config.mk)
NUM_CORES ?= 4

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hyades_eq/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/hyades_eq/base
FLOW_REPORTS = $(FLOW_WORK)/reports
FLOW_STAMPS = $(FLOW_WORK)/stamps

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl $(PLATFORM_INPUTS)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl \
  flow/port_buffers.tcl flow/global_place_post.tcl flow/spares.tcl

# The stock flow runs each stage again when any file is newer, so it is called step by step here.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: handoff clock-report detector-report unit-paths path-classes path-classes-signoff path-classes-selftest floorplan place place-report check-floorplan check-floorplan-selftest flow-tool FORCE

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set; include tools/tools.mk"; exit 1; }
	@test -n "$(PLATFORM_DIR)" || { echo "flow: PLATFORM_DIR is not set; include flow/platform.mk"; exit 1; }

# Stamp inputs by content
# A stamp is rewritten only when the checksums change, so a stage runs again on new content, not on new dates.
# Each make sums into its own temporary file, because two makes sharing one name
# have removed or renamed each other's file while it was being written.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	  sums=$$(mktemp $@.XXXXXX) || exit 1; \
	  trap 'rm -f "$$sums"' EXIT; trap 'exit 1' HUP INT TERM; \
	  { echo "tool $(PNR_EXE) platform $(PLATFORM_DIR) cores $(NUM_CORES)" \
	    && sha256sum $($(call upper,$*)_INPUTS); } > "$$sums" || { echo "flow: FAIL, cannot sum the $* inputs"; exit 1; }; \
	  cmp -s "$$sums" $@ && exit 0; \
	  chmod 644 "$$sums" && mv "$$sums" $@ && echo "flow: $* inputs changed"

upper = $(shell echo $(1) | tr a-z A-Z)

# Build the netlist and the platform copy first where their rules are included
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_NETLIST) | $(PLATFORM_STAMP)
$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.def

# Floorplan, macros, pins, taps and grid
floorplan: flow-tool $(FLOW_RESULTS)/2_floorplan.def

# Leave scan_en free in the constraints, so that repair buffers it and also sees the shift paths.
$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.sum
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	{ echo "set ::scan_enable_free 1"; cat $(FLOW_SDC); } > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=2_write_def STAGE=2_floorplan

# Global placement, repair and detailed placement
place: flow-tool $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=3_write_def STAGE=3_place

# Slack, size, congestion and a picture of the placed block
place-report: place
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report \
	  FLOW_REPORT=$(abspath $(FLOW_REPORTS)/place.rpt)
	sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_LOGS)/3_place_report.log >> $(FLOW_REPORTS)/place.rpt
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_LEFS="$(CHECK_LEFS)" \
	  LAYOUT_IMAGE=$(FLOW_REPORTS)/place.png klayout -zz -r flow/place_image.py > $(FLOW_REPORTS)/place_image.log 2>&1 \
	  || { tail -5 $(FLOW_REPORTS)/place_image.log; exit 1; }
	@cat $(FLOW_REPORTS)/place.rpt
	@echo "flow: picture $(FLOW_REPORTS)/place.png"

# Floorplan and scan targets of the placed block
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check-floorplan: place
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_NETLIST=$(FLOW_NETLIST) CHECK_CONFIG=flow/config.mk \
	  CHECK_LEFS="$(CHECK_LEFS)" $(PNR_EXE) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-selftest: flow-tool
	@mkdir -p build/selftest/floorplan
	@echo "check-floorplan-selftest: the bad case must fail with misses"
	@CHECK_DEF=tests/cases/floorplan/bad_place.def CHECK_NETLIST=tests/cases/floorplan/bad_netlist.v \
	  CHECK_CONFIG=tests/cases/floorplan/bad_config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	  $(PNR_EXE) -exit -no_splash scripts/check_floorplan.tcl > build/selftest/floorplan/bad.log 2>&1; \
	  status=$$?; grep -E "MISS|check_floorplan:" build/selftest/floorplan/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, [0-9]* misses" build/selftest/floorplan/bad.log; then \
	    echo "check-floorplan-selftest: FAIL, the bad case was not failed on its misses"; exit 1; fi
	@echo "check-floorplan-selftest: a missing layout must fail"
	@CHECK_DEF=tests/cases/floorplan/absent.def CHECK_NETLIST=tests/cases/floorplan/bad_netlist.v \
	  CHECK_CONFIG=tests/cases/floorplan/bad_config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	  $(PNR_EXE) -exit -no_splash scripts/check_floorplan.tcl > build/selftest/floorplan/absent.log 2>&1; \
	  status=$$?; grep "check_floorplan:" build/selftest/floorplan/absent.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-selftest: FAIL, a missing layout passed"; exit 1; fi
	@echo "check-floorplan-selftest: PASS"

# Worst placed path into each unit
unit-paths: place
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/unit_paths.tcl) RUN_LOG_NAME_STEM=3_unit_paths STAGE=3_place \
	  FLOW_REPORT=$(abspath $(FLOW_REPORTS)/unit_paths.rpt)
	@grep -E "^Startpoint|^Endpoint|slack" $(FLOW_REPORTS)/unit_paths.rpt

# Trunk, roots, gates and pads of the final clock tree, with their arrivals at both corners
clock-report: final
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_report \
	  FLOW_REPORT=$(abspath $(FLOW_REPORTS)/clock_tree.rpt) > /dev/null
	@cat $(FLOW_REPORTS)/clock_tree.rpt

# Detector placement, clock arrivals and worst paths of one stage's database
DETECTOR_STAGE ?= 6_final

detector-report:
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/detector_report.tcl) RUN_LOG_NAME_STEM=detector_$(DETECTOR_STAGE) \
	  STAGE=$(DETECTOR_STAGE) FLOW_REPORT=$(abspath $(FLOW_REPORTS)/detector_$(DETECTOR_STAGE).rpt)

# Worst paths by unit and by path class at the slow corner
# PATH_STAGE names the database: 3_place and 5_1_grt are read with estimated wires, 6_final with PATH_SPEF,
# by default the flow's own extraction. PATH_SDC, when set, replaces the constraints that the stage wrote.
PATH_STAGE ?= 6_final
PATH_SPEF ?=
PATH_SDC ?=
PATH_DATABASE ?=
PATH_TAP_PATTERN ?=
PATH_TAP_SKEW_LIMIT ?=
PATH_NAME ?= $(PATH_STAGE)
PATH_SIGNOFF_SPEF ?= build/signoff/hyades_eq/parasitics/SS.spef
PATH_SIGNOFF_NAME ?= signoff

path-classes: flow-tool
	@mkdir -p $(FLOW_REPORTS)
	@set -o pipefail; $(ORFS) run RUN_SCRIPT=$(abspath flow/path_classes.tcl) RUN_LOG_NAME_STEM=path_classes_$(PATH_NAME) \
	  STAGE=$(PATH_STAGE) PATH_SPEF=$(if $(PATH_SPEF),$(abspath $(PATH_SPEF))) PATH_SDC=$(if $(PATH_SDC),$(abspath $(PATH_SDC))) \
	  PATH_DATABASE=$(if $(PATH_DATABASE),$(abspath $(PATH_DATABASE))) PATH_TAP_PATTERN='$(PATH_TAP_PATTERN)' \
	  PATH_TAP_SKEW_LIMIT='$(PATH_TAP_SKEW_LIMIT)' PATH_REPORT=$(abspath $(FLOW_REPORTS)/path_classes_$(PATH_NAME)) | grep --line-buffered -E "^(path_classes:|Error)" \
	  || { echo "path-classes: FAIL, see $(FLOW_LOGS)/path_classes_$(PATH_NAME).log"; exit 1; }

# The final layout with sign-off's own SS extraction, timed against the project's constraints as sign-off
# reads them
path-classes-signoff: flow-tool
	@test -f $(PATH_SIGNOFF_SPEF) || { echo "path-classes-signoff: FAIL, no $(PATH_SIGNOFF_SPEF), which make signoff writes"; exit 1; }
	@$(MAKE) --no-print-directory path-classes PATH_STAGE=6_final PATH_SPEF=$(PATH_SIGNOFF_SPEF) \
	  PATH_SDC=$(or $(PATH_SDC),$(FLOW_SDC)) PATH_NAME=$(PATH_SIGNOFF_NAME)

# Run the report on a small netlist with one register per unit: it must pass with its tap loop, and fail
# with the loop cut or with a tap pattern that matches nothing.
PATH_CASES = tests/cases/paths
PATH_SELFTEST = build/selftest/paths
PATH_SELFTEST_RUN = $(MAKE) --no-print-directory path-classes FLOW_WORK=$(PATH_SELFTEST) PATH_STAGE=3_place \
  PATH_SDC=$(PATH_CASES)/taps.sdc
PATH_SKEW_RUN = $(MAKE) --no-print-directory path-classes FLOW_WORK=$(PATH_SELFTEST) PATH_STAGE=3_place \
  PATH_SDC=$(PATH_CASES)/taps_skew.sdc PATH_DATABASE=$(PATH_CASES)/taps_skew.v

path-classes-selftest: flow-tool
	@mkdir -p $(PATH_SELFTEST)
	@echo "path-classes-selftest: the netlist with its tap loop must pass"
	@$(PATH_SELFTEST_RUN) PATH_DATABASE=$(PATH_CASES)/taps.v PATH_NAME=intact > $(PATH_SELFTEST)/intact.log 2>&1; \
	  status=$$?; grep -E "tap_loop|PASS|FAIL" $(PATH_SELFTEST)/intact.log; \
	  if [ $$status -ne 0 ] || ! grep -q "tap_loop  *1 of 1 registers" $(PATH_SELFTEST)/intact.log; then \
	    echo "path-classes-selftest: FAIL, the intact netlist did not pass with one loop register"; exit 1; fi
	@echo "path-classes-selftest: the netlist with the tap loop cut must fail"
	@sed 's/\.A(coefficient), \.B(magnitude)/.A(mu), .B(magnitude)/' $(PATH_CASES)/taps.v > $(PATH_SELFTEST)/taps_cut.v
	@if cmp -s $(PATH_CASES)/taps.v $(PATH_SELFTEST)/taps_cut.v; then echo "path-classes-selftest: FAIL, the cut changed nothing"; exit 1; fi
	@$(PATH_SELFTEST_RUN) PATH_DATABASE=$(PATH_SELFTEST)/taps_cut.v PATH_NAME=cut > $(PATH_SELFTEST)/cut.log 2>&1; \
	  status=$$?; grep -E "tap_loop|FAIL" $(PATH_SELFTEST)/cut.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, class tap_loop has no register matching .* whose D pin is fed from its own output" \
	    $(PATH_SELFTEST)/cut.log; then \
	    echo "path-classes-selftest: FAIL, the cut loop was not failed"; exit 1; fi
	@echo "path-classes-selftest: a tap pattern that matches nothing must fail"
	@$(PATH_SELFTEST_RUN) PATH_DATABASE=$(PATH_CASES)/taps.v PATH_NAME=absent PATH_TAP_PATTERN='*absent*' \
	  > $(PATH_SELFTEST)/absent.log 2>&1; \
	  status=$$?; grep "FAIL" $(PATH_SELFTEST)/absent.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, class tap_loop matches no register" $(PATH_SELFTEST)/absent.log; then \
	    echo "path-classes-selftest: FAIL, the pattern that matches nothing was not failed"; exit 1; fi
	@echo "path-classes-selftest: a tap loop that meets only with skew credit must fail"
	@$(PATH_SKEW_RUN) PATH_NAME=skew > $(PATH_SELFTEST)/skew.log 2>&1; \
	  status=$$?; grep -E "tap_loop|FAIL" $(PATH_SELFTEST)/skew.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, class tap_loop takes 30.0 ps of skew credit" $(PATH_SELFTEST)/skew.log; then \
	    echo "path-classes-selftest: FAIL, the skew credit was not failed"; exit 1; fi
	@echo "path-classes-selftest: the same loop without the late clock must pass"
	@$(PATH_SKEW_RUN) PATH_SDC=$(PATH_CASES)/taps.sdc PATH_NAME=skew_free > $(PATH_SELFTEST)/skew_free.log 2>&1; \
	  status=$$?; grep -E "tap_loop|PASS|FAIL" $(PATH_SELFTEST)/skew_free.log; \
	  if [ $$status -ne 0 ] || ! grep -q "tap_loop  *2 of 2 registers" $(PATH_SELFTEST)/skew_free.log; then \
	    echo "path-classes-selftest: FAIL, the two-bit loop without skew did not pass"; exit 1; fi
	@echo "path-classes-selftest: PASS"

# Layout flow from the clock tree to GDS

CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) flow/config.mk \
  flow/clock_tree.tcl flow/clock_heads.tcl flow/clock_balance.tcl flow/cts_finish.tcl flow/spare_clocks.tcl
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/config.mk flow/clock_heads.tcl flow/clock_trim.tcl \
  flow/global_route_pre.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk
ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk flow/eco.tcl flow/clock_settle.tcl \
  flow/clock_heads.tcl
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc flow/config.mk flow/layer_rc.tcl

flow_setting = $$($(ORFS) -s print-$(1) | sed 's/^$(1): //')

.PHONY: cts grt route eco final final-report check-clock check-clock-selftest check-slvt check-slvt-selftest \
  check-spares check-spares-placed check-spares-selftest \
  check-macro-clock check-macro-clock-selftest check-detector-skew check-detector-skew-selftest clock-image

$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.def
$(FLOW_STAMPS)/grt.sum: $(FLOW_RESULTS)/4_cts.def
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_STAMPS)/eco.sum: $(FLOW_RESULTS)/5_3_fillcell.odb
$(FLOW_STAMPS)/final.sum: $(FLOW_RESULTS)/5_route.odb

# Clock tree, with timing repair against the built tree
cts: flow-tool $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.def: $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=4_write_def STAGE=4_cts

# Global routing with repair, which stops on overflow
grt: flow-tool $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_LOGS)/5_1_grt.log | grep -E "^Total|wirelength"

# Detailed routing and fill
# Detailed routing starts only from a global route whose worst setup slack is above ROUTE_START_SLACK.
route: flow-tool $(FLOW_RESULTS)/5_3_fillcell.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.sum
	@slack=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["globalroute__timing__setup__ws"])' \
	  $(FLOW_LOGS)/5_1_grt.json) || { echo "route: FAIL, no setup slack in $(FLOW_LOGS)/5_1_grt.json"; exit 1; }; \
	  limit=$(call flow_setting,ROUTE_START_SLACK); \
	  echo "route: global route setup slack $$slack ps, start limit $$limit ps"; \
	  python3 -c 'import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]))' $$slack $$limit \
	  || { echo "route: FAIL, repair timing at global route before detailed routing"; exit 1; }
	$(ORFS) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database
# Setup and hold are repaired to the margins of flow/config.mk on extracted wires, and only the changed
# nets are routed again. The result stands in for the routed database of the final stage.
eco: flow-tool $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco.sum
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_REPORT=$(abspath $(FLOW_REPORTS)/eco.rpt)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	@cat $(FLOW_REPORTS)/eco.rpt


# Final database, DEF, extraction and GDS
# The store macros have no layout, so they stay empty boxes in the GDS.
final: flow-tool $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

# Slack, size, threshold share, clock figures and a picture of the routed block
final-report: final
	mkdir -p $(FLOW_REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final_report.tcl) RUN_LOG_NAME_STEM=6_final_report \
	  FLOW_REPORT=$(abspath $(FLOW_REPORTS)/final.rpt)
	LAYOUT_GDS=$(FLOW_RESULTS)/6_final.gds LAYOUT_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp QT_QPA_PLATFORM=offscreen \
	  LAYOUT_IMAGE=$(FLOW_REPORTS)/final.png klayout -zz -r flow/layout_image.py > $(FLOW_REPORTS)/final_image.log 2>&1 \
	  || { tail -5 $(FLOW_REPORTS)/final_image.log; exit 1; }
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_LEFS="$(CHECK_LEFS)" \
	  LAYOUT_IMAGE=$(FLOW_REPORTS)/final_units.png klayout -zz -r flow/place_image.py > $(FLOW_REPORTS)/final_units.log 2>&1 \
	  || { tail -5 $(FLOW_REPORTS)/final_units.log; exit 1; }
	set -o pipefail; tclsh scripts/check_slvt.tcl $(FLOW_RESULTS)/6_final.v | tee -a $(FLOW_REPORTS)/final.rpt
	$(MAKE) --no-print-directory check-clock CLOCK_STAGE=6_final; status=$$?; \
	  cat $(FLOW_REPORTS)/clock_6_final.rpt >> $(FLOW_REPORTS)/final.rpt; exit $$status
	@echo "flow: report $(FLOW_REPORTS)/final.rpt, pictures $(FLOW_REPORTS)/final.png and final_units.png"

# Origin of the hold buffers
# Each stage's database is timed at both corners, and the hold buffers of the final layout are traced to
# the stage that inserted them and to the ends they serve. HOLD_ORIGIN_RESULTS names the build's results,
# by default this build's own.
HOLD_ORIGIN_RESULTS ?= $(FLOW_RESULTS)
HOLD_ORIGIN_DATA = $(FLOW_REPORTS)/hold_origin
HOLD_ORIGIN_MARGIN ?= 10
HOLD_ORIGIN_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/hold_origin.tcl) \
  HOLD_ORIGIN_RESULTS=$(abspath $(HOLD_ORIGIN_RESULTS)) HOLD_ORIGIN_DATA=$(abspath $(HOLD_ORIGIN_DATA)) \
  HOLD_ORIGIN_MARGIN=$(HOLD_ORIGIN_MARGIN) HOLD_ORIGIN_REPORT=$(abspath $(FLOW_REPORTS)/hold_origin.rpt)

.PHONY: hold-origin
hold-origin: flow-tool
	@mkdir -p $(HOLD_ORIGIN_DATA)
	@set -o pipefail; start=$$(date +%s); \
	  for stage in final cts grt routed report; do \
	    $(HOLD_ORIGIN_RUN) HOLD_ORIGIN_STAGE=$$stage RUN_LOG_NAME_STEM=hold_origin_$$stage \
	      | grep --line-buffered -E "^(hold_origin:|Error)" \
	      || { echo "hold-origin: FAIL at stage $$stage, see $(FLOW_LOGS)/hold_origin_$$stage.log"; exit 1; }; \
	  done; \
	  echo "hold-origin: report $(FLOW_REPORTS)/hold_origin.rpt in $$(($$(date +%s) - start)) s"

# Clock figures of a layout
# CLOCK_STAGE names the layout. The final one is read with its SPEF. An earlier one is estimated from
# the platform's wire values without the router's layers, which gives the tree about twice its skew.
CLOCK_STAGE ?= 6_final
CLOCK_CHECK = CHECK_LEFS="$(CHECK_LEFS)" CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
  CHECK_SLOW_LIBS="$(call flow_setting,SLOW_LIB_FILES)" CHECK_FAST_LIBS="$(call flow_setting,FAST_LIB_FILES)" \
  $(PNR_EXE) -exit -no_splash scripts/check_clock.tcl

check-clock: flow-tool
	mkdir -p $(FLOW_REPORTS)
	@CHECK_DEF=$(FLOW_RESULTS)/$(CLOCK_STAGE).def CHECK_SDC=$(FLOW_SDC) CHECK_CONFIG=flow/config.mk \
	  CHECK_CLOCKS="clk_core clk_reg" $(if $(filter 6_final,$(CLOCK_STAGE)),CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef) \
	  $(CLOCK_CHECK) > $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).log 2>&1; \
	  status=$$?; grep -E "^  |^check_clock:" $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).log | tee $(FLOW_REPORTS)/clock_$(CLOCK_STAGE).rpt; \
	  exit $$status

check-clock-selftest: flow-tool
	@mkdir -p build/selftest/clock
	@echo "check-clock-selftest: the skewed case must fail with misses"
	@CHECK_DEF=tests/cases/clock/skewed.def CHECK_SDC=tests/cases/clock/skewed.sdc \
	  CHECK_CONFIG=tests/cases/clock/skewed_config.mk CHECK_CLOCKS=clk \
	  $(CLOCK_CHECK) > build/selftest/clock/skewed.log 2>&1; \
	  status=$$?; grep -E "^  |^check_clock:" build/selftest/clock/skewed.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL, [0-9]* misses" build/selftest/clock/skewed.log; then \
	    echo "check-clock-selftest: FAIL, the skewed case was not failed on its skew"; exit 1; fi
	@echo "check-clock-selftest: a missing layout must fail"
	@CHECK_DEF=tests/cases/clock/absent.def CHECK_SDC=tests/cases/clock/skewed.sdc \
	  CHECK_CONFIG=tests/cases/clock/skewed_config.mk CHECK_CLOCKS=clk \
	  $(CLOCK_CHECK) > build/selftest/clock/absent.log 2>&1; \
	  status=$$?; grep "check_clock:" build/selftest/clock/absent.log; \
	  if [ $$status -ne 2 ]; then echo "check-clock-selftest: FAIL, a missing layout was not refused"; exit 1; fi
	@echo "check-clock-selftest: PASS"

# Store macro clock feeds
# Each macro's clock is walked up its buffers to its bank gate, which must clock macros only and stand within
# MACRO_GATE_REACH of the macro's clock pin, and the gate's clock up its buffers to the net that feeds them.
# The registers below that net must be store registers, some of which exchange data with the macro. The
# clock must reach the macro from its port through an even number of inversions.
CLOCK_CHECK_REPORTS ?= $(FLOW_REPORTS)
MACRO_CLOCK_CHECK = CHECK_LEFS="$(CHECK_LEFS)" CHECK_SLOW_LIBS="$(call flow_setting,SLOW_LIB_FILES)" \
  CHECK_GATE_REACH="$(call flow_setting,MACRO_GATE_REACH)" $(PNR_EXE) -exit -no_splash scripts/check_macro_clock.tcl

check-macro-clock: flow-tool
	mkdir -p $(CLOCK_CHECK_REPORTS)
	@CHECK_DEF=$(FLOW_RESULTS)/$(CLOCK_STAGE).def $(MACRO_CLOCK_CHECK) > $(CLOCK_CHECK_REPORTS)/macro_clock_$(CLOCK_STAGE).log 2>&1; \
	  status=$$?; grep -E "^  |^check_macro_clock:" $(CLOCK_CHECK_REPORTS)/macro_clock_$(CLOCK_STAGE).log \
	  | tee $(CLOCK_CHECK_REPORTS)/macro_clock_$(CLOCK_STAGE).rpt; exit $$status

# Each case names a macro of macro_clock.def, its verdict and an extended regular expression. An ok line
# must contain the expression and have no reason, and a missed one must give exactly the reasons it matches.
MACRO_CLOCK_CASES = tests/cases/clock/macro_clock.cases

check-macro-clock-selftest: flow-tool
	@mkdir -p build/selftest/macro_clock
	@echo "check-macro-clock-selftest: each macro of tests/cases/clock/macro_clock.def must pass or miss as $(MACRO_CLOCK_CASES) says"
	@CHECK_DEF=tests/cases/clock/macro_clock.def $(MACRO_CLOCK_CHECK) > build/selftest/macro_clock/cases.log 2>&1; \
	  status=$$?; grep "^check_macro_clock:" build/selftest/macro_clock/cases.log; \
	  cases=0; wrong=0; \
	  while IFS='|' read -r macro verdict pattern purpose; do \
	    macro=$$(echo $$macro); verdict=$$(echo $$verdict); purpose=$$(echo $$purpose); \
	    pattern=$$(echo "$$pattern" | sed 's/^ *//; s/ *$$//'); \
	    case "$$macro" in ""|"#"*) continue;; esac; \
	    cases=$$((cases + 1)); \
	    line=$$(grep -F "u_store.$$macro: " build/selftest/macro_clock/cases.log | grep -E "^  (ok|MISS) "); \
	    if [ "$$verdict" = ok ]; then want="^  ok   u_store\.$$macro: [^;]*$$pattern[^;]*$$"; \
	    else want="^  MISS u_store\.$$macro: [^;]*; $$pattern$$"; fi; \
	    seen=$$(echo "$$line" | awk '{print $$1}'); reasons=$$(echo "$$line" | sed -n 's/^[^;]*; //p'); \
	    [ "$$seen" = ok ] && reasons=$$(echo "$$line" | grep -oE "$$pattern" | head -1); \
	    if [ $$(echo "$$line" | grep -c .) -eq 1 ] && echo "$$line" | grep -qE "$$want"; then outcome="as intended"; \
	    else outcome="NOT AS INTENDED, want $$verdict matching: $$pattern"; wrong=$$((wrong + 1)); fi; \
	    echo "  $$macro ($$purpose): $${seen:-no line}$${reasons:+, $$reasons}, $$outcome"; \
	  done < $(MACRO_CLOCK_CASES); \
	  lines=$$(grep -cE "^  (ok|MISS) " build/selftest/macro_clock/cases.log); \
	  if [ $$status -ne 1 ] || [ $$wrong -ne 0 ] || [ $$cases -eq 0 ] || [ $$lines -ne $$cases ]; then \
	    echo "check-macro-clock-selftest: FAIL, exit $$status, $$wrong of $$cases cases not as intended, $$lines macro lines"; exit 1; fi
	@echo "check-macro-clock-selftest: a layout without macros must be refused"
	@CHECK_DEF=tests/cases/clock/skewed.def $(MACRO_CLOCK_CHECK) > build/selftest/macro_clock/none.log 2>&1; \
	  status=$$?; grep "check_macro_clock:" build/selftest/macro_clock/none.log; \
	  if [ $$status -ne 2 ]; then echo "check-macro-clock-selftest: FAIL, a layout without macros was not refused"; exit 1; fi
	@echo "check-macro-clock-selftest: a missing layout must be refused"
	@CHECK_DEF=tests/cases/clock/absent.def $(MACRO_CLOCK_CHECK) > build/selftest/macro_clock/absent.log 2>&1; \
	  status=$$?; grep "check_macro_clock:" build/selftest/macro_clock/absent.log; \
	  if [ $$status -ne 2 ]; then echo "check-macro-clock-selftest: FAIL, a missing layout was not refused"; exit 1; fi
	@echo "check-macro-clock-selftest: PASS"

# Clock skew inside the detector
# Every pair of detector registers joined by a setup path is timed at the slow corner on the routed
# layout and its SPEF, and the worst launch arrival less capture arrival and CRPR must stay in the limit.
DETECTOR_PATTERN ?= u_viterbi.*
DETECTOR_SKEW_LIMIT ?= 20
DETECTOR_SKEW_CHECK = CHECK_LEFS="$(CHECK_LEFS)" CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
  CHECK_SLOW_LIBS="$(call flow_setting,SLOW_LIB_FILES)" DETECTOR_SKEW_LIMIT=$(DETECTOR_SKEW_LIMIT) \
  $(PNR_EXE) -exit -no_splash scripts/check_detector_skew.tcl

check-detector-skew: flow-tool
	mkdir -p $(CLOCK_CHECK_REPORTS)
	@CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef CHECK_SDC=$(FLOW_SDC) \
	  DETECTOR_PATTERN='$(DETECTOR_PATTERN)' $(DETECTOR_SKEW_CHECK) > $(CLOCK_CHECK_REPORTS)/detector_skew.log 2>&1; \
	  status=$$?; grep -E "^  |^check_detector_skew:" $(CLOCK_CHECK_REPORTS)/detector_skew.log \
	  | tee $(CLOCK_CHECK_REPORTS)/detector_skew.rpt; exit $$status

check-detector-skew-selftest: flow-tool
	@mkdir -p build/selftest/detector_skew
	@echo "check-detector-skew-selftest: a detector register clocked four buffers late must fail"
	@CHECK_DEF=tests/cases/clock/detector_skew.def CHECK_SDC=tests/cases/clock/skewed.sdc \
	  DETECTOR_PATTERN='u_viterbi.*' $(DETECTOR_SKEW_CHECK) > build/selftest/detector_skew/late.log 2>&1; \
	  status=$$?; grep -E "^check_detector_skew:|^  " build/selftest/detector_skew/late.log; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL, worst adverse skew .* (u_viterbi.late to u_viterbi.early)" \
	    build/selftest/detector_skew/late.log; then \
	    echo "check-detector-skew-selftest: FAIL, the late detector register was not failed"; exit 1; fi
	@echo "check-detector-skew-selftest: a missing SPEF must be refused"
	@CHECK_DEF=tests/cases/clock/detector_skew.def CHECK_SPEF=tests/cases/clock/absent.spef \
	  CHECK_SDC=tests/cases/clock/skewed.sdc $(DETECTOR_SKEW_CHECK) > build/selftest/detector_skew/absent.log 2>&1; \
	  status=$$?; grep "check_detector_skew:" build/selftest/detector_skew/absent.log; \
	  if [ $$status -ne 2 ]; then echo "check-detector-skew-selftest: FAIL, a missing SPEF was not refused"; exit 1; fi
	@echo "check-detector-skew-selftest: a missing layout must be refused"
	@CHECK_DEF=tests/cases/clock/absent.def CHECK_SDC=tests/cases/clock/skewed.sdc \
	  $(DETECTOR_SKEW_CHECK) > build/selftest/detector_skew/absent_def.log 2>&1; \
	  status=$$?; grep "check_detector_skew:" build/selftest/detector_skew/absent_def.log; \
	  if [ $$status -ne 2 ]; then echo "check-detector-skew-selftest: FAIL, a missing layout was not refused"; exit 1; fi
	@echo "check-detector-skew-selftest: PASS"

# Picture of the core clock tree by level
CLOCK_IMAGE_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_IMAGE_CLOCK ?= clk_core
CLOCK_IMAGE ?= $(FLOW_REPORTS)/clock_tree.png

clock-image:
	mkdir -p $(dir $(CLOCK_IMAGE))
	LAYOUT_DEF=$(CLOCK_IMAGE_DEF) LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT_CLOCK=$(CLOCK_IMAGE_CLOCK) LAYOUT_IMAGE=$(CLOCK_IMAGE) \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/clock_image.py > $(basename $(CLOCK_IMAGE)).log 2>&1 \
	  || { tail -5 $(basename $(CLOCK_IMAGE)).log; exit 1; }
	@grep -E "^clock image:|^  " $(basename $(CLOCK_IMAGE)).log

# SLVT share of a netlist
SLVT_NETLIST ?= $(FLOW_RESULTS)/6_final.v

check-slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_NETLIST)

check-slvt-selftest:
	@echo "check-slvt-selftest: a netlist of mostly SLVT cells must fail"
	@tclsh scripts/check_slvt.tcl tests/cases/slvt/mostly_slvt.v; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-slvt-selftest: FAIL, expected exit 1, got $$status"; exit 1; fi
	@echo "check-slvt-selftest: a hierarchical netlist must be refused"
	@tclsh scripts/check_slvt.tcl tests/cases/slvt/two_modules.v; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-slvt-selftest: FAIL, expected exit 2, got $$status"; exit 1; fi
	@echo "check-slvt-selftest: a missing netlist must be refused"
	@tclsh scripts/check_slvt.tcl tests/cases/slvt/absent.v; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-slvt-selftest: FAIL, expected exit 2, got $$status"; exit 1; fi
	@echo "check-slvt-selftest: PASS"

# Spare cells of a layout
# The final layout is compared with the placed one, where the spares were fixed. SPARE_ECO_USED names the
# spares that an ECO used, whose pins may then leave their tie and drive loads.
SPARE_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_REFERENCE_DEF ?= $(FLOW_RESULTS)/3_place.def
SPARE_ECO_USED ?=
SPARE_CHECK = CHECK_LEFS="$(CHECK_LEFS)" $(PNR_EXE) -exit -no_splash scripts/check_spares.tcl

check-spares: flow-tool
	mkdir -p $(FLOW_REPORTS)
	@CHECK_DEF=$(SPARE_DEF) CHECK_REFERENCE_DEF=$(SPARE_REFERENCE_DEF) CHECK_CONFIG=flow/config.mk \
	  CHECK_ECO_SPARES='$(SPARE_ECO_USED)' $(SPARE_CHECK) > $(FLOW_REPORTS)/spares_final.log 2>&1; \
	  status=$$?; grep -E "^  |^check_spares:" $(FLOW_REPORTS)/spares_final.log | tee $(FLOW_REPORTS)/spares_final.rpt; \
	  exit $$status

check-spares-placed: place
	mkdir -p $(FLOW_REPORTS)
	@CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_CONFIG=flow/config.mk \
	  $(SPARE_CHECK) > $(FLOW_REPORTS)/spares_place.log 2>&1; \
	  status=$$?; grep -E "^  |^check_spares:" $(FLOW_REPORTS)/spares_place.log | tee $(FLOW_REPORTS)/spares_place.rpt; \
	  exit $$status

# Run the check on a small layout and its edited copies
# The script writes the layouts and their settings. Each case names its layout, its reference or none, the
# spares an ECO used, the exit status it must give and a line its report must hold.
SPARE_SELFTEST = build/selftest/spares
comma := ,

define spare_case
	@echo "check-spares-selftest: $(2)"
	@CHECK_DEF=$(SPARE_SELFTEST)/$(3).def $(if $(4),CHECK_REFERENCE_DEF=$(SPARE_SELFTEST)/$(4).def) \
	  CHECK_ECO_SPARES='$(5)' CHECK_CONFIG=$(SPARE_SELFTEST)/config.mk \
	  $(SPARE_CHECK) > $(SPARE_SELFTEST)/$(1).log 2>&1; \
	  status=$$?; awk '/MISS|^check_spares: (PASS|FAIL)/ {print; kept = 1; next} /^    / && kept {print; next} {kept = 0}' \
	    $(SPARE_SELFTEST)/$(1).log | sed 's/^/  /'; \
	  if [ $$status -ne $(6) ] || ! grep -qE -- '$(7)' $(SPARE_SELFTEST)/$(1).log; then \
	    echo "check-spares-selftest: FAIL, case $(1) gave exit $$status, not $(6) with '$(7)'"; exit 1; fi
endef

check-spares-selftest: flow-tool $(PLATFORM_STAMP)
	@rm -rf $(SPARE_SELFTEST)
	@python3 tests/cases/spares/make_cases.py $(SPARE_SELFTEST)
	$(call spare_case,base,the intact layout must pass,base,,,0,^check_spares: PASS)
	$(call spare_case,base_reference,the intact layout must pass against itself,base,base,,0,spares kept +44 of 44 .* ok$$)
	$(call spare_case,missing_slot,a module without its ao21 must fail,missing_slot,,,1,MISS module spare_01: no ao21$$)
	$(call spare_case,threshold_swap,a spare nand taken to RVT must fail,threshold_swap,base,,1,spare_02_nand: master NAND2x1_ASAP7_75t_R$(comma) was NAND2x1_ASAP7_75t_L)
	$(call spare_case,moved,a spare buffer four sites east must fail,moved,base,,1,spare_02_buf: moved by 0.216$(comma) 0.000 um)
	$(call spare_case,added,a spare missing from the placed layout must fail,base,without_nor,,1,spares added +1 .* MISS$$)
	$(call spare_case,removed,a spare removed after placement must fail,without_nor,base,,1,spares kept +43 of 44 .* MISS$$)
	$(call spare_case,unfixed,a spare no longer fixed must fail,unfixed,base,,1,spare_03_oa21: status PLACED$(comma) was FIXED)
	$(call spare_case,beyond_reach,a flop over 60 um from every module must fail,beyond_reach,,,1,u_fir.far_reg [0-9.]+ um from spare_0)
	$(call spare_case,unit_share,a control unit of three times its cells must fail its share,unit_share,,,1,register_port modules +1 of 4.* MISS$$)
	$(call spare_case,tie_fanout,a tie that drives two modules must fail its fan-out,tie_fanout,,,1,MISS tie spare_00_tie: 44 inputs$(comma) over the fan-out of 24)
	$(call spare_case,tie_distance,a spare xor 12 um east of its tie must fail,tie_distance,,,1,MISS tie spare_00_tie: 2 inputs beyond 10 um)
	$(call spare_case,functional_input,a spare nand input on a functional net must fail,functional_input,,,1,spare_00_nand/A on functional net u_fir.n1)
	$(call spare_case,clock,a spare register clocked from a functional net must fail,clock,,,1,spare_03_reg/CLK from u_fir.logic_0)
	$(call spare_case,share,too few spares for the share must fail,share,,,1,spare share +44 of 245.* MISS$$)
	$(call spare_case,eco_unlisted,a spare inverter used by an unlisted ECO must fail,eco,base,,1,spare_00_inv0/Y drives 1 loads on u_fir.eco)
	$(call spare_case,eco_listed,the same inverter listed as used by the ECO must pass,eco,base,spare_00_inv0,0,^check_spares: PASS)
	$(call spare_case,chain,a spare register driving the next scan input must pass,chain,,,0,^check_spares: PASS)
	$(call spare_case,register_load,a spare register driving logic must fail,register_load,,,1,spare_01_reg/QN drives 1 loads on spare_01_out)
	$(call spare_case,no_spare,a layout without spares must be refused,no_spare,,,2,FAIL$(comma) cannot check: no spare in)
	$(call spare_case,absent,a missing layout must be refused,absent,base,,2,FAIL$(comma) cannot check: cannot read)
	$(call spare_case,absent_reference,a missing reference must be refused,base,absent,,2,FAIL$(comma) cannot check: cannot read)
	@echo "check-spares-selftest: PASS"

# Hand-off views of the finished block
# Each timing view and each budget reference comes from a session with only its own corner loaded.
# Earlier releases' views are built at their own commits (make release-views, flow/releases.mk).
HANDOFF_VARIANT ?= base
HANDOFF_FINAL ?= final
HANDOFF_DIR = build/handoff
HANDOFF_RESULTS = $(FLOW_WORK)/results/asap7/hyades_eq/$(HANDOFF_VARIANT)
HANDOFF_LOGS = $(FLOW_WORK)/logs/asap7/hyades_eq/$(HANDOFF_VARIANT)
HANDOFF_ORFS = $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT)
HANDOFF_RECORDS = $(FLOW_REPORTS)/handoff_$(HANDOFF_VARIANT)
HANDOFF_MODES = func shift
HANDOFF_LAYOUT = $(HANDOFF_RESULTS)/6_final.odb

handoff: $(HANDOFF_FINAL)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_RECORDS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_RECORDS)
	for corner in slow fast; do \
	  $(HANDOFF_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=7_handoff_$$corner \
	    HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CORNERS=$$corner HANDOFF_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    HANDOFF_SDC=$(abspath constraints/hyades_eq_func.sdc) > /dev/null || { tail -20 $(HANDOFF_LOGS)/7_handoff_$$corner.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF_LOGS)/7_handoff_$$corner.log; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow fast; do \
	    stem=7_reference_$${mode}_$$corner; \
	    $(HANDOFF_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/port_reference.tcl) RUN_LOG_NAME_STEM=$$stem \
	      HANDOFF_CORNERS=$$corner HANDOFF_SDC=$(abspath constraints/hyades_eq_$$mode.sdc) \
	      HANDOFF_RECORD=$(abspath $(HANDOFF_RECORDS))/$$stem.txt > /dev/null || { tail -20 $(HANDOFF_LOGS)/$$stem.log; exit 1; }; \
	    grep "^port_reference:" $(HANDOFF_LOGS)/$$stem.log; \
	  done; \
	  tclsh scripts/write_handoff_sdc.tcl constraints/hyades_eq_$$mode.sdc $(HANDOFF_DIR)/hyades_eq_$$mode.sdc \
	    "$(HANDOFF_LAYOUT) (sha256 $$(sha256sum $(HANDOFF_LAYOUT) | cut -c1-16)), built at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
	    $(HANDOFF_RECORDS)/7_reference_$${mode}_slow.txt $(HANDOFF_RECORDS)/7_reference_$${mode}_fast.txt || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/hyades_eq.gds
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/hyades_eq.spef
	@ls -l $(HANDOFF_DIR)

# Hand-off checks
# The views in HANDOFF_VIEWS are read as an integrator would: the standalone constraints against the
# project's on the final layout, the abstract and Liberty in a top, the netlist with its SPEF under each
# standalone constraint file, and the abstract against the GDS.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECKS ?= $(FLOW_REPORTS)/handoff_check_$(HANDOFF_VARIANT)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= slow fast
HANDOFF_PORTS = smp_rd0[0] smp_rd1[23] eq_sample[0] eq_decision[3] hz_head[0] hz_switch hz_ready \
  reg_addr[7] reg_wdata[0] reg_ack reg_rdata[0] scan_in[7] scan_out[0]
READBACK_CHECK = READBACK_DIR=$(HANDOFF_VIEWS) READBACK_TOP=tests/cases/handoff/hyades_top.v \
  READBACK_LEFS="$(filter-out %fakeram_256x64.lef,$(CHECK_LEFS))" READBACK_SITE=asap7sc7p5t \
  READBACK_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl READBACK_RC=$(PLATFORM_DIR)/setRC.tcl \
  $(PNR_EXE) -exit -no_splash scripts/handoff_readback.tcl

.PHONY: handoff-check handoff-sdc-check handoff-readback handoff-lef-check handoff-pin-check handoff-check-selftest

handoff-check: handoff-sdc-check handoff-readback handoff-lef-check handoff-pin-check
	@echo "handoff-check: PASS"

# Port slack of the standalone and the project constraints, one mode and corner a session
handoff-sdc-check: flow-tool
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for mode in $(HANDOFF_CHECK_MODES); do \
	  for corner in slow fast; do \
	    for source in project standalone; do \
	      sdc=constraints/hyades_eq_$$mode.sdc; [ $$source = standalone ] && sdc=$(HANDOFF_VIEWS)/hyades_eq_$$mode.sdc; \
	      test -f $$sdc || { echo "handoff-sdc-check: FAIL, no $$sdc; run make handoff"; exit 1; }; \
	      stem=8_slack_$${mode}_$${corner}_$$source; \
	      $(HANDOFF_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/port_slack.tcl) RUN_LOG_NAME_STEM=$$stem \
	        HANDOFF_CORNERS=$$corner HANDOFF_SDC=$$(realpath -s $$sdc) HANDOFF_PORTS="$(HANDOFF_PORTS)" \
	        HANDOFF_RECORD=$(abspath $(HANDOFF_CHECKS))/$$stem.txt HANDOFF_REPORT=$(abspath $(HANDOFF_CHECKS))/$$stem.rpt \
	        > /dev/null || { tail -20 $(HANDOFF_LOGS)/$$stem.log; echo "handoff-sdc-check: FAIL, $$stem did not run"; exit 1; }; \
	    done; \
	    if diff $(HANDOFF_CHECKS)/8_slack_$${mode}_$${corner}_project.txt $(HANDOFF_CHECKS)/8_slack_$${mode}_$${corner}_standalone.txt \
	      > $(HANDOFF_CHECKS)/8_slack_$${mode}_$${corner}.diff; then \
	      echo "handoff-sdc-check: $$mode at $$corner, $$(wc -l < $(HANDOFF_CHECKS)/8_slack_$${mode}_$${corner}_project.txt) ports, same slack"; \
	    else \
	      failed=$$((failed + 1)); echo "handoff-sdc-check: $$mode at $$corner, slack differs (port corner setup hold):"; \
	      sed 's/^/  /' $(HANDOFF_CHECKS)/8_slack_$${mode}_$${corner}.diff; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff-sdc-check: FAIL, $$failed differ"; exit 1; fi
	@echo "handoff-sdc-check: PASS"

# Abstract and Liberty in a top, then the netlist and SPEF under each mode's constraints, one corner and mode a session
NETLIST_CHECK = READBACK_DIR=$(HANDOFF_VIEWS) READBACK_PINS=$(HANDOFF_CHECKS)/readback_pins.txt \
  $(PNR_EXE) -exit -no_splash scripts/handoff_netlist.tcl

handoff-readback: flow-tool
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/lef_pins.py $(HANDOFF_VIEWS)/hyades_eq.lef $(HANDOFF_CHECKS)/readback_pins.txt "$(HANDOFF_VIEWS)/hyades_eq.lef" \
	  || { rm -f $(HANDOFF_CHECKS)/readback_pins.txt; echo "handoff-readback: FAIL, no pin list of $(HANDOFF_VIEWS)/hyades_eq.lef"; exit 1; }
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
	  libs="$(call flow_setting,SLOW_LIB_FILES)"; [ $$corner = fast ] && libs="$(call flow_setting,FAST_LIB_FILES)"; \
	  READBACK_CORNER=$$corner READBACK_LIBS="$$(echo $$libs | tr ' ' '\n' | grep -v fakeram_256x64 | tr '\n' ' ')" \
	    READBACK_REPORT=$(HANDOFF_CHECKS)/readback_$$corner.rpt \
	    $(READBACK_CHECK) > $(HANDOFF_CHECKS)/readback_$$corner.log 2>&1; status=$$?; \
	  grep "^readback:" $(HANDOFF_CHECKS)/readback_$$corner.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(HANDOFF_CHECKS)/readback_$$corner.log; echo "handoff-readback: FAIL at $$corner"; exit 1; fi; \
	  for mode in $(HANDOFF_CHECK_MODES); do \
	    stem=readback_netlist_$${mode}_$$corner; \
	    READBACK_CORNER=$$corner READBACK_MODE=$$mode READBACK_LIBS="$$libs" READBACK_REPORT=$(HANDOFF_CHECKS)/$$stem.rpt \
	      $(NETLIST_CHECK) > $(HANDOFF_CHECKS)/$$stem.log 2>&1; status=$$?; \
	    grep "^readback:" $(HANDOFF_CHECKS)/$$stem.log; \
	    if [ $$status -ne 0 ]; then tail -3 $(HANDOFF_CHECKS)/$$stem.log; echo "handoff-readback: FAIL, $$mode at $$corner"; exit 1; fi; \
	  done; \
	done
	@unread="hyades_eq.gds (read by handoff-lef-check)"; \
	  for view in slow.lib fast.lib func.sdc shift.sdc; do \
	    case " $(HANDOFF_CHECK_CORNERS) $(HANDOFF_CHECK_MODES) " in *" $${view%.*} "*) ;; *) unread="$$unread, hyades_eq_$$view";; esac; \
	  done; \
	  [ -n "$(strip $(HANDOFF_CHECK_MODES))" ] || unread="$$unread, hyades_eq.v, hyades_eq.spef"; \
	  echo "handoff-readback: read the views of $(HANDOFF_VIEWS) at $(HANDOFF_CHECK_CORNERS) with the $(HANDOFF_CHECK_MODES) constraints, not $$unread"
	@echo "handoff-readback: PASS"

# Abstract against the GDS
handoff-lef-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@COMPARE_LEF=$(HANDOFF_VIEWS)/hyades_eq.lef COMPARE_GDS=$(HANDOFF_VIEWS)/hyades_eq.gds \
	  COMPARE_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/compare_lef_gds.py > $(HANDOFF_CHECKS)/lef_gds.log 2>&1; status=$$?; \
	  grep "^compare_lef_gds:" $(HANDOFF_CHECKS)/lef_gds.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^compare_lef_gds: PASS" $(HANDOFF_CHECKS)/lef_gds.log; then \
	    tail -3 $(HANDOFF_CHECKS)/lef_gds.log; echo "handoff-lef-check: FAIL"; exit 1; fi
	@echo "handoff-lef-check: PASS"

# Pins and outline of the abstract against release 1.6
# Every pin must keep the place, layer, direction and use that it had in release 1.6, which kept those of
# releases 1.5 back to 1.1 (tests/cases/handoff/release_1.2_pins.txt to release_1.5_pins.txt).
HANDOFF_PIN_RELEASE = 1.6
HANDOFF_PIN_REFERENCE = tests/cases/handoff/release_$(HANDOFF_PIN_RELEASE)_pins.txt

handoff-pin-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 scripts/lef_pins.py $(HANDOFF_VIEWS)/hyades_eq.lef $(HANDOFF_CHECKS)/pins.txt "$(HANDOFF_VIEWS)/hyades_eq.lef" \
	  || { echo "handoff-pin-check: FAIL, no pin list of $(HANDOFF_VIEWS)/hyades_eq.lef"; exit 1; }
	@if diff <(grep -v "^#" $(HANDOFF_PIN_REFERENCE)) <(grep -v "^#" $(HANDOFF_CHECKS)/pins.txt) > $(HANDOFF_CHECKS)/pins.diff; then \
	  echo "handoff-pin-check: PASS, outline and $$(grep -c " direction " $(HANDOFF_CHECKS)/pins.txt) pins as in release $(HANDOFF_PIN_RELEASE)"; \
	else \
	  echo "handoff-pin-check: differences from release $(HANDOFF_PIN_RELEASE) (< release $(HANDOFF_PIN_RELEASE), > $(HANDOFF_VIEWS)):"; \
	  grep "^[<>]" $(HANDOFF_CHECKS)/pins.diff | sed 's/^/  /'; \
	  echo "handoff-pin-check: FAIL, $$(grep -c "^[<>]" $(HANDOFF_CHECKS)/pins.diff) lines differ"; exit 1; \
	fi

# Each check on broken views must fail
HANDOFF_BROKEN = build/selftest/handoff

handoff-check-selftest: flow-tool
	@test -f $(HANDOFF_DIR)/hyades_eq.lef || { echo "handoff-check-selftest: FAIL, no views in $(HANDOFF_DIR); run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_BROKEN)
	@for kind in reference arrival pin parasitics port cell shift_clock; do \
	  mkdir -p $(HANDOFF_BROKEN)/$$kind; \
	  for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath -s $$view) $(HANDOFF_BROKEN)/$$kind/; done; \
	done
	@echo "handoff-check-selftest: swapped core clock references must give other slack"
	@rm $(HANDOFF_BROKEN)/reference/hyades_eq_func.sdc
	@python3 tests/cases/handoff/break_views.py reference $(HANDOFF_DIR)/hyades_eq_func.sdc $(HANDOFF_BROKEN)/reference/hyades_eq_func.sdc
	@$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_VIEWS=$(HANDOFF_BROKEN)/reference \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/reference/checks HANDOFF_CHECK_MODES=func > $(HANDOFF_BROKEN)/reference.log 2>&1; \
	  status=$$?; grep "^handoff-sdc-check:" $(HANDOFF_BROKEN)/reference.log; \
	  if [ $$status -eq 0 ] || ! grep -q "slack differs" $(HANDOFF_BROKEN)/reference.log; then \
	    echo "handoff-check-selftest: FAIL, the swapped references were not found"; exit 1; fi
	@echo "handoff-check-selftest: a core clock 600 ps late must miss its input budget"
	@rm $(HANDOFF_BROKEN)/arrival/hyades_eq_func.sdc
	@python3 tests/cases/handoff/break_views.py arrival $(HANDOFF_DIR)/hyades_eq_func.sdc $(HANDOFF_BROKEN)/arrival/hyades_eq_func.sdc
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_VIEWS=$(HANDOFF_BROKEN)/arrival \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/arrival/checks > $(HANDOFF_BROKEN)/arrival.log 2>&1; \
	  status=$$?; grep -E "^readback: .*FAIL|^handoff-readback:" $(HANDOFF_BROKEN)/arrival.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^readback: FAIL at slow" $(HANDOFF_BROKEN)/arrival.log; then \
	    echo "handoff-check-selftest: FAIL, the late arrival was not failed"; exit 1; fi
	@echo "handoff-check-selftest: a moved pin must differ from the GDS"
	@rm $(HANDOFF_BROKEN)/pin/hyades_eq.lef
	@python3 tests/cases/handoff/break_views.py pin $(HANDOFF_DIR)/hyades_eq.lef $(HANDOFF_BROKEN)/pin/hyades_eq.lef
	@$(MAKE) --no-print-directory handoff-lef-check HANDOFF_VIEWS=$(HANDOFF_BROKEN)/pin \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/pin/checks > $(HANDOFF_BROKEN)/pin.log 2>&1; \
	  status=$$?; grep -E "MISS|FAIL" $(HANDOFF_BROKEN)/pin.log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q "MISS pin" $(HANDOFF_BROKEN)/pin.log; then \
	    echo "handoff-check-selftest: FAIL, the moved pin was not found"; exit 1; fi
	@echo "handoff-check-selftest: a moved pin must differ from release $(HANDOFF_PIN_RELEASE)"
	@$(MAKE) --no-print-directory handoff-pin-check HANDOFF_VIEWS=$(HANDOFF_BROKEN)/pin \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/pin/checks > $(HANDOFF_BROKEN)/pin_list.log 2>&1; \
	  status=$$?; grep -E "^  [<>]|FAIL" $(HANDOFF_BROKEN)/pin_list.log | head -3; \
	  if [ $$status -eq 0 ] || ! grep -q "^  [<>] pin .* rect " $(HANDOFF_BROKEN)/pin_list.log; then \
	    echo "handoff-check-selftest: FAIL, the moved pin was not found in the pin list"; exit 1; fi
	@echo "handoff-check-selftest: a loaded net without parasitics must fail the annotation"
	@rm $(HANDOFF_BROKEN)/parasitics/hyades_eq.spef
	@python3 tests/cases/handoff/break_views.py parasitics $(HANDOFF_DIR)/hyades_eq.spef $(HANDOFF_BROKEN)/parasitics/hyades_eq.spef
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_VIEWS=$(HANDOFF_BROKEN)/parasitics \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/parasitics/checks HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_MODES=func \
	  > $(HANDOFF_BROKEN)/parasitics.log 2>&1; \
	  status=$$?; grep -E "^readback: (SPEF|  no parasitics)|^handoff-readback:" $(HANDOFF_BROKEN)/parasitics.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^readback: SPEF .*: FAIL, loaded nets without parasitics 1," $(HANDOFF_BROKEN)/parasitics.log; then \
	    echo "handoff-check-selftest: FAIL, the net without parasitics was not found"; exit 1; fi
	@echo "handoff-check-selftest: a renamed netlist port must differ from the abstract and Liberty"
	@rm $(HANDOFF_BROKEN)/port/hyades_eq.v
	@python3 tests/cases/handoff/break_views.py port $(HANDOFF_DIR)/hyades_eq.v $(HANDOFF_BROKEN)/port/hyades_eq.v
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_VIEWS=$(HANDOFF_BROKEN)/port \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/port/checks HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_MODES=func \
	  > $(HANDOFF_BROKEN)/port.log 2>&1; \
	  status=$$?; grep -E "^readback: (port|ports|SPEF .* not in)|^handoff-readback:" $(HANDOFF_BROKEN)/port.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^readback: ports of .*: FAIL, 2 differ" $(HANDOFF_BROKEN)/port.log \
	    || ! grep -q "^readback: SPEF .*: FAIL, 1 of its [0-9]* nets are not in the netlist" $(HANDOFF_BROKEN)/port.log; then \
	    echo "handoff-check-selftest: FAIL, the renamed port was not found"; exit 1; fi
	@echo "handoff-check-selftest: a connected cell without Liberty must fail"
	@rm $(HANDOFF_BROKEN)/cell/hyades_eq.v
	@python3 tests/cases/handoff/break_views.py cell $(HANDOFF_DIR)/hyades_eq.v $(HANDOFF_BROKEN)/cell/hyades_eq.v
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_VIEWS=$(HANDOFF_BROKEN)/cell \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/cell/checks HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_MODES=func \
	  > $(HANDOFF_BROKEN)/cell.log 2>&1; \
	  status=$$?; grep -E "^readback: FAIL|^handoff-readback:" $(HANDOFF_BROKEN)/cell.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^readback: FAIL, BUFx2_ASAP7_75t_unknown has no Liberty" $(HANDOFF_BROKEN)/cell.log; then \
	    echo "handoff-check-selftest: FAIL, the cell without Liberty was not found"; exit 1; fi
	@echo "handoff-check-selftest: shift clocks of 100 ps must miss setup"
	@rm $(HANDOFF_BROKEN)/shift_clock/hyades_eq_shift.sdc
	@python3 tests/cases/handoff/break_views.py shift_clock $(HANDOFF_DIR)/hyades_eq_shift.sdc $(HANDOFF_BROKEN)/shift_clock/hyades_eq_shift.sdc
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_VIEWS=$(HANDOFF_BROKEN)/shift_clock \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/shift_clock/checks HANDOFF_CHECK_CORNERS=slow HANDOFF_CHECK_MODES=shift \
	  > $(HANDOFF_BROKEN)/shift_clock.log 2>&1; \
	  status=$$?; grep -E "^readback: (read .*shift.sdc|shift at)|^handoff-readback:" $(HANDOFF_BROKEN)/shift_clock.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^readback: shift at slow, setup slack -.*: FAIL" $(HANDOFF_BROKEN)/shift_clock.log; then \
	    echo "handoff-check-selftest: FAIL, the short shift clock was not failed"; exit 1; fi
	@echo "handoff-check-selftest: missing views must fail"
	@$(MAKE) --no-print-directory handoff-readback handoff-lef-check HANDOFF_VIEWS=$(HANDOFF_BROKEN)/absent \
	  HANDOFF_CHECKS=$(HANDOFF_BROKEN)/absent > $(HANDOFF_BROKEN)/absent.log 2>&1; \
	  status=$$?; grep -E "FAIL" $(HANDOFF_BROKEN)/absent.log | head -3; \
	  if [ $$status -eq 0 ]; then echo "handoff-check-selftest: FAIL, missing views passed"; exit 1; fi
	@echo "handoff-check-selftest: PASS"
