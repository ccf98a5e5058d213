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
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk

# The stock flow runs each stage again when any file is newer, so it is called step by step here.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: unit-paths floorplan place place-report check-floorplan check-floorplan-selftest flow-tool FORCE

flow-tool:
	@test -n "$(PNR_EXE)" || { echo "flow: PNR_EXE is not set; include tools/tools.mk"; exit 1; }
	@test -n "$(PLATFORM_DIR)" || { echo "flow: PLATFORM_DIR is not set; include flow/platform.mk"; exit 1; }

# Stamp inputs by content
# A stamp is rewritten only when the checksums change, so a stage runs again on new content, not on new dates.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "tool $(PNR_EXE) platform $(PLATFORM_DIR) cores $(NUM_CORES)"; sha256sum $($(call upper,$*)_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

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
