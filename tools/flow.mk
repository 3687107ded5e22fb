# Place and route (laypnr) and layout pictures (openroad)
BUILD ?= build
PD_DIR ?= $(BUILD)/pd
FLOW_HOME ?= /opt/orfs/flow
PNR_THREADS ?= 8
# Cores that layout runs and the sign-off run are held to
PNR_CPUS ?= 0-7
PNR_HOOKS := tools/pnr_hooks.tcl
SIGNOFF_PIN := taskset -c $(PNR_CPUS)

PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)
IMAGE_TOOL := openroad

# One stage: $(call pnr_stage,NAME) runs flow/NAME.tcl and keeps its log.
define pnr_stage
	@mkdir -p $(PD_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) PD_DIR=$(PD_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  FLOW_HOOKS=$(PNR_HOOKS) taskset -c $(PNR_CPUS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(PD_DIR)/logs/$(1).log flow/$(1).tcl \
	  > /dev/null 2>&1 || { grep -E "Error|ERROR" $(PD_DIR)/logs/$(1).log | tail -n 20; exit 1; }
	@grep -hE "^(floorplan|pins|scan|spares|place|cts|route|eco):" $(PD_DIR)/logs/$(1).log || true
endef

# A session on a saved stage: $(call pnr_session,SCRIPT,LOG,VARIABLES,PREFIX) runs SCRIPT with the
# VARIABLES (NAME=VALUE ...) in its environment and shows its lines that begin with PREFIX.
define pnr_session
	@mkdir -p $(dir $(2))
	$(3) FLOW_HOME=$(FLOW_HOME) PD_DIR=$(PD_DIR) FLOW_HOOKS=$(PNR_HOOKS) \
	  taskset -c $(PNR_CPUS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1) \
	  > /dev/null 2>&1 || { grep -E "Error|ERROR" $(2) | tail -n 20; exit 1; }
	@grep -h "^$(4)" $(2) || true
endef

# Picture of a DEF: $(call layout_image,DEF,PNG)
define layout_image
	@mkdir -p $(PD_DIR)/logs $(PD_DIR)/.xdg && chmod 700 $(PD_DIR)/.xdg
	FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(1) IMAGE_FILE=$(2) QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(abspath $(PD_DIR))/.xdg \
	  $(IMAGE_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(PD_DIR)/logs/image.log flow/image.tcl \
	  > /dev/null 2>&1 || { tail -n 20 $(PD_DIR)/logs/image.log; exit 1; }
endef

# Checks of a placed DEF: $(call layout_check,SCRIPT,DEF)
define layout_check
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(2) CHECK_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $(IMAGE_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1)
endef

# The team's tools, with their versions, and the proof for the placed netlist
.PHONY: ci-tools ci-equivalence
ci-tools:
	@for tool in gatesyn laypnr eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  $$tool --version | head -n 1; \
	done

ci-equivalence: eqcheck-placed

# Hand-off views, one session each: $(call pnr_views,PART) with PART abstract, slow, fast, shift_slow
# or shift_fast, of the release that VIEWS_PD_DIR holds
define pnr_views
	@mkdir -p $(VIEWS_PD_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) FLOW_HOOKS=$(PNR_HOOKS) PD_DIR=$(VIEWS_PD_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_EXTRA_SDC="$(VIEWS_EXTRA_SDC)" \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=$(1) PARASITICS_DIR=$(VIEWS_PARASITICS) \
	  taskset -c $(PNR_CPUS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(VIEWS_PD_DIR)/logs/views_$(1).log flow/views.tcl \
	  > /dev/null 2>&1 || { grep -E "Error|ERROR" $(VIEWS_PD_DIR)/logs/views_$(1).log | tail -n 20; exit 1; }
	@grep -h "^views:" $(VIEWS_PD_DIR)/logs/views_$(1).log
endef

# The metal-only ECO stage: $(call pnr_eco_stage,NAME) runs flow/NAME.tcl on the routed base layout
# and writes into the ECO's folder.
define pnr_eco_stage
	@mkdir -p $(ECO_PD_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) PD_DIR=$(ECO_PD_DIR) ECO_START=$(abspath $(PD_DIR)/6_recover.odb) \
	  ECO_EDITS=$(ECO_PD_DIR)/edits.tcl ECO_TOP_LAYER=$(ECO_TOP_LAYER) FLOW_NETLIST=$(ECO_SYNTH_DIR)/trevally_vcs.v FLOW_SDC=$(FLOW_SDC) \
	  FLOW_HOOKS=$(PNR_HOOKS) \
	  taskset -c $(PNR_CPUS) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(ECO_PD_DIR)/logs/$(1).log flow/$(1).tcl \
	  > /dev/null 2>&1 || { grep -E "Error|ERROR" $(ECO_PD_DIR)/logs/$(1).log | tail -n 20; exit 1; }
	@grep -h "^eco:" $(ECO_PD_DIR)/logs/$(1).log || true
endef
