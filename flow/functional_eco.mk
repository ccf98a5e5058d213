# Functional ECO on the routed database of the current release

# Each ECO has its patches and registers in eco/ECO_NAME and its sign-off in signoff/hyades_eq_ECO_NAME.toml.
# Release 1.1's ECO, sat_status, was the last one and is rebuilt at its own commit by make release-views.
ECO_NAME ?=
ifneq ($(filter eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error functional ECO: no ECO_NAME given; release 1.1's ECO is rebuilt by make release-views RELEASE=1.1)
endif
endif
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_COPIED = rtl model tb views design.json

.PHONY: eco-src eco-synth

# Patched copy of the sources
# The copy is written afresh and then synchronized by checksum, so that files
# whose content did not change keep their dates.
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(foreach item,$(ECO_COPIED),$(shell find $(item) -type f)) flow/functional_eco.mk
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r $(ECO_COPIED) $(ECO_BUILD)/src.new/
	@for patch_file in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch_file || { echo "eco-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	    echo "eco-src: applied $$patch_file"; \
	done
	@python3 scripts/eco_design.py $(ECO_BUILD)/src.new/design.json $(ECO_SRC) > $(ECO_BUILD)/src.new/design.json.new
	@mv $(ECO_BUILD)/src.new/design.json.new $(ECO_BUILD)/src.new/design.json
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_BUILD)/src.new
	@touch $@
	@echo "eco-src: patched sources in $(ECO_SRC)"

ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# Synthesis of the patched copy, with the release's script and settings
eco-synth: $(ECO_SYNTH_NETLIST)

# Cones of the changed registers, with the estimate of the frozen table's counts
ECO_RESULTS = $(FLOW_WORK)/results/asap7/hyades_eq/$(ECO_NAME)
ECO_REPORTS = $(FLOW_WORK)/reports/eco_$(ECO_NAME)
ECO_CONE_PATCH = $(ECO_BUILD)/cones.txt
ECO_ESTIMATE = $(ECO_BUILD)/estimate.txt
RELEASE_RESULTS = $(FLOW_RESULTS)

# The cones may reuse only nets of the control unit, so that no new load lands inside the tap update loop
ECO_REUSE = u_csr.

.PHONY: eco-cones eco-layout eco-final

eco-cones: $(ECO_CONE_PATCH)

$(ECO_CONE_PATCH): $(ECO_SYNTH_NETLIST) $(RELEASE_RESULTS)/6_final.gds $(SYNTH_NETLIST) $(ECO_DIR)/registers.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $(ECO_SYNTH_NETLIST) --release $(RELEASE_RESULTS)/6_final.v \
	  --synthesized $(SYNTH_NETLIST) --registers $(ECO_DIR)/registers.txt --lef $(CHECK_LEFS) \
	  --prefix eco_$(ECO_NAME) --reuse $(ECO_REUSE) --patch $@ --report $(ECO_ESTIMATE)

# The synthesis rule itself is the release's, called with the copy's files
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"
endif

# ECO on the release's final database, written as the routed database of a flow variant
FUNCTIONAL_ECO_INPUTS = $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc $(RELEASE_RESULTS)/scan_chains.txt \
  $(ECO_CONE_PATCH) flow/config.mk flow/functional_eco.tcl
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME)

eco-layout: flow-tool $(ECO_RESULTS)/5_route.odb

$(FLOW_STAMPS)/functional_eco_$(ECO_NAME).sum: $(RELEASE_RESULTS)/6_final.gds $(ECO_CONE_PATCH) FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	  sums=$$(mktemp $@.XXXXXX) || exit 1; \
	  trap 'rm -f "$$sums"' EXIT; trap 'exit 1' HUP INT TERM; \
	  { echo "tool $(PNR_EXE) platform $(PLATFORM_DIR) cores $(NUM_CORES)" \
	    && sha256sum $(FUNCTIONAL_ECO_INPUTS); } > "$$sums" || { echo "flow: FAIL, cannot sum the ECO $(ECO_NAME) inputs"; exit 1; }; \
	  cmp -s "$$sums" $@ && exit 0; \
	  chmod 644 "$$sums" && mv "$$sums" $@ && echo "flow: ECO $(ECO_NAME) inputs changed"

$(ECO_RESULTS)/5_route.odb: $(FLOW_STAMPS)/functional_eco_$(ECO_NAME).sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=5_5_functional_eco \
	  ECO_START_DB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  ECO_PATCH=$(abspath $(ECO_CONE_PATCH)) ECO_CHAINS=$(abspath $(RELEASE_RESULTS)/scan_chains.txt) \
	  ECO_PREFIX=eco_$(ECO_NAME) ECO_REPORT=$(abspath $(ECO_REPORTS)/functional_eco.rpt)
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/5_5_functional_eco.odb $(ECO_RESULTS)/5_route.odb
	@cat $(ECO_REPORTS)/functional_eco.rpt

# Final database, DEF, netlist, parasitics and GDS of the ECO
eco-final: flow-tool $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Equivalence of the ECO's netlist and the patched RTL
# The release's netlist must fail the same proof, which shows that the proof sees the change.
ECO_EQUIV = EQUIV_RTL="$(ECO_RTL)" EQUIV_SYNTH_DIR=$(ECO_SYNTH_DIR)

.PHONY: eco-equivalence eco-equivalence-selftest eco-check-own eco-signoff

eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equivalence-patched $(ECO_EQUIV) EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v \
	  EQUIV_NAME=$(ECO_NAME)

eco-equivalence-selftest: $(ECO_SYNTH_NETLIST)
	@echo "eco-equivalence-selftest: the release's netlist must differ from the patched RTL"
	@$(MAKE) --no-print-directory equivalence-must-fail $(ECO_EQUIV) EQUIV_NETLIST=$(RELEASE_RESULTS)/6_final.v \
	  EQUIV_NAME=$(ECO_NAME)_release EQUIV_LOG=$(ECO_BUILD)/equivalence_release.log
	@echo "eco-equivalence-selftest: PASS"

# The project's own checks on the ECO's layout
eco-check-own: $(ECO_RESULTS)/6_final.gds
	CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_NETLIST=$(ECO_SYNTH_NETLIST) CHECK_CONFIG=flow/config.mk \
	  CHECK_LEFS="$(CHECK_LEFS)" $(PNR_EXE) -exit -no_splash scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-clock check-slvt FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS)
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt SCAN_SIM_DIR=build/sim/scan_$(ECO_NAME)
	$(MAKE) --no-print-directory reset-sim reset-sim-selftest RESET_NETLIST=$(ECO_RESULTS)/6_final.v \
	  RESET_SIM_DIR=build/sim/reset_$(ECO_NAME)
	$(MAKE) --no-print-directory check-withdrawn \
	  WITHDRAWN_CHECK_FILES="$(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def"

# Whole sign-off of the ECO
ECO_SIGNOFF_CONFIG = signoff/hyades_eq_$(ECO_NAME).toml

eco-signoff: eco-check-own eco-equivalence eco-equivalence-selftest
	signoff run $(ECO_SIGNOFF_CONFIG) --out build/signoff/hyades_eq_$(ECO_NAME) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# What CI runs of the ECO: the patched copy, its synthesis, its equivalence with the patched RTL,
# and sign-off's function checks of the patched bench
.PHONY: eco-ci
eco-ci: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_function -j $(SIGNOFF_CORES)
	@$(MAKE) --no-print-directory equivalence-patched $(ECO_EQUIV) EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) \
	  EQUIV_NAME=$(ECO_NAME)_synth

# Slack, size, threshold share and pictures of the ECO's layout, with the added cells drawn in black
.PHONY: eco-report
eco-report: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/final_report.tcl) RUN_LOG_NAME_STEM=6_final_report \
	  FLOW_REPORT=$(abspath $(ECO_REPORTS)/final.rpt)
	LAYOUT_GDS=$(ECO_RESULTS)/6_final.gds LAYOUT_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp QT_QPA_PLATFORM=offscreen \
	  LAYOUT_IMAGE=$(ECO_REPORTS)/final.png klayout -zz -r flow/layout_image.py > $(ECO_REPORTS)/final_image.log 2>&1 \
	  || { tail -5 $(ECO_REPORTS)/final_image.log; exit 1; }
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_LEFS="$(CHECK_LEFS)" LAYOUT_HIGHLIGHT=$(ECO_RESULTS)/eco_added_cells.txt \
	  LAYOUT_IMAGE=$(ECO_REPORTS)/final_units.png klayout -zz -r flow/place_image.py > $(ECO_REPORTS)/final_units.log 2>&1 \
	  || { tail -5 $(ECO_REPORTS)/final_units.log; exit 1; }
	@echo "flow: report $(ECO_REPORTS)/final.rpt, pictures $(ECO_REPORTS)/final.png and final_units.png"

# Clock arrival of every register of the release and of the ECO, and how far the shared ones moved
.PHONY: eco-clock-compare
# It reads the finished layouts and builds nothing, so that it can follow a run at any thread count.
eco-clock-compare: flow-tool
	mkdir -p $(ECO_REPORTS)
	@for variant in base $(ECO_NAME); do \
	  results=$(FLOW_WORK)/results/asap7/hyades_eq/$$variant; \
	  test -f $$results/6_final.spef || { echo "eco-clock-compare: FAIL, no finished layout in $$results"; exit 1; }; \
	  CHECK_DEF=$$results/6_final.def CHECK_SPEF=$$results/6_final.spef CHECK_SDC=$(FLOW_SDC) CHECK_CONFIG=flow/config.mk \
	    CHECK_CLOCKS="clk_core clk_reg" CHECK_ARRIVALS=$(abspath $(ECO_REPORTS))/arrivals_$$variant.txt \
	    $(CLOCK_CHECK) > $(ECO_REPORTS)/arrivals_$$variant.log 2>&1 \
	    || { tail -3 $(ECO_REPORTS)/arrivals_$$variant.log; echo "eco-clock-compare: FAIL, clock check of $$variant"; exit 1; }; \
	done
	python3 scripts/compare_arrivals.py $(ECO_REPORTS)/arrivals_base.txt $(ECO_REPORTS)/arrivals_$(ECO_NAME).txt \
	  | tee $(ECO_REPORTS)/arrivals.rpt

# Worst slack of the tap update loop and of the other paths that the ECO loads, in both releases
# The groups are FROM and TO patterns of register names. It reads the finished layouts and builds nothing.
ECO_PATH_GROUPS = loop *u_tap.coefficient* *u_tap.coefficient* \
  take u_store.live_index* *u_tap.coefficient* \
  targets u_adapt.g* u_adapt.block_magnitude*

.PHONY: eco-path-compare
eco-path-compare: flow-tool
	mkdir -p $(ECO_REPORTS)
	@for variant in base $(ECO_NAME); do \
	  test -f $(FLOW_WORK)/results/asap7/hyades_eq/$$variant/6_final.spef \
	    || { echo "eco-path-compare: FAIL, no finished layout of $$variant"; exit 1; }; \
	  $(ORFS) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath flow/path_slack.tcl) RUN_LOG_NAME_STEM=path_slack \
	    FLOW_REPORT=$(abspath $(ECO_REPORTS))/paths_$$variant.rpt PATH_GROUPS="$(ECO_PATH_GROUPS)" > /dev/null \
	    || { echo "eco-path-compare: FAIL, timing of $$variant"; exit 1; }; \
	  sed "s/^/$$variant: /" $(ECO_REPORTS)/paths_$$variant.rpt; \
	done | tee $(ECO_REPORTS)/paths.rpt

# Bench runs of the patched copy
# The copy's bench, model and bound checks run on the copy's RTL, each run as make sim runs it.
ECO_SIM_DIR = build/sim/$(ECO_NAME)
ECO_BENCH_CHECKS = $(addprefix $(ECO_SRC)/,$(BENCH_CHECKS))

.PHONY: eco-sim eco-sim-long
eco-sim: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_SIM_DIR) BENCH_CHECKS="$(ECO_BENCH_CHECKS)"

# The long runs of the patched copy, each with its own log folder
# ECO_LONG_RUNS lists +test= runs outside design.json's list, the release's ERR_SUM saturation run by default.
ECO_LONG_RUNS ?= $(LONG_RUN)

eco-sim-long: $(ECO_DESIGN)
	@for run in $(ECO_LONG_RUNS); do \
	    $(MAKE) --no-print-directory sim-long DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_SIM_DIR)/$${run#+test=} \
	      BENCH_CHECKS="$(ECO_BENCH_CHECKS)" LONG_RUN=$$run || exit 1; \
	done

# The patched bench on the release's RTL
# The copy with rtl.patch taken out again must equal the release's RTL. Every run listed in
# bench_selftest.txt must then fail, and its log must hold the line given with it before BENCH FAIL.
ECO_RELEASE_SRC = $(ECO_BUILD)/release_src
ECO_SELFTEST_CASES = $(ECO_DIR)/bench_selftest.txt
ECO_SELFTEST_DIR = build/sim/$(ECO_NAME)_release

.PHONY: eco-bench-selftest
eco-bench-selftest: $(ECO_DESIGN)
	@test -f $(ECO_SELFTEST_CASES) || { echo "eco-bench-selftest: FAIL, no $(ECO_SELFTEST_CASES)"; exit 1; }
	@rm -rf $(ECO_RELEASE_SRC) $(ECO_SELFTEST_DIR)
	@cp -r $(ECO_SRC) $(ECO_RELEASE_SRC)
	@patch -s -R -p1 -d $(ECO_RELEASE_SRC) < $(ECO_DIR)/rtl.patch \
	    || { echo "eco-bench-selftest: FAIL, rtl.patch does not come out of the copy"; exit 1; }
	@for file in $(RTL_FILES); do \
	    cmp -s $$file $(ECO_RELEASE_SRC)/$$file || { echo "eco-bench-selftest: FAIL, $$file is not the release's"; exit 1; }; \
	done
	@grep -vE '^(#|$$)' $(ECO_SELFTEST_CASES) | sed 's/ *|.*//' > $(ECO_BUILD)/selftest_runs.txt
	@sed 's#$(ECO_SRC)/#$(ECO_RELEASE_SRC)/#' $(ECO_DESIGN) | python3 -c 'import json, sys; \
	    design = json.load(sys.stdin); design["bench"]["plusargs"] = open(sys.argv[1]).read().split("\n")[:-1]; \
	    print(json.dumps(design, indent=2))' $(ECO_BUILD)/selftest_runs.txt > $(ECO_RELEASE_SRC)/design.json
	@echo "eco-bench-selftest: $$(wc -l < $(ECO_BUILD)/selftest_runs.txt) runs of the patched bench on the release's RTL"
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_RELEASE_SRC)/design.json BENCH_DIR=$(ECO_SELFTEST_DIR) \
	    BENCH_CHECKS= SIM_PHASE_RUNS= > $(ECO_SELFTEST_DIR).txt 2>&1 || true
	@failed=0; \
	    while IFS='|' read -r run line; do \
	        run=$$(echo $$run); line=$$(echo $$line); \
	        log=$(ECO_SELFTEST_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	        first=$$(grep -m1 "^BENCH FAIL" $$log 2>/dev/null); \
	        if [ -n "$$first" ] && ! tail -1 $$log | grep -q "BENCH PASS" \
	            && sed -n '1,/^BENCH FAIL/p' $$log | grep -qF -- "$$line"; then \
	            echo "eco-bench-selftest: $$run failed: $${first#BENCH FAIL }" | cut -c1-200; \
	        else \
	            failed=$$((failed + 1)); echo "eco-bench-selftest: $$run did not fail after '$$line', see $$log"; fi; \
	    done < <(grep -vE '^(#|$$)' $(ECO_SELFTEST_CASES)); \
	    test $$failed -eq 0 || { echo "eco-bench-selftest: FAIL, $$failed runs did not fail as listed on the release's RTL"; exit 1; }
	@echo "eco-bench-selftest: PASS"
