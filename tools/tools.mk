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

# Equivalence check of the last netlist against the RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. An x of the RTL
# may take any value (golden_x dont_care) only where the reference's
# findings show one.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = $(realpath build)/eqcheck
EQCHECK_LIBS = $(realpath $(SYNTH_LIBS))
EQCHECK_REMOVED_PORTS ?= scan_out
EQCHECK_GOLDEN_X ?= auto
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
	@golden_x=$(EQCHECK_GOLDEN_X); \
	    if [ $$golden_x = auto ]; then golden_x=free; \
	        if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/reference.findings; then \
	            golden_x=dont_care; fi; fi; \
	    echo "eqcheck: golden_x $$golden_x"; echo $$golden_x > $(EQCHECK_DIR)/golden_x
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
	    -e "s|@GOLDEN_X@|$$(cat $(EQCHECK_DIR)/golden_x)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: proving $(EQUIV_NETLIST) against the RTL, log in $(EQCHECK_DIR)/run.log"
	@cd $(EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E "Verdict|differen|ERROR|error" run.log | cut -c1-400 | tail -8; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: FAIL, exit $$status"; exit 1; fi; \
	    echo "eqcheck: PASS"

# Team tools on the path
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR_EXE) $(SIM) $(EQUIV) signoff openroad klayout verilator; do \
	    command -v $$command > /dev/null || { echo "tools: FAIL, $$command is not installed"; exit 1; }; done
	@echo "tools: all found"
