# Power split of a sign-off run

# The layout tool can't read the database that sign-off writes, since its schema is older, so the DEF that
# sign-off writes from the same database is read instead. Sign-off's port loads are read as well, because
# without them the output port buffers lose more than half of their power.
POWER_RUN ?= build/signoff/hyades_eq
POWER_DATABASE ?= $(POWER_RUN)/layout/final.def
POWER_SPEF ?= $(POWER_RUN)/parasitics/SS.spef
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_PORTS ?= $(POWER_RUN)/power/ports.sdc
POWER_INSTANCES ?= $(POWER_RUN)/power/instances.tsv
POWER_FIGURES ?= $(POWER_RUN)/report.json
POWER_NAME ?= power_split

.PHONY: power-split power-split-run power-split-selftest

power-split: flow-tool $(PLATFORM_STAMP)
	@$(MAKE) --no-print-directory power-split-run

power-split-run: flow-tool
	@mkdir -p $(FLOW_REPORTS)
	@set -o pipefail; $(ORFS) run RUN_SCRIPT=$(abspath flow/power_split.tcl) RUN_LOG_NAME_STEM=$(POWER_NAME) \
	  POWER_DATABASE=$(abspath $(POWER_DATABASE)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) POWER_PORTS=$(abspath $(POWER_PORTS)) \
	  POWER_INSTANCES=$(if $(POWER_INSTANCES),$(abspath $(POWER_INSTANCES))) \
	  POWER_FIGURES=$(if $(POWER_FIGURES),$(abspath $(POWER_FIGURES))) \
	  POWER_REPORT=$(abspath $(FLOW_REPORTS)/$(POWER_NAME)) | grep --line-buffered -E "^(power_split:|Error)" \
	  || { echo "power-split: FAIL, see $(FLOW_LOGS)/$(POWER_NAME).log"; exit 1; }

# Run the split on a small layout
# The intact case must pass with the groups it was drawn with. It must fail with one register's clock pin
# left out of the activity, with its clock gate moved off the tree, without its parasitics, and against a
# sign-off table 1% off, while a table 0.05% off passes.
POWER_CASES = tests/cases/power
POWER_SELFTEST ?= build/selftest/power
POWER_SELFTEST_RUN = $(MAKE) --no-print-directory power-split-run FLOW_WORK=$(POWER_SELFTEST) \
  POWER_DATABASE=$(POWER_CASES)/small.def POWER_SPEF=$(POWER_CASES)/small.spef \
  POWER_ACTIVITY=$(POWER_CASES)/small_activity.tcl POWER_PORTS=$(POWER_CASES)/small_ports.sdc \
  POWER_INSTANCES= POWER_FIGURES=
POWER_GROUPS = macro_clock_pin 1, macro_other_pins 1, macro_leakage 1, clock_buffers 4, clock_gates 1, \
  registers 4, hold_buffers 1, repair_buffers 2, combinational 4, physical 2

power-split-selftest: flow-tool $(PLATFORM_STAMP)
	@mkdir -p $(POWER_SELFTEST)
	@echo "power-split-selftest: the intact layout must pass"
	@$(POWER_SELFTEST_RUN) POWER_NAME=intact > $(POWER_SELFTEST)/intact.log 2>&1; \
	  status=$$?; grep -E "instances by group|PASS|FAIL" $(POWER_SELFTEST)/intact.log; \
	  if [ $$status -ne 0 ] || ! grep -q "instances by group: $(POWER_GROUPS)$$" $(POWER_SELFTEST)/intact.log; then \
	    echo "power-split-selftest: FAIL, the intact layout did not pass with its groups"; exit 1; fi
	@echo "power-split-selftest: a register clock pin without activity must fail"
	@grep -v 'u_fir.sum_reg.CLK)' $(POWER_CASES)/small_activity.tcl > $(POWER_SELFTEST)/activity_cut.tcl
	@if cmp -s $(POWER_CASES)/small_activity.tcl $(POWER_SELFTEST)/activity_cut.tcl; then \
	  echo "power-split-selftest: FAIL, the cut changed nothing"; exit 1; fi
	@$(POWER_SELFTEST_RUN) POWER_NAME=activity_cut POWER_ACTIVITY=$(POWER_SELFTEST)/activity_cut.tcl \
	  > $(POWER_SELFTEST)/activity_cut.log 2>&1; \
	  status=$$?; grep "FAIL" $(POWER_SELFTEST)/activity_cut.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, 1 of .* pins have no activity .* u_fir.sum_reg/CLK" $(POWER_SELFTEST)/activity_cut.log; then \
	    echo "power-split-selftest: FAIL, the pin without activity was not failed"; exit 1; fi
	@echo "power-split-selftest: a clock gate off the tree must fail"
	@sed 's/ ( u_fir.u_gate CLK )//; s/^- enable ( PIN enable )/& ( u_fir.u_gate CLK )/' \
	  $(POWER_CASES)/small.def > $(POWER_SELFTEST)/gate_off.def
	@$(POWER_SELFTEST_RUN) POWER_NAME=gate_off POWER_DATABASE=$(POWER_SELFTEST)/gate_off.def \
	  > $(POWER_SELFTEST)/gate_off.log 2>&1; \
	  status=$$?; grep "FAIL" $(POWER_SELFTEST)/gate_off.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, 1 instances could not be assigned .* u_fir.u_gate (a clock gate that no clock port reaches)" \
	    $(POWER_SELFTEST)/gate_off.log; then \
	    echo "power-split-selftest: FAIL, the clock gate off the tree was not failed"; exit 1; fi
	@echo "power-split-selftest: a missing SPEF must fail"
	@$(POWER_SELFTEST_RUN) POWER_NAME=absent POWER_SPEF=$(POWER_CASES)/absent.spef > $(POWER_SELFTEST)/absent.log 2>&1; \
	  status=$$?; grep "FAIL" $(POWER_SELFTEST)/absent.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, cannot read .*absent.spef" $(POWER_SELFTEST)/absent.log; then \
	    echo "power-split-selftest: FAIL, the missing SPEF was not failed"; exit 1; fi
	@echo "power-split-selftest: a sign-off table 1% off must fail, and one 0.05% off must pass"
	@for case in off:1.01 near:1.0005; do \
	  awk -F, -v scale=$${case#*:} '$$1 == "power" && $$2 == "total" { print "instance\tcell\ttotal_w"; \
	    for (row = 1; row <= $$3; row++) printf "cell%d\tcell\t%.9g\n", row, row == 1 ? $$NF * 1e-3 * scale : 0 }' \
	    $(POWER_SELFTEST)/reports/intact.csv > $(POWER_SELFTEST)/table_$${case%%:*}.tsv; \
	done
	@test -s $(POWER_SELFTEST)/table_off.tsv || { echo "power-split-selftest: FAIL, no total in the intact table"; exit 1; }
	@$(POWER_SELFTEST_RUN) POWER_NAME=table_off POWER_INSTANCES=$(POWER_SELFTEST)/table_off.tsv \
	  > $(POWER_SELFTEST)/table_off.log 2>&1; \
	  status=$$?; grep "FAIL" $(POWER_SELFTEST)/table_off.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL, the total differs from sign-off's table by more than 0.1%" \
	    $(POWER_SELFTEST)/table_off.log; then \
	    echo "power-split-selftest: FAIL, the table 1% off was not failed"; exit 1; fi
	@$(POWER_SELFTEST_RUN) POWER_NAME=table_near POWER_INSTANCES=$(POWER_SELFTEST)/table_near.tsv \
	  > $(POWER_SELFTEST)/table_near.log 2>&1; \
	  status=$$?; grep -E "table|PASS|FAIL" $(POWER_SELFTEST)/table_near.log; \
	  if [ $$status -ne 0 ]; then echo "power-split-selftest: FAIL, the table 0.05% off was failed"; exit 1; fi
	@echo "power-split-selftest: PASS"
