# Team tools

SYNTH ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM ?= poppy
EQUIV ?= eqcheck

DESIGN_TOP ?= hyades_eq
PLATFORM_STAMP ?= build/platform/asap7.done

# RTL from design.json, else every file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES :=
endif

# Slow-corner views of every threshold, with the macro last for its units
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(LIBERTY_DIR)/fakeram_256x64.lib
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC ?= constraints/hyades_eq_func.sdc
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_PARAMETERS ?=
SYNTH_LEAK_PRICE ?= 0.15

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(PLATFORM_STAMP) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(wildcard design.json)
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL files"; exit 1; }
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(DESIGN_TOP) from $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=$(SYNTH_SDC) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	    SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	    status=$$?; \
	    grep -E "^(ERROR|Warning)|FLOW-04[0-2]|PROOF-001|^synth:" $(SYNTH_DIR)/synth.log | head -40; \
	    if [ $$status -ne 0 ]; then echo "synth: FAIL, exit $$status"; exit $$status; fi
	@cat $(SYNTH_DIR)/counts.txt

# Synthesis of a small module onto the spare cells alone
# SPARE_SYNTH_FILES hold the module SPARE_SYNTH_TOP, SPARE_SYNTH_CELLS name the masters that it may
# use, and the netlist is written to SPARE_SYNTH_DIR/SPARE_SYNTH_TOP.v. The metal-only ECO maps its
# patch with it.
SPARE_SYNTH_TOP ?= patch
SPARE_SYNTH_FILES ?=
SPARE_SYNTH_DIR ?= build/spare_synth
SPARE_SYNTH_CELLS ?=

.PHONY: spare-synth
spare-synth: $(PLATFORM_STAMP)
	@test -n "$(strip $(SPARE_SYNTH_FILES))" || { echo "spare-synth: FAIL, no SPARE_SYNTH_FILES"; exit 1; }
	@test -n "$(strip $(SPARE_SYNTH_CELLS))" || { echo "spare-synth: FAIL, no SPARE_SYNTH_CELLS"; exit 1; }
	@rm -rf $(SPARE_SYNTH_DIR)
	@mkdir -p $(SPARE_SYNTH_DIR)
	@SPARE_SYNTH_TOP=$(SPARE_SYNTH_TOP) SPARE_SYNTH_DIR=$(SPARE_SYNTH_DIR) SPARE_SYNTH_FILES="$(SPARE_SYNTH_FILES)" \
	    SPARE_SYNTH_CELLS="$(SPARE_SYNTH_CELLS)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(SYNTH) --run-record $(SPARE_SYNTH_DIR)/run.json tools/spare_synth.tcl > $(SPARE_SYNTH_DIR)/synth.log 2>&1; \
	    status=$$?; grep -E "^(ERROR|Error|Warning)|^spare_synth:" $(SPARE_SYNTH_DIR)/synth.log | head -20; \
	    if [ $$status -ne 0 ] || [ ! -s $(SPARE_SYNTH_DIR)/$(SPARE_SYNTH_TOP).v ]; then \
	        tail -5 $(SPARE_SYNTH_DIR)/synth.log; echo "spare-synth: FAIL, exit $$status"; exit 1; fi

# Equivalence check of the last netlist against the RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. An x of the RTL
# must match any value (golden_x free): the reference's x findings are the
# parallel multiplexers' defaults of registers without a final else, which the
# hold multiplexer after them never selects.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = $(realpath build)/eqcheck
EQCHECK_LIBS = $(realpath $(SYNTH_LIBS))
EQCHECK_REMOVED_PORTS ?= scan_out
EQCHECK_GOLDEN_X ?= free
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

equivalence: $(EQUIV_NETLIST) $(PLATFORM_STAMP)
	@test -d "$(realpath build)" || { echo "eqcheck: FAIL, no build folder"; exit 1; }
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files, without $(EQCHECK_REMOVED_PORTS)"
	@$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) \
	    --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v \
	    $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/reference.log; echo "eqcheck: FAIL, no reference"; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/reference.findings \
	    | sed 's/^/eqcheck: RTL finding: /' || true
	@echo "eqcheck: golden_x $(EQCHECK_GOLDEN_X)"
	@echo "eqcheck: copying $(EQUIV_NETLIST) without $(EQCHECK_REMOVED_PORTS)"
	@PORTS="$(EQCHECK_REMOVED_PORTS)" perl -0pe 'for my $$p (split " ", $$ENV{PORTS}) { \
	    s/(module\s+\S+\s*\([^;]*?)\s*,\s*\Q$$p\E\b/$$1/; \
	    s/^(\s*)output(\s*\[\d+:\d+\])?\s+\Q$$p\E\s*;/$$1wire$$2 $$p;/m }' \
	    $(EQUIV_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	@for port in $(EQCHECK_REMOVED_PORTS); do \
	    if grep -qE "^\s*output.*\b$$port\b" $(EQCHECK_DIR)/in/netlist.v; then \
	        echo "eqcheck: FAIL, $$port is still an output of the netlist copy"; exit 1; fi; done
	@test -d $(SYNTH_DIR)/stages || { echo "eqcheck: FAIL, no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@sed -e "s|@TOP@|$(DESIGN_TOP)|g" \
	    -e "s|@LIBERTY@|'$(subst $(space),'$(comma) ',$(strip $(EQCHECK_LIBS)))'|" \
	    -e "s|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: proving $(EQUIV_NETLIST) against the RTL, log in $(EQCHECK_DIR)/run.log"
	@cd $(EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict|differen|ERROR|error" run.log | cut -c1-400 | tail -8; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: FAIL, exit $$status"; exit 1; fi; \
	    echo "eqcheck: PASS"

# Equivalence with a patched copy of the RTL
# EQUIV_RTL names the copy's files, EQUIV_SYNTH_DIR its synthesis, whose stages the proof reads, and
# EQUIV_NAME the proof's folder. equivalence-must-fail passes only when the proof runs and fails,
# with its log in EQUIV_LOG.
EQUIV_PATCHED = $(MAKE) --no-print-directory equivalence RTL_FILES="$(EQUIV_RTL)" SYNTH_DIR=$(EQUIV_SYNTH_DIR) \
    EQUIV_NETLIST=$(EQUIV_NETLIST) EQCHECK_DIR=$(realpath build)/eqcheck_$(EQUIV_NAME)

.PHONY: equivalence-patched equivalence-must-fail
equivalence-patched:
	@$(EQUIV_PATCHED)

equivalence-must-fail:
	@if $(EQUIV_PATCHED) > $(EQUIV_LOG) 2>&1; then \
	    cat $(EQUIV_LOG); echo "equivalence-must-fail: FAIL, $(EQUIV_NETLIST) passed"; exit 1; fi
	@grep -E "^eqcheck: (FAIL|proving)" $(EQUIV_LOG)
	@grep -q "^eqcheck: proving" $(EQUIV_LOG) \
	    || { tail -5 $(EQUIV_LOG); echo "equivalence-must-fail: FAIL, the proof did not run"; exit 1; }

# Team tools on the path
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR_EXE) $(SIM) $(EQUIV) signoff openroad klayout verilator; do \
	    command -v $$command > /dev/null || { echo "tools: FAIL, $$command is not installed"; exit 1; }; done
	@echo "tools: all found"

# Gate-level simulation
# The kit models only its RVT cells, so the LVT and SLVT names are made from
# them by renaming. The primitives are left out of those copies because the
# RVT file already defines them.
SIM_CELLS := build/sim/cells/asap7_cells.v
SIM_MACROS := views/fakeram_256x64.sv
SIM_SEED ?= 1

$(SIM_CELLS): $(PLATFORM_STAMP)
	@mkdir -p $(dir $@)
	@models="$(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))"; \
	    test -n "$$models" || { echo "sim: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
	    file=$$(mktemp $@.XXXXXX) || exit 1; trap 'rm -f "$$file"' EXIT; \
	    cat $$models > $$file || exit 1; \
	    for vt in L SL; do \
	        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$models >> $$file || exit 1; \
	    done; \
	    chmod 644 $$file && mv $$file $@
	@echo "sim: cell models in $@"

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest

# Scan shift through every chain of the placed netlist
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM_DIR := build/sim/scan

scan-sim: $(SIM_CELLS)
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "scan-sim: FAIL, no $(SCAN_NETLIST) or $(SCAN_CHAINS); run make place"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-sim: $(SCAN_NETLIST), log in $(SCAN_SIM_DIR)/scan.log"
	@$(SIM) sim --top tb_scan --seed $(SIM_SEED) -nospecify $(SIM_CELLS) $(SIM_MACROS) $(SCAN_NETLIST) \
	    tests/scan/tb_scan.sv +chains=$(SCAN_CHAINS) > $(SCAN_SIM_DIR)/scan.log 2>&1; status=$$?; \
	    grep "^scan:" $(SCAN_SIM_DIR)/scan.log; \
	    if [ $$status -ne 0 ]; then tail -5 $(SCAN_SIM_DIR)/scan.log; echo "scan-sim: FAIL, exit $$status"; exit 1; fi
	@echo "scan-sim: PASS"

# The same run on a copy with one chain cut must fail on that chain
scan-sim-selftest: $(SIM_CELLS)
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAINS) || { echo "scan-sim-selftest: FAIL, no $(SCAN_NETLIST) or $(SCAN_CHAINS); run make place"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	@python3 tests/cases/scan/cut_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/cut.v
	@$(SIM) sim --top tb_scan --seed $(SIM_SEED) -nospecify $(SIM_CELLS) $(SIM_MACROS) $(SCAN_SIM_DIR)/cut.v \
	    tests/scan/tb_scan.sv +chains=$(SCAN_CHAINS) > $(SCAN_SIM_DIR)/cut.log 2>&1; status=$$?; \
	    grep "^scan:" $(SCAN_SIM_DIR)/cut.log; \
	    if [ $$status -eq 0 ] || ! grep -q "^scan: chain 3, .*: FAIL" $(SCAN_SIM_DIR)/cut.log; then \
	        echo "scan-sim-selftest: FAIL, the cut chain was not failed"; exit 1; fi
	@echo "scan-sim-selftest: PASS"

# Outputs after reset from an unknown start, on the synthesized netlist
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_SIM_DIR := build/sim/reset

reset-sim: $(SIM_CELLS) $(RESET_NETLIST)
	@mkdir -p $(RESET_SIM_DIR)
	@echo "reset-sim: $(RESET_NETLIST), log in $(RESET_SIM_DIR)/reset.log"
	@$(SIM) sim --top tb_reset --seed $(SIM_SEED) -nospecify $(SIM_CELLS) $(SIM_MACROS) $(RESET_NETLIST) \
	    tests/reset/tb_reset.sv > $(RESET_SIM_DIR)/reset.log 2>&1; status=$$?; \
	    grep "^reset:" $(RESET_SIM_DIR)/reset.log; \
	    if [ $$status -ne 0 ]; then tail -5 $(RESET_SIM_DIR)/reset.log; echo "reset-sim: FAIL, exit $$status"; exit 1; fi
	@echo "reset-sim: PASS"

# The same run without the register port's reset must fail
reset-sim-selftest: $(SIM_CELLS) $(RESET_NETLIST)
	@mkdir -p $(RESET_SIM_DIR)
	@python3 tests/cases/reset/cut_reg_reset.py $(RESET_NETLIST) $(RESET_SIM_DIR)/cut.v
	@if cmp -s $(RESET_NETLIST) $(RESET_SIM_DIR)/cut.v; then echo "reset-sim-selftest: FAIL, the cut found nothing"; exit 1; fi
	@$(SIM) sim --top tb_reset --seed $(SIM_SEED) -nospecify $(SIM_CELLS) $(SIM_MACROS) $(RESET_SIM_DIR)/cut.v \
	    tests/reset/tb_reset.sv > $(RESET_SIM_DIR)/cut.log 2>&1; status=$$?; \
	    grep "^reset:" $(RESET_SIM_DIR)/cut.log; \
	    if [ $$status -eq 0 ] || ! grep -q "^reset: 0 passed, 1 failed" $(RESET_SIM_DIR)/cut.log; then \
	        echo "reset-sim-selftest: FAIL, the cut reset was not failed"; exit 1; fi
	@echo "reset-sim-selftest: PASS"

# Bench runs on a netlist
# Each of DESIGN_JSON's bench runs, or those of NETLIST_BENCH_RUNS, with NETLIST_BENCH_NETLIST in place of
# the RTL, the kit's cell models and no delays. The bench compares the netlist with the model every cycle.
NETLIST_BENCH_NETLIST ?=
NETLIST_BENCH_DIR ?= build/sim/netlist_bench
NETLIST_BENCH_RUNS ?=

.PHONY: netlist-bench
netlist-bench: $(SIM_CELLS)
	@test -f "$(NETLIST_BENCH_NETLIST)" || { echo "netlist-bench: FAIL, no netlist $(NETLIST_BENCH_NETLIST)"; exit 1; }
	@mkdir -p $(NETLIST_BENCH_DIR)
	@python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' > $(NETLIST_BENCH_DIR)/files.txt
	@if [ -n "$(NETLIST_BENCH_RUNS)" ]; then echo "$(NETLIST_BENCH_RUNS)" | tr ',' '\n'; else \
	    python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'; fi \
	    > $(NETLIST_BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	    while read -r run; do \
	        log=$(NETLIST_BENCH_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	        $(SIM) sim --top tb_hyades_eq --seed $(SIM_SEED) -nospecify $(SIM_CELLS) $(NETLIST_BENCH_NETLIST) \
	            $$(cat $(NETLIST_BENCH_DIR)/files.txt) $$run +period_ns=0.800 > $$log 2>&1 < /dev/null; \
	        if [ $$? -eq 0 ] && tail -1 $$log | grep -q "BENCH PASS"; then \
	            passed=$$((passed + 1)); echo "netlist-bench: $$run PASS"; \
	        else \
	            failed=$$((failed + 1)); echo "netlist-bench: $$run FAIL: $$(grep -m1 -E 'BENCH FAIL|ERROR' $$log | cut -c1-160)"; fi; \
	    done < $(NETLIST_BENCH_DIR)/runs.txt; \
	    echo "netlist-bench: $$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0

# Bench runs in the simulator
# Each run of design.json's bench, with the kit's clock gate model, the core period that sign-off adds
# and the bound checks of BENCH_CHECKS. SIM_PATCH runs them on a copy of the RTL with that patch applied.
BENCH_DIR := build/sim/bench
DESIGN_JSON ?= design.json
BENCH_SEQ_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_PATCH ?=

.PHONY: sim bench-files
bench-files:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(BENCH_DIR)/files.f
	@for file in $(BENCH_CHECKS); do echo $$file >> $(BENCH_DIR)/files.f; done
	@patch_file="$(SIM_PATCH)"; \
	    if [ -n "$$patch_file" ]; then \
	        rm -rf $(BENCH_DIR)/patched && mkdir -p $(BENCH_DIR)/patched && cp -r rtl $(BENCH_DIR)/patched/ && \
	        patch -s -p1 -d $(BENCH_DIR)/patched < "$$patch_file" || { echo "sim: FAIL, $$patch_file does not apply"; exit 1; }; \
	        sed -i 's#^rtl/#$(BENCH_DIR)/patched/rtl/#' $(BENCH_DIR)/files.f; \
	        echo "sim: RTL patched with $$patch_file"; fi

# Crossing and reset runs at a core period slightly over the grade's
# At 0.800 ns every register clock edge falls 201 ps after a core edge. At 0.802 ns the
# offset steps through 401 phases, so the handshake and reset cases see the clocks apart.
SIM_PHASE_PERIOD := 0.802
SIM_PHASE_RUNS := +test=resets +test=store_reset +test=restart +test=reset_switch

sim: $(PLATFORM_STAMP) bench-files
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	    while read -r run; do \
	        name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	        $(SIM) sim -f $(BENCH_DIR)/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	            $$run +period_ns=0.800 > $(BENCH_DIR)/$$name.log 2>&1; \
	        if [ $$? -eq 0 ] && tail -1 $(BENCH_DIR)/$$name.log | grep -q "BENCH PASS"; then \
	            passed=$$((passed + 1)); echo "sim: $$run PASS"; \
	        else \
	            failed=$$((failed + 1)); echo "sim: $$run FAIL, see $(BENCH_DIR)/$$name.log"; fi; \
	    done < $(BENCH_DIR)/runs.txt; \
	    for run in $(SIM_PHASE_RUNS); do \
	        name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-')_phase; \
	        $(SIM) sim -f $(BENCH_DIR)/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	            $$run +period_ns=$(SIM_PHASE_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	        if [ $$? -eq 0 ] && tail -1 $(BENCH_DIR)/$$name.log | grep -q "BENCH PASS"; then \
	            passed=$$((passed + 1)); echo "sim: $$run at $(SIM_PHASE_PERIOD) ns PASS"; \
	        else \
	            failed=$$((failed + 1)); echo "sim: $$run at $(SIM_PHASE_PERIOD) ns FAIL, see $(BENCH_DIR)/$$name.log"; fi; \
	    done; \
	    echo "sim: $$passed passed, $$failed failed"; test $$failed -eq 0

# ERR_SUM saturation, a long run outside design.json's list
LONG_RUN := +test=err_sum_saturation
LONG_LOG := $(BENCH_DIR)/err_sum_saturation.log

.PHONY: sim-long sim-long-selftest
sim-long: $(PLATFORM_STAMP) bench-files
	@echo "sim-long: $(LONG_RUN), log in $(LONG_LOG)"
	@start=$$(date +%s); \
	    $(SIM) sim -f $(BENCH_DIR)/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	        $(LONG_RUN) +period_ns=0.800 +watchdog_us=800 2>&1 | tee $(LONG_LOG) \
	        | grep --line-buffered -E "^(block error|core cycle|saturated|clear|BENCH)|ERROR"; \
	    status=$${PIPESTATUS[0]}; \
	    echo "sim-long: $$(($$(date +%s) - start)) s"; \
	    if [ $$status -ne 0 ] || ! tail -1 $(LONG_LOG) | grep -q "BENCH PASS"; then echo "sim-long: FAIL"; exit 1; fi
	@echo "sim-long: PASS"

# The same run on RTL whose ERR_SUM wraps must fail
sim-long-selftest:
	@if $(MAKE) --no-print-directory sim-long SIM_PATCH=tests/cases/err_sum/err_sum_wraps.patch; then \
	    echo "sim-long-selftest: FAIL, the wrapping ERR_SUM was not failed"; exit 1; fi
	@grep -m1 "mismatch reg_rdata" $(LONG_LOG) || true
	@if ! grep -qE "^BENCH FAIL.*(ERR_SUM|differ in reg cycle)" $(LONG_LOG); then \
	    echo "sim-long-selftest: FAIL, the run did not fail on ERR_SUM"; exit 1; fi
	@$(MAKE) --no-print-directory bench-files > /dev/null
	@echo "sim-long-selftest: PASS"

# Each planted fault must fail the workload run on its own bound check
CHECK_FAULTS := tests/cases/checks/error_magnitude_reset.patch:u_reset_checks \
                tests/cases/checks/sample_line_reset.patch:u_reset_checks \
                tests/cases/checks/error_gate_open.patch:u_gate_checks \
                tests/cases/checks/save_gate_clock.patch:u_gate_checks \
                tests/cases/faults/holdoff_write_ignored.patch:u_holdoff_checks

.PHONY: sim-checks-selftest
sim-checks-selftest: $(PLATFORM_STAMP)
	@for entry in $(CHECK_FAULTS); do \
	    patch_file=$${entry%%:*}; checker=$${entry##*:}; log=$(BENCH_DIR)/$$(basename $$patch_file .patch).log; \
	    $(MAKE) --no-print-directory bench-files SIM_PATCH=$$patch_file > /dev/null || exit 1; \
	    $(SIM) sim -f $(BENCH_DIR)/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	        +test=workload +period_ns=0.800 > $$log 2>&1; status=$$?; \
	    first=$$(grep -m1 -E "ERROR|BENCH FAIL" $$log); \
	    if [ $$status -eq 0 ] || ! echo "$$first" | grep -q "\.$$checker:"; then \
	        echo "sim-checks-selftest: FAIL, $$patch_file was not failed first by $$checker, see $$log"; exit 1; fi; \
	    echo "sim-checks-selftest: $$patch_file failed: $$first" | cut -c1-220; \
	done
	@$(MAKE) --no-print-directory bench-files > /dev/null
	@echo "sim-checks-selftest: PASS"

# Store macro clocks against their chip enables
# Every bench run, and the phase runs at SIM_PHASE_PERIOD, with the checks of STORE_CLOCK_CHECKS
# bound to each macro as well. Their counts print after BENCH PASS, so a run passes on its
# status, a BENCH PASS line and a total line with accesses and no errors.
STORE_CLOCK_DIR := build/sim/store_clock
STORE_CLOCK_SHOWN := +test=workload
STORE_CLOCK_FILES = $(MAKE) --no-print-directory bench-files BENCH_DIR=$(STORE_CLOCK_DIR)/$(1) \
    BENCH_CHECKS="$(BENCH_CHECKS) $(STORE_CLOCK_CHECKS)" SIM_PATCH=$(2)
STORE_CLOCK_JUDGE = status=$$?; \
    total=$$(grep -m1 "^store_clock: total of" $$log); \
    macros=$$(grep -c "^store_clock: u_store" $$log); \
    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && [ "$$macros" -gt 0 ] \
        && echo "$$total" | grep -qE "^store_clock: total of $$macros macros .*, [1-9][0-9]* accesses, .*, 0 errors$$"; \
    then result=PASS; else result=FAIL; fi; \
    counts=$${total\#store_clock: }; counts=$${counts:-no store clock counts}

.PHONY: store-clock-sim store-clock-sim-selftest
store-clock-sim: $(PLATFORM_STAMP)
	@test -n "$(STORE_CLOCK_CHECKS)" || { echo "store-clock-sim: FAIL, STORE_CLOCK_CHECKS is empty"; exit 1; }
	@$(call STORE_CLOCK_FILES,runs,)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	    > $(STORE_CLOCK_DIR)/runs/runs.txt
	@for run in $(SIM_PHASE_RUNS); do echo "$$run +period_ns=$(SIM_PHASE_PERIOD)"; done >> $(STORE_CLOCK_DIR)/runs/runs.txt
	@start=$$(date +%s); passed=0; failed=0; \
	    while read -r run; do \
	        case "$$run" in *+period_ns=*) period=;; *) period=+period_ns=0.800;; esac; \
	        log=$(STORE_CLOCK_DIR)/runs/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	        $(SIM) sim -f $(STORE_CLOCK_DIR)/runs/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	            $$run $$period > $$log 2>&1 < /dev/null; \
	        $(STORE_CLOCK_JUDGE); \
	        if [ "$$run" = "$(STORE_CLOCK_SHOWN)" ]; then grep "^store_clock: u_store" $$log; fi; \
	        echo "store-clock-sim: $$run $$result, $$counts"; \
	        if [ $$result = PASS ]; then passed=$$((passed + 1)); else \
	            failed=$$((failed + 1)); grep -m3 -E "ERROR|BENCH FAIL" $$log; echo "store-clock-sim: see $$log"; fi; \
	    done < $(STORE_CLOCK_DIR)/runs/runs.txt; \
	    echo "store-clock-sim: $$passed passed, $$failed failed in $$(($$(date +%s) - start)) s"; \
	    test $$passed -gt 0 -a $$failed -eq 0
	@echo "store-clock-sim: PASS"

# Each planted fault must fail the store run first on its own store clock check
STORE_CLOCK_FAULTS := tests/cases/store_clock/port_write_unclocked.patch:access \
                      tests/cases/store_clock/gate_open_idle.patch:idle \
                      tests/cases/store_clock/chip_enable_open.patch:unknown \
                      tests/cases/store_clock/bank_select_stuck.patch:bank
STORE_CLOCK_SELFTEST_RUN := +test=store

store-clock-sim-selftest: $(PLATFORM_STAMP)
	@test -n "$(STORE_CLOCK_CHECKS)" || { echo "store-clock-sim-selftest: FAIL, STORE_CLOCK_CHECKS is empty"; exit 1; }
	@start=$$(date +%s); \
	    $(call STORE_CLOCK_FILES,selftest,) || exit 1; \
	    log=$(STORE_CLOCK_DIR)/selftest/clean.log; \
	    $(SIM) sim -f $(STORE_CLOCK_DIR)/selftest/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	        $(STORE_CLOCK_SELFTEST_RUN) +period_ns=0.800 > $$log 2>&1 < /dev/null; \
	    $(STORE_CLOCK_JUDGE); \
	    echo "store-clock-sim-selftest: unpatched RTL $$result, $$counts"; \
	    if [ $$result != PASS ]; then echo "store-clock-sim-selftest: FAIL, the unpatched run failed, see $$log"; exit 1; fi; \
	    for entry in $(STORE_CLOCK_FAULTS); do \
	        patch_file=$${entry%%:*}; kind=$${entry##*:}; \
	        log=$(STORE_CLOCK_DIR)/selftest/$$(basename $$patch_file .patch).log; \
	        $(call STORE_CLOCK_FILES,selftest,$$patch_file) || exit 1; \
	        $(SIM) sim -f $(STORE_CLOCK_DIR)/selftest/files.f -v $(BENCH_SEQ_MODEL) --top tb_hyades_eq --seed $(SIM_SEED) \
	            $(STORE_CLOCK_SELFTEST_RUN) +period_ns=0.800 > $$log 2>&1 < /dev/null; status=$$?; \
	        first=$$(grep -m1 -E "ERROR|BENCH FAIL" $$log); \
	        if [ $$status -eq 0 ] || ! echo "$$first" | grep -q "\.u_store_clock_checks: $$kind "; then \
	            echo "store-clock-sim-selftest: FAIL, $$patch_file was not failed first by the $$kind check, see $$log"; exit 1; fi; \
	        echo "store-clock-sim-selftest: $$patch_file failed: $${first#ERROR: * }"; \
	        grep "^store_clock: total of" $$log; \
	    done; \
	    echo "store-clock-sim-selftest: $$(($$(date +%s) - start)) s"
	@echo "store-clock-sim-selftest: PASS"
