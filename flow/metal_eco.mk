# Metal-only ECO on the spare cells of a routed release

# An ECO keeps its patches in eco/ECO_NAME, as a functional ECO does, and may add a hand patch there
# (hand.sv with its port bindings in hand.txt). The patched copy and its synthesis are eco-src and eco-synth.
ifneq ($(filter metal-eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
ifeq ($(filter metal-eco-check-selftest-small,$(MAKECMDGOALS)),)
$(error metal-only ECO: no ECO_NAME given)
endif
endif
endif

# The release to change: the results folder of its final layout, which may be another build's
METAL_ECO_BASE ?= $(FLOW_RESULTS)

# Modules within this many um of the cone's registers may give spares
METAL_ECO_REACH ?= 40
# The patch reads no net of the data path, so that no load lands inside the tap update loop
METAL_ECO_AVOID ?= u_fir. u_viterbi. u_align
# Nets are proved equal over at most this many register outputs and ports
METAL_ECO_SUPPORT_LIMIT ?= 20
# The patch reads no inner net of the release with less setup slack than this at SS, and takes a register
# output under it from a buffered copy where one has more. The release's register port paths stand at
# 36 to 42 ps, and one branch of patch wire took up to 63 ps from such a path (doc/eco.rst).
METAL_ECO_SLACK_FLOOR ?= 100

METAL_ECO_BUILD = $(ECO_BUILD)/metal
METAL_ECO_START = $(METAL_ECO_BUILD)/base
METAL_ECO_HAND = $(ECO_DIR)/hand.sv
METAL_ECO_HAND_BINDINGS = $(ECO_DIR)/hand.txt
METAL_ECO_RESULTS = $(FLOW_WORK)/results/asap7/hyades_eq/$(ECO_NAME)
METAL_ECO_REPORTS = $(FLOW_WORK)/reports/metal_eco_$(ECO_NAME)
METAL_ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME)
METAL_ECO_FILES = 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds 6_final.spef

# Spare slots and masters from the layout settings
METAL_ECO_SPARE_CELLS := $(shell python3 -c 'import re; text = open("flow/config.mk").read().replace("\\\n", " "); \
  print(re.search(r"^export SPARE_CELLS\s*=\s*(.*)$$", text, re.M).group(1))')
METAL_ECO_SPARE_MASTERS = $(sort $(foreach entry,$(filter-out reg:%,$(METAL_ECO_SPARE_CELLS)),$(lastword $(subst :, ,$(entry)))))
METAL_ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

.PHONY: metal-eco-base metal-eco-logic metal-eco-map metal-eco-layout metal-eco-final

# Copy of the release's final layout
# The copy is refreshed by content, so a rebuilt release starts the ECO again.
metal-eco-base:
	@for file in $(METAL_ECO_FILES); do \
	  test -f $(METAL_ECO_BASE)/$$file || { echo "metal-eco-base: FAIL, no $(METAL_ECO_BASE)/$$file"; exit 1; }; \
	done
	@mkdir -p $(METAL_ECO_START)
	@rsync -c $(addprefix $(METAL_ECO_BASE)/,$(METAL_ECO_FILES)) $(METAL_ECO_START)/
	@echo "metal-eco-base: $(METAL_ECO_BASE) in $(METAL_ECO_START)"

# Setup slack of the release's nets, by the flow's extraction of its final layout
METAL_ECO_SLACK = $(METAL_ECO_BUILD)/slack.txt

.PHONY: metal-eco-slack
metal-eco-slack: flow-tool metal-eco-base
	@mkdir -p $(METAL_ECO_BUILD)
	@set -o pipefail; $(ORFS) FLOW_VARIANT=$(ECO_NAME)_slack run RUN_SCRIPT=$(abspath flow/net_slack.tcl) RUN_LOG_NAME_STEM=net_slack \
	  NET_SLACK_DB=$(abspath $(METAL_ECO_START)/6_final.odb) NET_SLACK_SDC=$(abspath $(METAL_ECO_START)/6_final.sdc) \
	  NET_SLACK_SPEF=$(abspath $(METAL_ECO_START)/6_final.spef) NET_SLACK_OUT=$(abspath $(METAL_ECO_SLACK)) \
	  | grep -E "^(net_slack|Error)" || { echo "metal-eco-slack: FAIL, no slack of the release"; exit 1; }
	@test -s $(METAL_ECO_SLACK) || { echo "metal-eco-slack: FAIL, $(METAL_ECO_SLACK) is empty"; exit 1; }

# Logic of the patch over nets of the release
# The hand patch is synthesized first, onto the spare kinds as well, so that its nets can be compared
# with the release's.
metal-eco-logic: metal-eco-base metal-eco-slack $(ECO_SYNTH_NETLIST)
	@mkdir -p $(METAL_ECO_BUILD)
	@if [ -f $(METAL_ECO_HAND) ]; then \
	  $(MAKE) --no-print-directory spare-synth SPARE_SYNTH_TOP=hand_patch SPARE_SYNTH_FILES=$(METAL_ECO_HAND) \
	    SPARE_SYNTH_DIR=$(METAL_ECO_BUILD)/hand SPARE_SYNTH_CELLS="$(METAL_ECO_SPARE_MASTERS)" || exit 1; \
	fi
	python3 scripts/metal_eco_logic.py --netlist $(ECO_SYNTH_NETLIST) --registers $(ECO_DIR)/registers.txt \
	  $(if $(wildcard $(METAL_ECO_HAND)),--hand-netlist $(METAL_ECO_BUILD)/hand/hand_patch.v --hand-bindings $(METAL_ECO_HAND_BINDINGS)) \
	  --release $(METAL_ECO_START)/6_final.v --liberty $(METAL_ECO_LIBS) --lef $(CHECK_LEFS) \
	  --avoid $(METAL_ECO_AVOID) --support-limit $(METAL_ECO_SUPPORT_LIMIT) \
	  --slack $(METAL_ECO_SLACK) --slack-floor $(METAL_ECO_SLACK_FLOOR) \
	  --module $(METAL_ECO_BUILD)/patch.sv --bindings $(METAL_ECO_BUILD)/bindings.json --report $(METAL_ECO_BUILD)/logic.rpt

# The patch on the spare kinds and on the spares of the release
metal-eco-map: metal-eco-logic
	$(MAKE) --no-print-directory spare-synth SPARE_SYNTH_TOP=patch SPARE_SYNTH_FILES=$(METAL_ECO_BUILD)/patch.sv \
	  SPARE_SYNTH_DIR=$(METAL_ECO_BUILD)/map SPARE_SYNTH_CELLS="$(METAL_ECO_SPARE_MASTERS)"
	python3 scripts/metal_eco_spares.py --mapped $(METAL_ECO_BUILD)/map/patch.v --bindings $(METAL_ECO_BUILD)/bindings.json \
	  --def $(METAL_ECO_START)/6_final.def --release $(METAL_ECO_START)/6_final.v --spare-cells "$(METAL_ECO_SPARE_CELLS)" \
	  --reach $(METAL_ECO_REACH) --prefix eco_$(ECO_NAME) --patch $(METAL_ECO_BUILD)/connections.txt \
	  --slack $(METAL_ECO_SLACK) --slack-floor $(METAL_ECO_SLACK_FLOOR) \
	  --names $(METAL_ECO_BUILD)/register_names.txt --report $(METAL_ECO_BUILD)/spares.rpt
	@cat $(METAL_ECO_BUILD)/logic.rpt $(METAL_ECO_BUILD)/spares.rpt

# The release's synthesis with the patch, which sign-off's equivalence compares the layout with
# The layout's netlist descends from the release's synthesis, not from a new synthesis of the patched RTL,
# which restructures logic far from the change. The patch is found again over the release's synthesized nets
# and added to that netlist, and each added register takes the name of its spare register.
METAL_ECO_GOLDEN = $(ECO_BUILD)/golden
METAL_ECO_GOLDEN_NETLIST = $(METAL_ECO_GOLDEN)/$(DESIGN_TOP).v
# The synthesis that the release's layout was built from, which the script checks by instance names
METAL_ECO_BASE_SYNTH ?= $(SYNTH_NETLIST)

.PHONY: metal-eco-golden
metal-eco-golden: metal-eco-map $(METAL_ECO_BASE_SYNTH)
	@mkdir -p $(METAL_ECO_GOLDEN)
	python3 scripts/metal_eco_logic.py --netlist $(ECO_SYNTH_NETLIST) --registers $(ECO_DIR)/registers.txt \
	  $(if $(wildcard $(METAL_ECO_HAND)),--hand-netlist $(METAL_ECO_BUILD)/hand/hand_patch.v --hand-bindings $(METAL_ECO_HAND_BINDINGS)) \
	  --release $(METAL_ECO_BASE_SYNTH) --liberty $(METAL_ECO_LIBS) --lef $(CHECK_LEFS) \
	  --avoid $(METAL_ECO_AVOID) --support-limit $(METAL_ECO_SUPPORT_LIMIT) \
	  --module $(METAL_ECO_GOLDEN)/patch.sv --bindings $(METAL_ECO_GOLDEN)/bindings.json --report $(METAL_ECO_GOLDEN)/logic.rpt
	$(MAKE) --no-print-directory spare-synth SPARE_SYNTH_TOP=patch SPARE_SYNTH_FILES=$(METAL_ECO_GOLDEN)/patch.sv \
	  SPARE_SYNTH_DIR=$(METAL_ECO_GOLDEN)/map SPARE_SYNTH_CELLS="$(METAL_ECO_SPARE_MASTERS)"
	python3 scripts/eco_golden.py --release $(METAL_ECO_BASE_SYNTH) --final $(METAL_ECO_START)/6_final.v \
	  --patched $(ECO_SYNTH_NETLIST) \
	  --mapped $(METAL_ECO_GOLDEN)/map/patch.v --bindings $(METAL_ECO_GOLDEN)/bindings.json \
	  --names $(METAL_ECO_BUILD)/register_names.txt --prefix eco_$(ECO_NAME) \
	  --out $(METAL_ECO_GOLDEN_NETLIST) --report $(METAL_ECO_GOLDEN)/golden.rpt

# Connections and routing on the release's final database, written as the routed database of a variant
metal-eco-layout: flow-tool metal-eco-map
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS)
	cp $(METAL_ECO_START)/6_final.odb $(METAL_ECO_RESULTS)/metal_eco_start.odb
	cp $(METAL_ECO_START)/6_final.sdc $(METAL_ECO_RESULTS)/metal_eco_start.sdc
	$(METAL_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=5_5_metal_eco \
	  METAL_ECO_START_DB=metal_eco_start.odb METAL_ECO_START_SDC=metal_eco_start.sdc \
	  METAL_ECO_PATCH=$(abspath $(METAL_ECO_BUILD)/connections.txt) \
	  METAL_ECO_REPORT=$(abspath $(METAL_ECO_REPORTS)/metal_eco.rpt)
	cp $(METAL_ECO_START)/6_final.sdc $(METAL_ECO_RESULTS)/5_route.sdc
	cp $(METAL_ECO_RESULTS)/5_5_metal_eco.odb $(METAL_ECO_RESULTS)/5_route.odb
	@cat $(METAL_ECO_REPORTS)/metal_eco.rpt

# Final database, DEF, netlist, parasitics and GDS of the ECO
# The layout is made again only when an input's content changes, so that the hand-off and the sign-off
# read the layout that was checked.
METAL_ECO_INPUTS = $(addprefix $(METAL_ECO_BASE)/,$(METAL_ECO_FILES)) $(ECO_SYNTH_NETLIST) $(METAL_ECO_BASE_SYNTH) \
  $(wildcard $(ECO_DIR)/*.sv $(ECO_DIR)/*.txt $(ECO_DIR)/*.patch) flow/config.mk flow/metal_eco.mk flow/metal_eco.tcl \
  flow/net_slack.tcl \
  scripts/metal_eco_logic.py scripts/metal_eco_spares.py scripts/eco_cones.py scripts/def_components.py \
  scripts/eco_golden.py tools/spare_synth.tcl
METAL_ECO_STAMP = $(FLOW_STAMPS)/metal_eco_$(ECO_NAME).sum

$(METAL_ECO_STAMP): $(addprefix $(METAL_ECO_BASE)/,$(METAL_ECO_FILES)) $(ECO_SYNTH_NETLIST) $(METAL_ECO_BASE_SYNTH) FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	  sums=$$(mktemp $@.XXXXXX) || exit 1; \
	  trap 'rm -f "$$sums"' EXIT; trap 'exit 1' HUP INT TERM; \
	  { echo "tool $(PNR_EXE) platform $(PLATFORM_DIR) cores $(NUM_CORES) reach $(METAL_ECO_REACH) floor $(METAL_ECO_SLACK_FLOOR)" \
	    && sha256sum $(METAL_ECO_INPUTS); } > "$$sums" || { echo "flow: FAIL, cannot sum the ECO $(ECO_NAME) inputs"; exit 1; }; \
	  cmp -s "$$sums" $@ && exit 0; \
	  chmod 644 "$$sums" && mv "$$sums" $@ && echo "flow: ECO $(ECO_NAME) inputs changed"

# The record of the finished layout is the target, since the functional ECO's rules own the variant's GDS.
METAL_ECO_DONE = $(METAL_ECO_BUILD)/final.sha256

$(METAL_ECO_DONE): $(METAL_ECO_STAMP)
	@rm -f $@
	@$(MAKE) --no-print-directory metal-eco-layout
	$(METAL_ECO_ORFS) do-finish
	$(METAL_ECO_ORFS) do-gds
	@$(MAKE) --no-print-directory metal-eco-golden
	@cd $(METAL_ECO_RESULTS) && sha256sum $(METAL_ECO_FILES) > $(abspath $@)

metal-eco-final: flow-tool $(METAL_ECO_DONE)
	@echo "metal-eco-final: $(METAL_ECO_RESULTS)/6_final.gds, netlist for sign-off's equivalence $(METAL_ECO_GOLDEN_NETLIST)"

# Checks of the ECO's layout
# Each takes its inputs as variables, so that the self-tests can hand it a bad layout.
CHECK_BASE_DEF ?= $(METAL_ECO_START)/6_final.def
CHECK_ECO_DEF ?= $(METAL_ECO_RESULTS)/6_final.def
CHECK_BASE_GDS ?= $(METAL_ECO_START)/6_final.gds
CHECK_ECO_GDS ?= $(METAL_ECO_RESULTS)/6_final.gds
CHECK_ECO_DB ?= $(METAL_ECO_RESULTS)/6_final.odb
CHECK_BASE_NETLIST ?= $(METAL_ECO_START)/6_final.v
CHECK_ECO_NETS ?= $(METAL_ECO_REPORTS)/changed_nets.txt
CHECK_ECO_DRC ?= $(FLOW_WORK)/reports/asap7/hyades_eq/$(ECO_NAME)/5_5_metal_eco_drc.rpt
CHECK_ECO_NETLIST ?= $(METAL_ECO_RESULTS)/6_final.v

# The kit's layer map, and the layers that its cells draw below M1, by the map's names
PYTHON_EXE ?= python3
METAL_ECO_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
METAL_ECO_BASE_LAYERS ?= well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY
# The routed layers: M1 only where a new via lands on a pin. M8 and M9 carry the grid and are compared.
METAL_ECO_METAL_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7
XOR_BASE_LAYERS = $(PYTHON_EXE) $(CURDIR)/scripts/xor_base_layers.py --layer-map $(METAL_ECO_LAYER_MAP) \
  --base-layers $(METAL_ECO_BASE_LAYERS) --metal-layers $(METAL_ECO_METAL_LAYERS) --threads $(NUM_CORES)

.PHONY: metal-eco-check metal-eco-check-instances metal-eco-check-layers metal-eco-equivalence metal-eco-check-routed \
  metal-eco-sim

metal-eco-check: metal-eco-check-instances metal-eco-check-layers metal-eco-check-routed metal-eco-sim metal-eco-equivalence \
  metal-eco-golden-equivalence
	@echo "metal-eco-check: PASS"

metal-eco-check-instances:
	python3 scripts/check_components.py $(CHECK_BASE_DEF) $(CHECK_ECO_DEF)

# The metal and via layers that differ are listed too, for the record: they are the masks to make again.
metal-eco-check-layers:
	@mkdir -p $(METAL_ECO_REPORTS)
	@set -o pipefail; $(XOR_BASE_LAYERS) --show-metal $(CHECK_BASE_GDS) $(CHECK_ECO_GDS) | tee $(METAL_ECO_REPORTS)/layers.rpt

# The nets to check are found from the two netlists, not from the ECO's own list.
metal-eco-check-routed: flow-tool
	@mkdir -p $(METAL_ECO_REPORTS)
	@python3 scripts/changed_nets.py $(CHECK_BASE_NETLIST) $(CHECK_ECO_NETLIST) $(CHECK_ECO_NETS)
	@CHECK_DB=$(CHECK_ECO_DB) CHECK_NETS=$(CHECK_ECO_NETS) CHECK_DRC=$(CHECK_ECO_DRC) \
	  $(PNR_EXE) -exit -no_splash scripts/check_metal_eco_routed.tcl > $(METAL_ECO_REPORTS)/routed.log 2>&1; \
	  status=$$?; grep -E "^  |^check_metal_eco_routed:" $(METAL_ECO_REPORTS)/routed.log; exit $$status

# The patched bench on the ECO's netlist, every run
metal-eco-sim: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory netlist-bench DESIGN_JSON=$(ECO_DESIGN) NETLIST_BENCH_NETLIST=$(CHECK_ECO_NETLIST) \
	  NETLIST_BENCH_DIR=build/sim/metal_eco_$(ECO_NAME)

# Equivalence of the ECO's netlist and the patched RTL, unused spares included
# The proof reads a copy in which each used spare register bears the name of its register in the patched
# synthesis, since the checker relates registers by name first. Under its spare's name the rehearsal's
# register was related to nothing in 2,400 s, and renamed it was proved in under a minute and a half. The
# copy differs in no connection.
METAL_ECO_PROOF_NETLIST = $(METAL_ECO_BUILD)/proof/6_final.v

metal-eco-equivalence: $(ECO_SYNTH_NETLIST)
	@test -f $(CHECK_ECO_NETLIST) || { echo "metal-eco-equivalence: FAIL, no $(CHECK_ECO_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(METAL_ECO_PROOF_NETLIST))
	@python3 scripts/rename_instances.py $(METAL_ECO_BUILD)/register_names.txt $(CHECK_ECO_NETLIST) $(METAL_ECO_PROOF_NETLIST)
	@$(MAKE) --no-print-directory equivalence-patched $(ECO_EQUIV) EQUIV_NETLIST=$(METAL_ECO_PROOF_NETLIST) \
	  EQUIV_NAME=metal_$(ECO_NAME)

# Equivalence of the release's synthesis with the patch and the patched RTL, which shows that the netlist that
# sign-off compares the layout with is itself the patched design
METAL_ECO_GOLDEN_PROOF = $(METAL_ECO_GOLDEN)/proof/$(DESIGN_TOP).v

.PHONY: metal-eco-golden-equivalence
metal-eco-golden-equivalence: $(ECO_SYNTH_NETLIST)
	@test -f $(METAL_ECO_GOLDEN_NETLIST) || { echo "metal-eco-golden-equivalence: FAIL, no $(METAL_ECO_GOLDEN_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(METAL_ECO_GOLDEN_PROOF))
	@python3 scripts/rename_instances.py $(METAL_ECO_BUILD)/register_names.txt $(METAL_ECO_GOLDEN_NETLIST) \
	  $(METAL_ECO_GOLDEN_PROOF)
	@$(MAKE) --no-print-directory equivalence-patched $(ECO_EQUIV) EQUIV_NETLIST=$(METAL_ECO_GOLDEN_PROOF) \
	  EQUIV_NAME=metal_$(ECO_NAME)_golden

# The project's own checks of the ECO's layout
# The spares are compared with the release's placement, where they were fixed, and only those that the
# connections name may leave their ties. The chains are the release's, since the ECO moves no scan pin.
METAL_ECO_USED = $(shell sed -n 's/^{connect} {\(spare_[0-9]*_[a-z0-9]*\)}.*/\1/p' $(METAL_ECO_BUILD)/connections.txt 2>/dev/null | sort -u)

.PHONY: metal-eco-check-own
metal-eco-check-own:
	@test -n "$(METAL_ECO_USED)" || { echo "metal-eco-check-own: FAIL, no used spares in $(METAL_ECO_BUILD)/connections.txt"; exit 1; }
	@echo "metal-eco-check-own: spares used by the ECO: $(METAL_ECO_USED)"
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(METAL_ECO_RESULTS)/6_final.def \
	  SPARE_REFERENCE_DEF=$(METAL_ECO_BASE)/3_place.def SPARE_ECO_USED="$(METAL_ECO_USED)" \
	  FLOW_REPORTS=$(METAL_ECO_REPORTS)
	$(MAKE) --no-print-directory scan-sim scan-sim-selftest SCAN_NETLIST=$(METAL_ECO_RESULTS)/6_final.v \
	  SCAN_CHAINS=$(METAL_ECO_BASE)/scan_chains.txt SCAN_SIM_DIR=build/sim/scan_$(ECO_NAME)
	$(MAKE) --no-print-directory reset-sim reset-sim-selftest RESET_NETLIST=$(METAL_ECO_RESULTS)/6_final.v \
	  RESET_SIM_DIR=build/sim/reset_$(ECO_NAME)
	$(MAKE) --no-print-directory check-withdrawn \
	  WITHDRAWN_CHECK_FILES="$(METAL_ECO_GOLDEN_NETLIST) $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_RESULTS)/6_final.def"
	@echo "metal-eco-check-own: PASS"

# Picture of the ECO's layout, units coloured, spare modules in magenta and the used spares in black
.PHONY: metal-eco-image
metal-eco-image:
	@test -f $(METAL_ECO_RESULTS)/6_final.def || { echo "metal-eco-image: FAIL, no ECO layout; run make metal-eco-final"; exit 1; }
	@mkdir -p $(METAL_ECO_REPORTS)
	@printf '%s\n' $(METAL_ECO_USED) > $(METAL_ECO_REPORTS)/used_spares.txt
	@LAYOUT_DEF=$(METAL_ECO_RESULTS)/6_final.def LAYOUT_LEFS="$(CHECK_LEFS)" \
	  LAYOUT_HIGHLIGHT=$(METAL_ECO_REPORTS)/used_spares.txt LAYOUT_IMAGE=$(METAL_ECO_REPORTS)/final_units.png \
	  klayout -zz -r flow/place_image.py > $(METAL_ECO_REPORTS)/final_units.log 2>&1 \
	  || { tail -5 $(METAL_ECO_REPORTS)/final_units.log; echo "metal-eco-image: FAIL"; exit 1; }
	@echo "metal-eco-image: $(METAL_ECO_REPORTS)/final_units.png, $(words $(METAL_ECO_USED)) used spares in black"

# Self-test of the checks on bad ECOs made from the rehearsal
# Each bad layout is the ECO's final database with one fault, written as DEF and streamed to GDS by the
# flow. The instance and base layer checks must fail on each with exit 1, the routed check on a net left
# without wires and on a router report with a violation, and the patched bench and the equivalence on the
# release's netlist.
METAL_ECO_SELFTEST = build/selftest/metal_eco_$(ECO_NAME)
METAL_ECO_BAD_CASES = buffer threshold move

# Judge a check that must fail with exit 1, and print its reason
# $(1) names the case and $(2) is the pattern of the reason's lines, read from the log in $$log.
report_failure = reason=$$(grep -m3 -E "$(2)" $$log | tr -s ' ' | paste -sd ';' -); \
  if [ $$status -ne 1 ] || [ -z "$$reason" ]; then \
    tail -5 $$log; echo "metal-eco-selftest: FAIL, $(1) ended with exit $$status"; exit 1; fi; \
  echo "metal-eco-selftest: $(1) failed: $$reason" | cut -c1-300

.PHONY: metal-eco-selftest metal-eco-bad-layouts metal-eco-check-selftest-small

metal-eco-bad-layouts: flow-tool
	@test -f $(METAL_ECO_RESULTS)/6_final.odb || { echo "metal-eco-selftest: FAIL, no ECO layout; run make metal-eco-final"; exit 1; }
	@mkdir -p $(METAL_ECO_SELFTEST)
	@for kind in $(METAL_ECO_BAD_CASES); do \
	  variant=$(ECO_NAME)_bad_$$kind; results=$(FLOW_WORK)/results/asap7/hyades_eq/$$variant; \
	  rm -rf $$results && mkdir -p $$results $(FLOW_WORK)/logs/asap7/hyades_eq/$$variant; \
	  BAD_KIND=$$kind BAD_DB=$(METAL_ECO_RESULTS)/6_final.odb BAD_DEF=$$results/6_final.def \
	    $(PNR_EXE) -exit -no_splash tests/cases/metal_eco/bad_eco.tcl > $(METAL_ECO_SELFTEST)/$$kind.log 2>&1 \
	    || { tail -5 $(METAL_ECO_SELFTEST)/$$kind.log; echo "metal-eco-selftest: FAIL, no bad layout $$kind"; exit 1; }; \
	  grep "^bad_eco:" $(METAL_ECO_SELFTEST)/$$kind.log; \
	  $(ORFS) FLOW_VARIANT=$$variant do-gds > $(METAL_ECO_SELFTEST)/$${kind}_gds.log 2>&1 \
	    || { tail -5 $(METAL_ECO_SELFTEST)/$${kind}_gds.log; echo "metal-eco-selftest: FAIL, no GDS of $$kind"; exit 1; }; \
	done
	@mkdir -p $(METAL_ECO_REPORTS)
	@python3 scripts/changed_nets.py $(CHECK_BASE_NETLIST) $(CHECK_ECO_NETLIST) $(CHECK_ECO_NETS)
	@BAD_KIND=unrouted BAD_DB=$(METAL_ECO_RESULTS)/6_final.odb BAD_NETS=$(CHECK_ECO_NETS) \
	  BAD_OUT=$(METAL_ECO_SELFTEST)/unrouted.odb $(PNR_EXE) -exit -no_splash tests/cases/metal_eco/bad_eco.tcl \
	  > $(METAL_ECO_SELFTEST)/unrouted.log 2>&1 \
	  || { tail -5 $(METAL_ECO_SELFTEST)/unrouted.log; echo "metal-eco-selftest: FAIL, no unrouted layout"; exit 1; }
	@grep "^bad_eco:" $(METAL_ECO_SELFTEST)/unrouted.log
	@cp $(CHECK_ECO_DRC) $(METAL_ECO_SELFTEST)/violation_drc.rpt
	@printf 'violation type: Short\n\tsrcs: eco_selftest_a eco_selftest_b\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M2\n' \
	  >> $(METAL_ECO_SELFTEST)/violation_drc.rpt

metal-eco-selftest: metal-eco-bad-layouts $(ECO_SYNTH_NETLIST)
	@echo "metal-eco-selftest: the ECO's own layout must pass the instance check"
	@python3 scripts/check_components.py $(CHECK_BASE_DEF) $(CHECK_ECO_DEF) > $(METAL_ECO_SELFTEST)/good_instances.log 2>&1 \
	  || { tail -5 $(METAL_ECO_SELFTEST)/good_instances.log; echo "metal-eco-selftest: FAIL, the ECO's layout was failed"; exit 1; }
	@for kind in $(METAL_ECO_BAD_CASES); do \
	  results=$(FLOW_WORK)/results/asap7/hyades_eq/$(ECO_NAME)_bad_$$kind; \
	  log=$(METAL_ECO_SELFTEST)/$${kind}_instances.log; \
	  python3 scripts/check_components.py $(CHECK_BASE_DEF) $$results/6_final.def > $$log 2>&1; status=$$?; \
	  $(call report_failure,$$kind case$(comma) instance check,^  (added|removed|changed) ); \
	  log=$(METAL_ECO_SELFTEST)/$${kind}_layers.log; \
	  $(XOR_BASE_LAYERS) $(CHECK_BASE_GDS) $$results/6_final.gds > $$log 2>&1; status=$$?; \
	  $(call report_failure,$$kind case$(comma) base layer check,FAIL); \
	done
	@log=$(METAL_ECO_SELFTEST)/unrouted_check.log; \
	  CHECK_DB=$(METAL_ECO_SELFTEST)/unrouted.odb CHECK_NETS=$(CHECK_ECO_NETS) CHECK_DRC=$(CHECK_ECO_DRC) \
	  $(PNR_EXE) -exit -no_splash scripts/check_metal_eco_routed.tcl > $$log 2>&1; status=$$?; \
	  $(call report_failure,unrouted net case$(comma) routed check,MISS)
	@log=$(METAL_ECO_SELFTEST)/violation_check.log; \
	  CHECK_DB=$(CHECK_ECO_DB) CHECK_NETS=$(CHECK_ECO_NETS) CHECK_DRC=$(METAL_ECO_SELFTEST)/violation_drc.rpt \
	  $(PNR_EXE) -exit -no_splash scripts/check_metal_eco_routed.tcl > $$log 2>&1; status=$$?; \
	  $(call report_failure,router violation case$(comma) routed check,FAIL)
	@log=$(METAL_ECO_SELFTEST)/release_bench.log; \
	  $(MAKE) --no-print-directory netlist-bench DESIGN_JSON=$(ECO_DESIGN) NETLIST_BENCH_NETLIST=$(CHECK_BASE_NETLIST) \
	    NETLIST_BENCH_DIR=$(METAL_ECO_SELFTEST)/release_bench NETLIST_BENCH_RUNS=+test=limits > $$log 2>&1; \
	  status=$$?; [ $$status -ne 0 ] && status=1; \
	  $(call report_failure,release's netlist$(comma) patched bench,FAIL:)
	@echo "metal-eco-selftest: the netlist for sign-off's equivalence must refuse a synthesis that the layout does not descend from"
	@log=$(METAL_ECO_SELFTEST)/golden_other_synthesis.log; \
	  python3 scripts/eco_golden.py --release $(ECO_SYNTH_NETLIST) --final $(METAL_ECO_START)/6_final.v \
	    --patched $(ECO_SYNTH_NETLIST) --mapped $(METAL_ECO_GOLDEN)/map/patch.v --bindings $(METAL_ECO_GOLDEN)/bindings.json \
	    --names $(METAL_ECO_BUILD)/register_names.txt --prefix eco_selftest --out $(METAL_ECO_SELFTEST)/golden_other.v \
	    --report $(METAL_ECO_SELFTEST)/golden_other.rpt > $$log 2>&1; status=$$?; \
	  $(call report_failure,patched synthesis as the release's$(comma) golden netlist,not built from this synthesis)
	@echo "metal-eco-selftest: the release's netlist must differ from the patched RTL"
	@$(MAKE) --no-print-directory equivalence-must-fail $(ECO_EQUIV) EQUIV_NETLIST=$(METAL_ECO_START)/6_final.v \
	  EQUIV_NAME=metal_$(ECO_NAME)_release EQUIV_LOG=$(METAL_ECO_SELFTEST)/equivalence_release.log
	@echo "metal-eco-selftest: the release's synthesis, without the patch, must differ from the patched RTL"
	@$(MAKE) --no-print-directory equivalence-must-fail $(ECO_EQUIV) EQUIV_NETLIST=$(METAL_ECO_BASE_SYNTH) \
	  EQUIV_NAME=metal_$(ECO_NAME)_release_synth EQUIV_LOG=$(METAL_ECO_SELFTEST)/equivalence_release_synth.log
	@echo "metal-eco-selftest: PASS"

# The instance and base layer checks on small generated layouts, in seconds, for CI
METAL_ECO_SMALL = build/selftest/metal_eco_small
METAL_ECO_SMALL_DEF_CASES = added removed moved swapped flipped unfixed
METAL_ECO_SMALL_GDS_CASES = moved swapped added

metal-eco-check-selftest-small:
	@rm -rf $(METAL_ECO_SMALL) && mkdir -p $(METAL_ECO_SMALL)
	@$(PYTHON_EXE) tests/cases/metal_eco/make_small.py $(METAL_ECO_SMALL)
	@cd $(METAL_ECO_SMALL) && log=good_def.log; \
	  python3 $(CURDIR)/scripts/check_components.py release.def good.def > $$log 2>&1 \
	  || { cat $$log; echo "metal-eco-selftest: FAIL, the good instances were failed"; exit 1; }; \
	  echo "metal-eco-selftest: good instances passed: $$(tail -1 $$log)" | cut -c1-200
	@cd $(METAL_ECO_SMALL) && for kind in $(METAL_ECO_SMALL_DEF_CASES); do \
	  log=$${kind}_def.log; python3 $(CURDIR)/scripts/check_components.py release.def $$kind.def > $$log 2>&1; status=$$?; \
	  $(call report_failure,$$kind instances,^  (added|removed|changed) ); \
	done
	@cd $(METAL_ECO_SMALL) && log=truncated_def.log; \
	  python3 $(CURDIR)/scripts/check_components.py release.def truncated.def > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then cat $$log; echo "metal-eco-selftest: FAIL, a truncated DEF was not refused"; exit 1; fi; \
	  echo "metal-eco-selftest: truncated DEF refused: $$(tail -1 $$log)" | cut -c1-200
	@cd $(METAL_ECO_SMALL) && log=good_gds.log; \
	  $(XOR_BASE_LAYERS) release.gds good.gds > $$log 2>&1 \
	  || { cat $$log; echo "metal-eco-selftest: FAIL, the good layout was failed"; exit 1; }; \
	  echo "metal-eco-selftest: good layout passed: $$(tail -1 $$log)" | cut -c1-200
	@cd $(METAL_ECO_SMALL) && for kind in $(METAL_ECO_SMALL_GDS_CASES); do \
	  log=$${kind}_gds.log; $(XOR_BASE_LAYERS) release.gds $$kind.gds > $$log 2>&1; status=$$?; \
	  $(call report_failure,$$kind layout,FAIL); \
	done
	@cd $(METAL_ECO_SMALL) && log=without_sdt_gds.log; \
	  $(XOR_BASE_LAYERS) release_without_sdt.gds good_without_sdt.gds > $$log 2>&1; status=$$?; \
	  $(call report_failure,layouts without SDT,FAIL)
	@cd $(METAL_ECO_SMALL) && log=broken_gds.log; \
	  $(XOR_BASE_LAYERS) release.gds broken.gds > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then cat $$log; echo "metal-eco-selftest: FAIL, a broken GDS was not refused"; exit 1; fi; \
	  echo "metal-eco-selftest: broken GDS refused: $$(tail -1 $$log)" | cut -c1-200
	@echo "metal-eco-check-selftest-small: PASS"
