# Functional ECO on the routed database of release 1.0

ECO_NAME ?= sat_status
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

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# Synthesis of the patched copy, with the release's script and settings
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"
