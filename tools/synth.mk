# Synthesis: build/synth/trevally_vcs.v from the RTL that design.json lists
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl

# The stamp changes only when the content of an input or the tool's version does, so a fresh
# checkout or a touched file does not rebuild the netlist.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(SYNTH_DIR)
	@{ gatesyn --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/trevally_vcs.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

.PHONY: synth-netlist synth-inputs
synth-netlist: $(SYNTH_DIR)/trevally_vcs.v
synth-inputs:

# A metal-only revision's patched copy, with the same script and constraints
eco_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

$(ECO_SYNTH_DIR)/inputs.sha256: eco-synth-inputs $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SYNTH_DIR)
	@{ gatesyn --version; sha256sum $(ECO_SRC)/design.json $(eco_rtl_files) $(sort $(wildcard constraints/*.sdc)) \
	  tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/trevally_vcs.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(ECO_SYNTH_DIR)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc $(eco_rtl_files) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-synth-inputs
eco-synth-inputs:
