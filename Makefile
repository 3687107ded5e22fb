# Trevally-VCS: synthesis, layout and checks
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# The head is release 3.0: the release 2.1 die (the 1.1 GHz speed grade, clk_link at 909 ps, with its
# power and cells recovered) and the H die, both with resets that reach the logic at a clock edge.
# Each die is signed off for the 1.0 GHz grade too, by a configuration whose design file make writes.
# Release 2.0 builds from 0976266 and release 2.1 from a59afff.
BASE_RELEASE := 3.0

# Dies
# DIE=ew (the default) is release 2.1's die, whose long edges face east and west. DIE=h is the H die,
# the same netlist under the cell name trevally_vcs_h in an outline whose long edges face north and
# south. Every layout session reads the die from FLOW_DIE.
DIE ?= ew
ifeq ($(DIE),ew)
PD_DIR ?= $(BUILD)/pd
DIE_TOP := trevally_vcs
SIGNOFF_CONFIG := signoff/trevally_vcs_1100.toml
SIGNOFF_NAME := trevally_vcs_1100
SIGNOFF_1000_CONFIG := signoff/trevally_vcs_1000.toml
SIGNOFF_1000_NAME := trevally_vcs_1000
GRADE_1100_DESIGN := design.json
GRADE_1000_DESIGN := $(BUILD)/grade_1000/design.json
PIN_TABLE := flow/pins.tsv
BAD_DIR := $(BUILD)/tests
GDS_VIA_PREFIX :=
DRC_SEED_OUT := $(BUILD)/signoff/drc_seed
DIE_DESIGN_FLAGS :=
else ifeq ($(DIE),h)
PD_DIR ?= $(BUILD)/pd_h
DIE_TOP := trevally_vcs_h
SIGNOFF_CONFIG := signoff/trevally_vcs_h_1100.toml
SIGNOFF_NAME := trevally_vcs_h_1100
SIGNOFF_1000_CONFIG := signoff/trevally_vcs_h_1000.toml
SIGNOFF_1000_NAME := trevally_vcs_h_1000
GRADE_1100_DESIGN := $(BUILD)/die_h/design.json
GRADE_1000_DESIGN := $(BUILD)/die_h/design_1000.json
PIN_TABLE := flow/pins_h.tsv
FLOW_NETLIST := $(BUILD)/synth_h/trevally_vcs_h.v
DV_DIR ?= $(BUILD)/dv_h
BAD_DIR := $(BUILD)/tests_h
GDS_VIA_PREFIX := trevally_vcs_h_
DRC_SEED_OUT := $(BUILD)/signoff/h_drc_seed
DIE_DESIGN_FLAGS := --top $(DIE_TOP)
else
$(error DIE is ew or h, not $(DIE))
endif
export FLOW_DIE := $(DIE)
SIGNOFF_OUT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
GRADE_SIGNOFF_1100 ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
GRADE_SIGNOFF_1000 ?= $(BUILD)/signoff/$(SIGNOFF_1000_NAME)
# A metal-only revision of the base release gives its patches, change and release in eco/revision.mk;
# the head has none. The ECO's folders:
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PD_DIR := $(ECO_DIR)/pd
ECO_STAMPS := $(ECO_DIR)/stamps
-include eco/revision.mk

.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))
-include model/model.mk
include scripts/scripts.mk

FLOW_NETLIST ?= $(SYNTH_DIR)/trevally_vcs.v
FLOW_SDC ?= constraints/flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAMPS := $(PD_DIR)/stamps

.PHONY: all synth floorplan pdn scan place cts groute route eco recover gds image image-final doc-picture check-floorplan \
  check-floorplan-bad ci-flow ci early signoff signoff-own clean-pd FORCE

all: place image check-floorplan

synth: synth-netlist $(FLOW_NETLIST)

# The H die's netlist is the E/W die's with the top module renamed, so that both dies' views can sit
# in one chip.
.PHONY: die-h
die-h:
	$(MAKE) DIE=h all

$(BUILD)/synth_h/trevally_vcs_h.v: $(SYNTH_DIR)/trevally_vcs.v scripts/rename_top.py
	@mkdir -p $(@D)
	python3 scripts/rename_top.py $< --from trevally_vcs --to trevally_vcs_h --out $@

# Stages
# Each stage reruns when the content of its inputs changes. A stamp holds their checksums and is
# rewritten only when one differs, so dates alone never start a stage.
# Every stage reads the settings and the constraints.
COMMON_INPUTS := flow/settings.tcl flow/die_$(DIE).tcl flow/load.tcl flow/mode_constraints.tcl $(CONSTRAINTS) $(FLOW_SDC)
FLOORPLAN_INPUTS := $(COMMON_INPUTS) $(FLOW_NETLIST) flow/floorplan.tcl flow/macro_columns.tcl flow/macro_rows.tcl \
  flow/pin_sides.tcl
PDN_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/1_floorplan.odb flow/pdn.tcl
SCAN_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/2_pdn.odb flow/scan_insert.tcl
PLACE_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/3_scan.odb flow/place.tcl flow/spares.tcl \
  flow/scan_stitch.tcl flow/place_report.tcl flow/report_timing.tcl scripts/census.tcl scripts/spare_check.py \
  scripts/spare_layout.py
CTS_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/4_place.odb flow/cts.tcl flow/report_timing.tcl \
  flow/port_buffers.tcl $(PNR_HOOKS)
GROUTE_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/4_cts.odb flow/groute.tcl flow/report_timing.tcl $(PNR_HOOKS)
ROUTE_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/5_groute.odb $(PD_DIR)/reports/groute_summary.txt flow/route.tcl \
  flow/route_headroom.tcl flow/report_timing.tcl scripts/census.tcl $(PNR_HOOKS)
ECO_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/5_route.odb flow/eco.tcl flow/eco_hold.tcl flow/eco_check.tcl \
  flow/eco_route.tcl flow/eco_extract.tcl flow/report_timing.tcl flow/port_buffers.tcl scripts/census.tcl $(PNR_HOOKS) \
  flow/eco_session.tcl
RECOVER_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/6_eco.odb flow/recover.tcl flow/eco_route.tcl flow/eco_extract.tcl \
  flow/report_timing.tcl scripts/census.tcl $(PNR_HOOKS) flow/eco_session.tcl

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR_VERSION)"; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS)
$(STAMPS)/pdn.sha256: $(PDN_INPUTS)
$(STAMPS)/scan.sha256: $(SCAN_INPUTS)
$(STAMPS)/place.sha256: $(PLACE_INPUTS)
$(STAMPS)/cts.sha256: $(CTS_INPUTS)
$(STAMPS)/groute.sha256: $(GROUTE_INPUTS)
$(STAMPS)/route.sha256: $(ROUTE_INPUTS)
$(STAMPS)/eco.sha256: $(ECO_INPUTS)
$(STAMPS)/recover.sha256: $(RECOVER_INPUTS)

$(PD_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call pnr_stage,floorplan)

$(PD_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call pnr_stage,pdn)

$(PD_DIR)/3_scan.odb: $(STAMPS)/scan.sha256
	$(call pnr_stage,scan_insert)

$(PD_DIR)/4_place.odb $(PD_DIR)/placed.def $(PD_DIR)/placed.v &: $(STAMPS)/place.sha256
	$(call pnr_stage,place)
	$(call pnr_stage,place_report)
	$(call spare_distances,$(PD_DIR)/placed.def)

$(PD_DIR)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call pnr_stage,cts)

$(PD_DIR)/5_groute.odb $(PD_DIR)/groute.def $(PD_DIR)/reports/groute_summary.txt &: $(STAMPS)/groute.sha256
	$(call pnr_stage,groute)

$(PD_DIR)/5_route.odb $(PD_DIR)/final.def $(PD_DIR)/final.v &: $(STAMPS)/route.sha256
	$(call pnr_stage,route)
	$(call pnr_stage,route_headroom)

# The ECO stage rewrites final.def and final.v only when it changes the routed design. After the
# repair in the flow's constraints at both corners, hold is repaired in each of sign-off's modes at
# the fast corner, and the result is timed again at both corners in the flow's constraints.
$(PD_DIR)/6_eco.odb: $(STAMPS)/eco.sha256
	$(call pnr_stage,eco)
	$(call eco_hold_session,func)
	$(call eco_hold_session,shift)
	$(call pnr_stage,eco_check)

eco_hold_session = $(call pnr_session,flow/eco_hold.tcl,$(PD_DIR)/logs/eco_hold_$(1).log,ECO_MODE=$(1),eco:)

# Vt recovery on the ECO's database, which it leaves as it is. The swaps are searched in functional
# mode, undone where they break the rule in shift mode, and the result is checked in functional mode
# again; each session times both corners in sign-off's constraints of its mode. The stage writes
# final.def and final.v.
$(PD_DIR)/6_recover.odb: $(STAMPS)/recover.sha256
	$(call recover_session,func,search)
	$(call recover_session,shift,verify)
	$(call recover_session,func,check)

recover_session = $(call pnr_session,flow/recover.tcl,$(PD_DIR)/logs/recover_$(1)_$(2).log,\
  RECOVER_MODE=$(1) RECOVER_PASS=$(2),recover:)

# GDS with the cells' own layouts; the register-file macros have none and stay empty cells.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach tag,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_EMPTY := fakeregfile_.*
PYTHON_EXE ?= python3
# GDS_VIA_PREFIX gives the H die's via cells its cell name, so that they can't clash with the E/W
# die's in one chip library. The E/W die's via cells keep their plain names, as in release 2.1.

# $(call stream_gds,DEF,GDS)
define stream_gds
	$(PYTHON_EXE) flow/stream_gds.py --def $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' \
	  $(if $(GDS_VIA_PREFIX),--via-prefix $(GDS_VIA_PREFIX)) --out $(2)
endef

$(PD_DIR)/final.gds: $(PD_DIR)/6_recover.odb $(PD_DIR)/final.def flow/stream_gds.py
	$(call stream_gds,$(PD_DIR)/final.def,$@)

# Both dies' GDS go into one chip library, where a cell name that they share has one layout. They
# share the kit's cells, the empty register-file macros and the vias that the stream makes from each
# DEF's via definitions, and each of these must be the same in both dies. Their top cells must differ.
GDS_MERGE_EW ?= $(BUILD)/pd/final.gds
GDS_MERGE_H ?= $(BUILD)/pd_h/final.gds
GDS_MERGE_BAD_DIR := $(BUILD)/tests/gds_merge

.PHONY: gds-merge-check gds-merge-check-bad
gds-merge-check:
	$(PYTHON_EXE) scripts/gds_merge_check.py $(GDS_MERGE_EW) $(GDS_MERGE_H)

# The H die with the M1 of the tap cell 1 nm wider on every side must fail on that cell. We change a
# kit cell rather than a via, because every layout holds it under the same name. The two dies
# themselves must pass first, so that the failure comes from the change.
gds-merge-check-bad:
	@mkdir -p $(GDS_MERGE_BAD_DIR)
	@$(PYTHON_EXE) scripts/gds_merge_check.py $(GDS_MERGE_EW) $(GDS_MERGE_H) > $(GDS_MERGE_BAD_DIR)/dies.log || \
	  { cat $(GDS_MERGE_BAD_DIR)/dies.log; echo "gds_merge_check fails the two dies themselves"; exit 1; }
	$(PYTHON_EXE) tests/cases/grow_gds_cell.py $(GDS_MERGE_H) $(GDS_MERGE_BAD_DIR)/grown.gds TAPCELL_ASAP7_75t_R 19/0
	$(call must_fail,$(PYTHON_EXE) scripts/gds_merge_check.py $(GDS_MERGE_EW) $(GDS_MERGE_BAD_DIR)/grown.gds,$(GDS_MERGE_BAD_DIR)/grown.log,^FAIL cell TAPCELL_ASAP7_75t_R: layer 19/0 differs,gds_merge_check passed a tap cell whose M1 differs between the dies)

floorplan: $(PD_DIR)/1_floorplan.odb
pdn: $(PD_DIR)/2_pdn.odb
scan: $(PD_DIR)/3_scan.odb
place: $(PD_DIR)/4_place.odb
cts: $(PD_DIR)/4_cts.odb
groute: $(PD_DIR)/5_groute.odb
route: $(PD_DIR)/5_route.odb
eco: $(PD_DIR)/6_eco.odb
recover: $(PD_DIR)/6_recover.odb
gds: $(PD_DIR)/final.gds

# Pins, which chip integration holds
# The floorplan places every signal pin exactly as the die's table has it, and check-pins holds the
# placed layout to that table. The E/W die's table is read from release 1.0's routed DEF. The H die's
# is written by make pin-plan from the rules in its settings, on its own floorplan of the macros.
$(STAMPS)/floorplan.sha256: $(PIN_TABLE)

.PHONY: pin-plan
pin-plan: $(FLOW_NETLIST)
	@mkdir -p $(PD_DIR)
	FLOW_HOME=$(FLOW_HOME) FLOW_NETLIST=$(FLOW_NETLIST) PIN_PLAN_DEF=$(PD_DIR)/pin_plan.def \
	  $(IMAGE_TOOL) -no_init -no_splash -exit scripts/pin_plan.tcl > $(PD_DIR)/pin_plan.log 2>&1 || \
	  { tail -n 20 $(PD_DIR)/pin_plan.log; exit 1; }
	@grep "^pin_plan:" $(PD_DIR)/pin_plan.log
	$(PYTHON_EXE) scripts/pin_table.py $(PD_DIR)/pin_plan.def --out $(PIN_TABLE) \
	  --note "Signal pins of the $(DIE_TOP) die, by the pin rules of flow/die_$(DIE).tcl." \
	  --note "Rebuild: make DIE=$(DIE) pin-plan (scripts/pin_plan.tcl, on the die's own floorplan of the macros)."

.PHONY: check-pins check-pins-bad
check-pins: $(PD_DIR)/placed.def
	$(PYTHON_EXE) scripts/pin_table.py $< --compare $(PIN_TABLE)

# Two PHY pins with their places swapped must fail.
check-pins-bad: $(PD_DIR)/placed.def
	@mkdir -p $(BAD_DIR)
	python3 tests/cases/move_pins.py $< $(BAD_DIR)/pins_swapped.def swap 'phy_tx_flit[1]' 'phy_tx_flit[2]'
	$(call must_fail,$(PYTHON_EXE) scripts/pin_table.py $(BAD_DIR)/pins_swapped.def --compare $(PIN_TABLE),$(BAD_DIR)/pins_swapped.log,FAIL.*phy_tx_flit,pin_table passed two swapped pins)

# Hand-off views for chip integration, from the routed layout and the sign-off's extracted wires.
# Those must be of this layout, so each sign-off's own copy of the DEF is compared first.
# RELEASE=$(BASE_RELEASE) (the default) gives the views of the base layout; a metal-only revision's own release
# gives those of its layout, from the sign-off runs that eco/revision.mk names for each grade
# (ECO_SIGNOFF_NAME and ECO_SIGNOFF_1000_NAME). Releases 1.0 and 1.1 are built from commit 4e0c029,
# release 1.2 and 1.3 from commit f37d8e8, release 2.0 from commit 0976266, release 2.1 from a59afff.
ifeq ($(DIE),ew)
RELEASE ?= $(BASE_RELEASE)
ifeq ($(RELEASE),$(BASE_RELEASE))
VIEWS_PD_DIR := $(PD_DIR)
VIEWS_DB := 6_recover.odb
VIEWS_STAMPS := $(STAMPS)
VIEWS_SIGNOFF_1100 := $(BUILD)/signoff/$(SIGNOFF_NAME)
VIEWS_SIGNOFF_1000 := $(BUILD)/signoff/$(SIGNOFF_1000_NAME)
else ifeq ($(RELEASE),$(ECO_RELEASE))
VIEWS_PD_DIR := $(ECO_PD_DIR)
VIEWS_DB := 7_metal.odb
VIEWS_STAMPS := $(ECO_STAMPS)
VIEWS_SIGNOFF_1100 := $(BUILD)/signoff/$(ECO_SIGNOFF_NAME)
VIEWS_SIGNOFF_1000 := $(BUILD)/signoff/$(ECO_SIGNOFF_1000_NAME)
else
$(error RELEASE is $(BASE_RELEASE) or a metal-only revision's release in this checkout)
endif
VIEWS_DIR := $(BUILD)/views/$(RELEASE)
else
# The H die comes with release 3.0 and has no metal-only revision. Its views go to a folder of their
# own inside the release's, named after its cell.
H_RELEASE := 3.0
RELEASE ?= $(H_RELEASE)
ifneq ($(RELEASE),$(H_RELEASE))
$(error the H die's views are of release $(H_RELEASE) only)
endif
VIEWS_PD_DIR := $(PD_DIR)
VIEWS_DB := 6_recover.odb
VIEWS_STAMPS := $(STAMPS)
VIEWS_SIGNOFF_1100 := $(BUILD)/signoff/$(SIGNOFF_NAME)
VIEWS_SIGNOFF_1000 := $(BUILD)/signoff/$(SIGNOFF_1000_NAME)
VIEWS_DIR := $(BUILD)/views/$(RELEASE)/$(DIE_TOP)
endif
VIEWS_EXTRA_SDC :=
VIEWS_WORK := $(VIEWS_PD_DIR)/views

# The speed grades and their link periods are set with the own checks (scripts/scripts.mk).

# Views of the layout, the same for both grades. The extracted wires are taken from the 1.1 GHz
# grade's sign-off, and the other grade's must be the same but for the date line.
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DIE_TOP),.gds .lef .v _ss.spef _ff.spef)
VIEWS_LAYOUT_INPUTS := flow/settings.tcl flow/die_$(DIE).tcl flow/views.tcl $(PNR_HOOKS) $(VIEWS_PD_DIR)/$(VIEWS_DB) $(VIEWS_PD_DIR)/final.def \
  $(VIEWS_PD_DIR)/final.v $(VIEWS_PD_DIR)/final.gds \
  $(foreach grade,$(GRADES),$(VIEWS_SIGNOFF_$(grade))/parasitics/SS.spef $(VIEWS_SIGNOFF_$(grade))/parasitics/FF.spef)
$(VIEWS_STAMPS)/views.sha256: $(VIEWS_LAYOUT_INPUTS)

# $(call views_same_layout,SIGNOFF): the sign-off's copy of the DEF is this layout. That copy lists
# the spare groups in an order of its own, so the GROUPS section is left out of the comparison.
define views_same_layout
	@mkdir -p $(VIEWS_WORK)
	@sed '/^GROUPS /,/^END GROUPS/d' $(1)/layout/final.def > $(VIEWS_WORK)/signoff_layout.def
	@sed '/^GROUPS /,/^END GROUPS/d' $(VIEWS_PD_DIR)/final.def | cmp -s - $(VIEWS_WORK)/signoff_layout.def || \
	  { echo "views: $(1) holds the wires of another layout"; exit 1; }
endef

$(VIEWS_LAYOUT) &: $(VIEWS_STAMPS)/views.sha256
	$(call views_same_layout,$(VIEWS_SIGNOFF_1100))
	$(call views_same_layout,$(VIEWS_SIGNOFF_1000))
	@for corner in SS FF; do \
	  sed '/^\*DATE /d' $(VIEWS_SIGNOFF_1100)/parasitics/$$corner.spef > $(VIEWS_WORK)/signoff_wires.spef; \
	  sed '/^\*DATE /d' $(VIEWS_SIGNOFF_1000)/parasitics/$$corner.spef | cmp -s - $(VIEWS_WORK)/signoff_wires.spef || \
	    { echo "views: the two grades' sign-off runs extracted different $$corner wires"; exit 1; }; \
	done
	@rm -f $(VIEWS_WORK)/signoff_wires.spef
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_PD_DIR)/final.gds $(VIEWS_DIR)/$(DIE_TOP).gds
	cp $(VIEWS_PD_DIR)/final.v $(VIEWS_DIR)/$(DIE_TOP).v
	cp $(VIEWS_SIGNOFF_1100)/parasitics/SS.spef $(VIEWS_DIR)/$(DIE_TOP)_ss.spef
	cp $(VIEWS_SIGNOFF_1100)/parasitics/FF.spef $(VIEWS_DIR)/$(DIE_TOP)_ff.spef
	$(call pnr_views,abstract)

$(VIEWS_LAYOUT): private export VIEWS_WORK := $(VIEWS_WORK)
$(VIEWS_LAYOUT): private VIEWS_PARASITICS := $(VIEWS_SIGNOFF_1100)/parasitics

# Views of each grade: its SDC, and its Liberty in the grade's work folder. Each grade's sessions run
# at its own link period against its own sign-off. The timing model leaves out the derates on its
# delays and the divided and forwarded clocks, which the post-processing step adds from the same
# session's measurements. Each mode and corner has its own session.
VIEWS_LIBRARIES := ss ff shift_ss shift_ff
grade_libraries = $(foreach stem,$(VIEWS_LIBRARIES),$(VIEWS_WORK)/$(1)/liberty/$(DIE_TOP)_$(stem).lib)
views_of_grade = $(VIEWS_DIR)/$(DIE_TOP)_$(1).sdc $(call grade_libraries,$(1))
VIEWS_GRADE_INPUTS := flow/settings.tcl flow/die_$(DIE).tcl flow/views.tcl $(PNR_HOOKS) flow/forwarded_clock.py $(CONSTRAINTS) $(VIEWS_EXTRA_SDC) \
  $(VIEWS_PD_DIR)/$(VIEWS_DB) $(VIEWS_PD_DIR)/final.def
views_grade_inputs = $(VIEWS_GRADE_INPUTS) $(VIEWS_SIGNOFF_$(1))/parasitics/SS.spef $(VIEWS_SIGNOFF_$(1))/parasitics/FF.spef \
  $(VIEWS_SIGNOFF_$(1))/timing/func/SS/effective.sdc $(VIEWS_SIGNOFF_$(1))/timing/func/FF/effective.sdc
$(VIEWS_STAMPS)/views_1100.sha256: $(call views_grade_inputs,1100)
$(VIEWS_STAMPS)/views_1000.sha256: $(call views_grade_inputs,1000)

define views_grade
$(call views_of_grade,$(1)) &: $(VIEWS_STAMPS)/views_$(1).sha256
	$$(call views_same_layout,$(VIEWS_SIGNOFF_$(1)))
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/$(1)/liberty
	$$(call pnr_views,constraints)
	$$(call pnr_views,slow)
	$$(call pnr_views,fast)
	$$(call pnr_views,shift_slow)
	$$(call pnr_views,shift_fast)
	cp $(foreach part,constraints slow fast shift_slow shift_fast,$(VIEWS_PD_DIR)/logs/views_$(part).log) $(VIEWS_WORK)/$(1)/
	for stem in $(VIEWS_LIBRARIES); do \
	  $(PYTHON_EXE) flow/forwarded_clock.py --model $(VIEWS_WORK)/$(1)/$(DIE_TOP)_$$$$stem.lib \
	    --measured $(VIEWS_WORK)/$(1)/$(DIE_TOP)_$$$$stem.tsv \
	    --out $(VIEWS_WORK)/$(1)/liberty/$(DIE_TOP)_$$$$stem.lib || exit 1; \
	done

$(call views_of_grade,$(1)): private export LINK_PERIOD_PS := $(LINK_PERIOD_$(1))
$(call views_of_grade,$(1)): private export VIEWS_WORK := $(VIEWS_WORK)/$(1)
$(call views_of_grade,$(1)): private export VIEWS_SDC := $(VIEWS_DIR)/$(DIE_TOP)_$(1).sdc
$(call views_of_grade,$(1)): private VIEWS_PARASITICS := $(VIEWS_SIGNOFF_$(1))/parasitics
endef
$(foreach grade,$(GRADES),$(eval $(call views_grade,$(grade))))

# The grades' sessions write the same log files, so they run one after the other.
$(call views_of_grade,1000): | $(call views_of_grade,1100)

# One Liberty for both grades: the two grades' models differ only in clk_link's minimum period, by
# their setup uncertainty, which views-check holds. The 1.1 GHz grade's is handed off.
LIBERTY_GRADE := 1100
VIEWS_LIBERTY := $(foreach stem,$(VIEWS_LIBRARIES),$(VIEWS_DIR)/$(DIE_TOP)_$(stem).lib)
$(VIEWS_LIBERTY) &: $(call grade_libraries,$(LIBERTY_GRADE))
	cp $^ $(VIEWS_DIR)/

VIEWS := $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(foreach grade,$(GRADES),$(call views_of_grade,$(grade)))

.PHONY: views views-check views-check-bad
views: $(VIEWS)

# The LEF against the flow's settings, and against the die's reference tables: size, signal pins and
# their order, supply pins and obstructions. The router's own wires between the core and the die edge
# are not compared, because the router makes them again for every netlist. Then the two grades'
# Liberty against each other, and, for each grade, the hand-off Liberty timed in a stand-in chip at
# the grade's periods against the port slacks of the grade's sign-off, in both modes.
# The E/W die keeps release 1.0's LEF, which chip integration holds, so its tables are read from that
# LEF. The H die is held to its own pin plan, and to the outline, supply straps and obstructions that
# its settings give.
VIEWS_CHECK_DIR := $(BAD_DIR)/views
ifeq ($(DIE),ew)
LEF_PIN_TABLE := tests/cases/release_1.0_lef_pins.tsv
LEF_SHAPE_TABLE := tests/cases/release_1.0_lef_shapes.tsv
# A layer of the other direction for an east pin
WRONG_PIN_LAYER := M5
else
LEF_PIN_TABLE := $(PIN_TABLE)
LEF_SHAPE_TABLE := $(VIEWS_CHECK_DIR)/lef_shapes.tsv
# A layer of the other direction for a north pin
WRONG_PIN_LAYER := M4

$(LEF_SHAPE_TABLE): flow/settings.tcl flow/die_$(DIE).tcl scripts/lef_shapes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/lef_shapes.py --settings flow/settings.tcl --out $@ \
	  --note "Supply pins and obstructions of the $(DIE_TOP) LEF, as the settings of flow/die_$(DIE).tcl give them."
endif

# $(call views_check,GRADE,VIEWS,OUT[,OPTIONS])
views_check = LINK_PERIOD_PS=$(LINK_PERIOD_$(1)) $(PYTHON_EXE) scripts/views_check.py --cell $(DIE_TOP) --views $(2) \
  --measured $(VIEWS_WORK)/$(1) --signoff $(VIEWS_SIGNOFF_$(1)) --out $(3) $(4)

# $(call liberty_grades,LIBRARY,SECOND): the 1.1 GHz grade's Liberty against the 1.0 GHz grade's
liberty_grades = $(PYTHON_EXE) scripts/liberty_grades.py \
  --grade 1100 $(LINK_PERIOD_1100) $(VIEWS_WORK)/1100/liberty/$(DIE_TOP)_$(1).lib \
  --grade 1000 $(LINK_PERIOD_1000) $(2)

views-check: $(VIEWS) $(LEF_SHAPE_TABLE)
	@mkdir -p $(addprefix $(VIEWS_CHECK_DIR)/,$(GRADES))
	@CHECK_LEF=$(VIEWS_DIR)/$(DIE_TOP).lef $(call layout_check,scripts/check_lef.tcl,) \
	  > $(VIEWS_CHECK_DIR)/lef.log 2>&1; status=$$?; grep -h "^lef:" $(VIEWS_CHECK_DIR)/lef.log; exit $$status
	$(PYTHON_EXE) scripts/pin_table.py $(VIEWS_DIR)/$(DIE_TOP).lef --compare $(LEF_PIN_TABLE)
	$(PYTHON_EXE) scripts/lef_shapes.py $(VIEWS_DIR)/$(DIE_TOP).lef --compare $(LEF_SHAPE_TABLE)
	for library in $(VIEWS_LIBRARIES); do \
	  $(call liberty_grades,$$library,$(VIEWS_WORK)/1000/liberty/$(DIE_TOP)_$$library.lib) || exit 1; \
	done
	$(call views_check,1100,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/1100)
	$(call views_check,1000,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/1000)

# $(call views_check_bad,CASE,CORNER,MODE,PATTERN): at the 1.1 GHz grade, the check must fail on the
# views in bad/CASE with a line that matches PATTERN, and the same run on the hand-off views must have
# no such line.
define views_check_bad
	@mkdir -p $(VIEWS_CHECK_DIR)/bad/$(1)/clean
	@$(call views_check,1100,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/bad/$(1)/clean,--corners $(2) --modes $(3)) \
	  > $(VIEWS_CHECK_DIR)/bad/$(1)/clean/views.log || true
	@if grep -E "$(4)" $(VIEWS_CHECK_DIR)/bad/$(1)/clean/views.log; then \
	  echo "views_check fails the hand-off views on the line that the $(1) case must bring"; exit 1; \
	fi
	$(call must_fail,$(call views_check,1100,$(VIEWS_CHECK_DIR)/bad/$(1),$(VIEWS_CHECK_DIR)/bad/$(1),--corners $(2) --modes $(3)),$(VIEWS_CHECK_DIR)/bad/$(1)/views.log,$(4),views_check passed the $(1) case)
endef

# A LEF pin on the wrong layer must fail, and so must a LEF whose symmetry differs from the die's
# settings, a LEF with two pins' places swapped, one pin moved by a track, a VDD strap moved by half
# its pitch or an M8 obstruction moved by 0.4 um; a 1.0 GHz Liberty with one check 20 ps longer than
# the 1.1 GHz one; the stand-in chip timed at the 1.1 GHz grade's periods against the 1.0 GHz grade's
# sign-off; a views session that gives one end of rst_fab_n 20 ps more slack than sign-off's timing
# allows; a Liberty without the arcs into clk_cfg_out, one without the recovery arc of rst_link_n,
# and ones with a check 20 ps too long: the recovery of rst_cfg_n, the removal of rst_link_n and the
# hold of scan_in[7] (on clk_cfg) in functional mode, and in the shift-mode views the hold of
# scan_in[3], the reset check of rst_link_n and its removal.
VIEWS_BAD_CASES := forwarded reset reset_late removal chain7 scan shift_reset shift_removal
TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
views-check-bad: $(VIEWS) $(LEF_SHAPE_TABLE)
	@mkdir -p $(addprefix $(VIEWS_CHECK_DIR)/bad/,$(VIEWS_BAD_CASES) grade)
	python3 tests/cases/move_lef_pin.py $(VIEWS_DIR)/$(DIE_TOP).lef $(VIEWS_CHECK_DIR)/bad/$(DIE_TOP).lef phy_ $(WRONG_PIN_LAYER)
	$(call must_fail,CHECK_LEF=$(VIEWS_CHECK_DIR)/bad/$(DIE_TOP).lef $(call layout_check,scripts/check_lef.tcl,),$(VIEWS_CHECK_DIR)/bad/lef.log,FAIL phy_.* is on $(WRONG_PIN_LAYER)$(comma),check_lef passed a pin on the wrong layer)
	python3 tests/cases/flip_lef_symmetry.py $(VIEWS_DIR)/$(DIE_TOP).lef $(VIEWS_CHECK_DIR)/bad/symmetry.lef
	$(call must_fail,CHECK_LEF=$(VIEWS_CHECK_DIR)/bad/symmetry.lef $(call layout_check,scripts/check_lef.tcl,),$(VIEWS_CHECK_DIR)/bad/symmetry.log,FAIL symmetry ,check_lef passed a LEF whose symmetry differs from the settings)
	python3 tests/cases/move_lef_shape.py $(VIEWS_DIR)/$(DIE_TOP).lef $(VIEWS_CHECK_DIR)/bad/supply.lef \
	  supply VDD M9 5.4 0
	$(call must_fail,$(PYTHON_EXE) scripts/lef_shapes.py $(VIEWS_CHECK_DIR)/bad/supply.lef --compare $(LEF_SHAPE_TABLE),$(VIEWS_CHECK_DIR)/bad/supply.log,FAIL.*supply pin VDD: M9 ,lef_shapes passed a LEF with a VDD strap moved)
	python3 tests/cases/move_lef_shape.py $(VIEWS_DIR)/$(DIE_TOP).lef $(VIEWS_CHECK_DIR)/bad/obstruction.lef \
	  obstruction M8 0 0.4
	$(call must_fail,$(PYTHON_EXE) scripts/lef_shapes.py $(VIEWS_CHECK_DIR)/bad/obstruction.lef --compare $(LEF_SHAPE_TABLE),$(VIEWS_CHECK_DIR)/bad/obstruction.log,FAIL.*obstruction M8 .* is not in the reference,lef_shapes passed a LEF with an obstruction moved)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_WORK)/1000/liberty/$(DIE_TOP)_ff.lib \
	  $(VIEWS_CHECK_DIR)/bad/grade/$(DIE_TOP)_ff.lib rst_cfg_n setup_rising 20
	$(call must_fail,$(call liberty_grades,ff,$(VIEWS_CHECK_DIR)/bad/grade/$(DIE_TOP)_ff.lib),$(VIEWS_CHECK_DIR)/bad/grade/liberty.log,FAIL.*\(pin rst_cfg_n$(comma) setup_rising\),liberty_grades passed two grades' Liberty with different checks)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_WORK)/1000/liberty/$(DIE_TOP)_ff.lib \
	  $(VIEWS_CHECK_DIR)/bad/grade/$(DIE_TOP)_ff_near.lib rst_cfg_n setup_rising 0.02
	$(call must_fail,$(call liberty_grades,ff,$(VIEWS_CHECK_DIR)/bad/grade/$(DIE_TOP)_ff_near.lib),$(VIEWS_CHECK_DIR)/bad/grade/liberty_near.log,FAIL.*\(pin rst_cfg_n$(comma) setup_rising\),liberty_grades passed two grades' Liberty 0.02 ps apart)
	$(call must_fail,LINK_PERIOD_PS=$(LINK_PERIOD_1100) $(PYTHON_EXE) scripts/views_check.py --cell $(DIE_TOP) --views $(VIEWS_DIR) \
	  --measured $(VIEWS_WORK)/1000 --signoff $(VIEWS_SIGNOFF_1000) --out $(VIEWS_CHECK_DIR)/bad/grade --corners SS --modes func,$(VIEWS_CHECK_DIR)/bad/grade/views.log,FAIL func SS phy_,views_check passed the chip at the 1.1 GHz periods against the 1.0 GHz sign-off)
	@mkdir -p $(VIEWS_CHECK_DIR)/bad/session/measured
	python3 tests/cases/raise_bound_end.py $(VIEWS_WORK)/1100/$(DIE_TOP)_shift_ss.tsv \
	  $(VIEWS_CHECK_DIR)/bad/session/measured/$(DIE_TOP)_shift_ss.tsv rst_fab_n 'u_fab_credit.pool_held[0]$$_DFF_P_/D' 20
	$(call must_fail,LINK_PERIOD_PS=$(LINK_PERIOD_1100) $(PYTHON_EXE) scripts/views_check.py --cell $(DIE_TOP) --views $(VIEWS_DIR) \
	  --measured $(VIEWS_CHECK_DIR)/bad/session/measured --signoff $(VIEWS_SIGNOFF_1100) --out $(VIEWS_CHECK_DIR)/bad/session \
	  --corners SS --modes shift,$(VIEWS_CHECK_DIR)/bad/session/views.log,FAIL shift SS rst_fab_n bound against clk_fab: the views session reads more slack,views_check passed a session that timed one reset end faster than sign-off)
	python3 tests/cases/move_pins.py $(VIEWS_DIR)/$(DIE_TOP).lef $(VIEWS_CHECK_DIR)/bad/swapped.lef \
	  swap 'phy_tx_flit[1]' 'phy_tx_flit[2]'
	$(call must_fail,$(PYTHON_EXE) scripts/pin_table.py $(VIEWS_CHECK_DIR)/bad/swapped.lef --compare $(LEF_PIN_TABLE),$(VIEWS_CHECK_DIR)/bad/swapped.log,FAIL.*place [0-9]*: phy_tx_flit\[2\]$(comma) where the reference has phy_tx_flit\[1\],pin_table passed a LEF with two pins swapped)
	python3 tests/cases/move_pins.py $(VIEWS_DIR)/$(DIE_TOP).lef $(VIEWS_CHECK_DIR)/bad/shifted.lef \
	  shift rst_link_n $(TECH_LEF)
	$(call must_fail,$(PYTHON_EXE) scripts/pin_table.py $(VIEWS_CHECK_DIR)/bad/shifted.lef --compare $(LEF_PIN_TABLE),$(VIEWS_CHECK_DIR)/bad/shifted.log,FAIL.*pin rst_link_n: ,pin_table passed a LEF with a pin moved by a track)
	python3 tests/cases/drop_port_arcs.py $(VIEWS_DIR)/$(DIE_TOP)_ss.lib \
	  $(VIEWS_CHECK_DIR)/bad/forwarded/$(DIE_TOP)_ss.lib clk_cfg_out
	$(call views_check_bad,forwarded,SS,func,FAIL func SS (clk_cfg_out|cfg_))
	python3 tests/cases/drop_port_arcs.py $(VIEWS_DIR)/$(DIE_TOP)_ss.lib \
	  $(VIEWS_CHECK_DIR)/bad/reset/$(DIE_TOP)_ss.lib rst_link_n
	$(call views_check_bad,reset,SS,func,FAIL func SS rst_link_n)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_DIR)/$(DIE_TOP)_ff.lib \
	  $(VIEWS_CHECK_DIR)/bad/reset_late/$(DIE_TOP)_ff.lib rst_cfg_n setup_rising 20
	$(call views_check_bad,reset_late,FF,func,FAIL func FF rst_cfg_n bound:)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_DIR)/$(DIE_TOP)_ff.lib \
	  $(VIEWS_CHECK_DIR)/bad/removal/$(DIE_TOP)_ff.lib rst_link_n removal_rising 20
	$(call views_check_bad,removal,FF,func,FAIL func FF rst_link_n removal:)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_DIR)/$(DIE_TOP)_ss.lib \
	  $(VIEWS_CHECK_DIR)/bad/chain7/$(DIE_TOP)_ss.lib 'scan_in[7]' hold_rising 20
	$(call views_check_bad,chain7,SS,func,FAIL func SS scan_in\[7\] hold)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_DIR)/$(DIE_TOP)_shift_ff.lib \
	  $(VIEWS_CHECK_DIR)/bad/scan/$(DIE_TOP)_shift_ff.lib 'scan_in[3]' hold_rising 20
	$(call views_check_bad,scan,FF,shift,FAIL shift FF scan_in\[3\] hold)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_DIR)/$(DIE_TOP)_shift_ss.lib \
	  $(VIEWS_CHECK_DIR)/bad/shift_reset/$(DIE_TOP)_shift_ss.lib rst_link_n setup_rising 20
	$(call views_check_bad,shift_reset,SS,shift,FAIL shift SS rst_link_n bound:)
	python3 tests/cases/lengthen_port_check.py $(VIEWS_DIR)/$(DIE_TOP)_shift_ff.lib \
	  $(VIEWS_CHECK_DIR)/bad/shift_removal/$(DIE_TOP)_shift_ff.lib rst_link_n removal_rising 20
	$(call views_check_bad,shift_removal,FF,shift,FAIL shift FF rst_link_n removal:)

# Timing trial on the global-routed layout
# Setup at SS and hold at FF in both modes, one corner and mode a session, and setup at SS for the
# 1.0 GHz grade on the same database. The hold sessions also repair hold in a copy that is not saved.
TRIAL_DIR := $(PD_DIR)/trial
.PHONY: trial-report trial-picture
trial-report: $(PD_DIR)/5_groute.odb
	@rm -rf $(TRIAL_DIR)
	$(call trial_session,ss_func,slow,func)
	$(call trial_session,ff_func,fast,func)
	$(call trial_session,ss_shift,slow,shift)
	$(call trial_session,ff_shift,fast,shift)
	$(call trial_session,ss_func_1000,slow,func,1000)

# $(call trial_session,LABEL,CORNER,MODE[,LINK_PERIOD_PS]): without a period, the constraints' own
trial_session = $(call pnr_session,flow/trial_report.tcl,$(TRIAL_DIR)/$(1).log,TRIAL_LABEL=$(1) \
  TRIAL_CORNER=$(2) TRIAL_MODE=$(3) $(if $(4),LINK_PERIOD_PS=$(4)) TRIAL_DIR=$(TRIAL_DIR),trial:)

# The picture of the trial's layout at global route, committed with its run record, drawn like the
# README's with the spare groups and the revision field marked
trial-picture: $(PD_DIR)/5_groute.odb $(PD_DIR)/groute.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(PD_DIR)/groute.def $(SPARE_SETTINGS) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --width 360 --out runs/trial-1.png

# Picture and floorplan checks
$(PD_DIR)/layout.png: $(PD_DIR)/placed.def flow/image.tcl flow/settings.tcl
	$(call layout_image,$<,$@)

image: $(PD_DIR)/layout.png

$(PD_DIR)/final.png: $(PD_DIR)/6_recover.odb $(PD_DIR)/final.def flow/image.tcl flow/settings.tcl
	$(call layout_image,$(PD_DIR)/final.def,$@)

image-final: $(PD_DIR)/final.png

# The spare cells of the newest release's routed layout (the base, or its metal-only revision): their
# map for the next metal-only change, with the spares used so far, and the README's picture with the
# groups and the used spares marked, both committed. A revision's map keeps the releases of the
# spares used before; the base's starts with none used, since the base release is a new layout.
NEWEST_DEF := $(if $(ECO_RELEASE),$(ECO_PD_DIR),$(PD_DIR))/final.def
.PHONY: spare-map
spare-map: $(NEWEST_DEF) scripts/spare_map.py scripts/spare_layout.py scripts/spare_use.py
	python3 scripts/spare_map.py --def $(NEWEST_DEF) $(SPARE_SETTINGS) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --release $(or $(ECO_RELEASE),$(DIE_RELEASE)) \
	  $(if $(ECO_RELEASE),--previous $(SPARE_MAP)) $(if $(SPARE_MAP_TITLE),--title "$(SPARE_MAP_TITLE)") --out $(SPARE_MAP)

doc-picture: $(NEWEST_DEF) scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $(NEWEST_DEF) $(SPARE_SETTINGS) \
	  $(addprefix --lef ,$(SPARE_LEFS)) --width 360 --out $(DOC_PICTURE)

check-floorplan: $(PD_DIR)/placed.def
	$(call layout_check,scripts/check_floorplan.tcl,$<)

# The check must reject a layout with one FIFO column turned the wrong way, and on the H die one with
# a queue macro in its row turned the wrong way and one with clk_link half a track off.
check-floorplan-bad: $(PD_DIR)/placed.def
	@mkdir -p $(BAD_DIR)
ifeq ($(DIE),h)
	python3 tests/cases/flip_macro.py $< $(BAD_DIR)/flipped.def 'u_queue.g_slice[2].u_macro'
	$(call must_fail,$(call layout_check,scripts/check_floorplan.tcl,$(BAD_DIR)/flipped.def),$(BAD_DIR)/flipped.log,FAIL row queue orientations,check_floorplan passed a flipped macro in a row)
	python3 tests/cases/move_pins.py $< $(BAD_DIR)/off_track.def shift clk_link $(TECH_LEF) 0.5
	$(call must_fail,$(call layout_check,scripts/check_floorplan.tcl,$(BAD_DIR)/off_track.def),$(BAD_DIR)/off_track.log,FAIL 1 signal pins off their layer's tracks clk_link,check_floorplan passed a pin half a track off)
else
	python3 tests/cases/flip_column.py $< $(BAD_DIR)/flipped.def
	$(call must_fail,$(call layout_check,scripts/check_floorplan.tcl,$(BAD_DIR)/flipped.def),$(BAD_DIR)/flipped.log,FAIL,check_floorplan passed a flipped column)
endif

# The design files of each grade: design.json with clk_link at 1.0 ns for the 1.0 GHz grade, so that
# sign-off's bench runs at that grade's period. The H die's also rename the top module in copies of
# its RTL file and of the bench, beside the design file, since sign-off holds the layout's cell name
# to the design's top.
DIE_DESIGN_INPUTS := design.json scripts/grade_design.py scripts/rename_top.py rtl/trevally_vcs.sv tb/trv_tb.sv
.PHONY: grade-1000-design die-design
grade-1000-design: $(GRADE_1000_DESIGN)
die-design: $(GRADE_1000_DESIGN) $(filter-out design.json,$(GRADE_1100_DESIGN))
$(GRADE_1000_DESIGN): $(DIE_DESIGN_INPUTS)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json --link-period-ns 1.0 $(DIE_DESIGN_FLAGS) --out $@

ifneq ($(GRADE_1100_DESIGN),design.json)
$(GRADE_1100_DESIGN): $(DIE_DESIGN_INPUTS)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(DIE_DESIGN_FLAGS) --out $@
endif

# A design file whose first clock is clk_fab must be refused, since the bench would then run at the
# fabric's period.
.PHONY: grade-1000-design-bad
grade-1000-design-bad:
	@mkdir -p $(BUILD)/tests
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["clocks"].reverse(); \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(BUILD)/tests/fab_first.json
	$(call must_fail,python3 scripts/grade_design.py $(BUILD)/tests/fab_first.json --link-period-ns 1.0 \
	  --out $(BUILD)/tests/fab_first_1000.json,$(BUILD)/tests/fab_first.log,FAIL the first clock,grade_design passed a design file whose first clock is clk_fab)

# The self-checking testbench at the 1.0 GHz grade's link period, every run that design.json lists
# and those of the grade's second bench entry. Sign-off's bench check runs design.json's runs at the
# grade's link period, and only its coverage and mutant checks run the second entry.
# $(call design_value,FILE,KEYS): a value of a design file, a list joined by spaces
design_value = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda item, key: item[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
head_design = $(call design_value,design.json,$(1))
extra_bench_runs = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(run for bench in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) for run in bench["plusargs"]))' $(1))
BENCH_1000_DIR := $(BUILD)/dv/bench_1000

.PHONY: bench-1000
bench-1000:
	$(call bench_runs,$(BENCH_1000_DIR),$(RTL_FILES),$(call head_design,bench files),$(call head_design,bench top),\
	  $(call head_design,bench plusargs) $(call extra_bench_runs,$(SIGNOFF_1000_CONFIG)),+period_ns=1.0)

# Continuous integration
ci-flow: $(PD_DIR)/placed.def

early: $(PD_DIR)/placed.def die-design
	$(SIGNOFF_PIN) signoff run $(SIGNOFF_CONFIG) --early $<
	$(SIGNOFF_PIN) signoff run $(SIGNOFF_1000_CONFIG) --early $<

CI_CORES ?= 12

ci:
	$(MAKE) ci-tools
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(BUILD)/signoff/ci
	$(MAKE) die-design grade-1000-design-bad
	signoff run $(SIGNOFF_1000_CONFIG) --only lock,design,bench -j $(CI_CORES) --out $(BUILD)/signoff/ci_1000
	$(MAKE) bench-1000
	$(MAKE) fourstate-1100 fourstate-1000
	$(MAKE) reset-arrival reset-arrival-bad
	$(MAKE) ci-flow
	$(MAKE) ci-equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) revision-check REVISION_NETLIST=$(PD_DIR)/placed.v
	$(MAKE) check-pins
	$(MAKE) check-pins-bad
	$(MAKE) ci-die-h

# The H die shares synthesis and the RTL bench with the E/W die. Its own design files are held to
# the lock and to their sources, and its placement to its early sign-off, floorplan and pin plan.
H_CI_FLAGS := --only lock,design -j $(CI_CORES)
.PHONY: ci-die-h
ci-die-h:
	$(MAKE) DIE=h ci-flow die-design
	signoff run signoff/trevally_vcs_h_1100.toml $(H_CI_FLAGS) --out $(BUILD)/signoff/ci_h
	signoff run signoff/trevally_vcs_h_1000.toml $(H_CI_FLAGS) --out $(BUILD)/signoff/ci_h_1000
	$(MAKE) DIE=h early
	$(MAKE) DIE=h check-floorplan
	$(MAKE) DIE=h check-floorplan-bad
	$(MAKE) DIE=h revision-check REVISION_NETLIST=$(BUILD)/pd_h/placed.v
	$(MAKE) DIE=h check-pins
	$(MAKE) DIE=h check-pins-bad

# Sign-off
# Everything is built again from the sources, to GDS through the timing ECO stage: one synthesis, and
# from it the layouts of both dies. The four whole runs, both speed grades of the E/W die and then of
# the H die, judge them one after the other. The project's own checks of each die run after them
# whatever their verdicts, and any failure fails the target. SIGNOFF_FLAGS=--record renews the four
# configurations' rows of runs/signoff.csv, which is then committed.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_RUNS := signoff/trevally_vcs_1100.toml signoff/trevally_vcs_1000.toml signoff/trevally_vcs_h_1100.toml \
  signoff/trevally_vcs_h_1000.toml
signoff:
	rm -rf $(SYNTH_DIR) $(BUILD)/synth_h $(BUILD)/pd $(BUILD)/pd_h $(ECO_DIR)
	$(MAKE) DIE=ew synth
	$(MAKE) -j $(SIGNOFF_LAYOUT_JOBS) signoff-layouts
	rm -f $(SIGNOFF_FAILED)
	for config in $(SIGNOFF_RUNS); do \
	  $(SIGNOFF_PIN) signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "$$config" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) DIE=ew signoff-own || echo "signoff-own of the E/W die" >> $(SIGNOFF_FAILED)
	$(MAKE) DIE=h signoff-own || echo "signoff-own of the H die" >> $(SIGNOFF_FAILED)
	$(MAKE) gds-merge-check || echo "gds-merge-check of both dies" >> $(SIGNOFF_FAILED)
ifdef ECO_RELEASE
	$(MAKE) DIE=ew signoff-eco || echo "signoff-eco" >> $(SIGNOFF_FAILED)
endif
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: both dies built, every run and own check passed"

# Both dies' layouts with their pictures and design files, from the netlist that synthesis has just
# written. Neither layout's make may look at synthesis again, since two makes side by side would both
# rewrite its input stamp. With SIGNOFF_LAYOUT_JOBS=2 the two build side by side, each on its own half
# of PNR_CPUS with half of PNR_THREADS, so that together they keep to the cores given.
SIGNOFF_LAYOUT_JOBS ?= 1
SIGNOFF_DIES := ew h
ifeq ($(SIGNOFF_LAYOUT_JOBS),1)
layout_cores = PNR_CPUS=$(PNR_CPUS)
else ifeq ($(SIGNOFF_LAYOUT_JOBS),2)
layout_cores = PNR_CPUS=$(shell python3 scripts/cpu_share.py $(PNR_CPUS) 2 $(1)) \
  PNR_THREADS=$(shell echo $$(( $(PNR_THREADS) > 1 ? $(PNR_THREADS) / 2 : 1 )))
else
$(error SIGNOFF_LAYOUT_JOBS is 1 or 2, not $(SIGNOFF_LAYOUT_JOBS))
endif

.PHONY: signoff-layouts $(addprefix signoff-layout-,$(SIGNOFF_DIES))
signoff-layouts: $(addprefix signoff-layout-,$(SIGNOFF_DIES))

signoff-layout-ew:
	$(MAKE) DIE=ew $(call layout_cores,0) -o $(SYNTH_DIR)/trevally_vcs.v gds image-final die-design

signoff-layout-h:
	$(MAKE) DIE=h $(call layout_cores,1) -o $(SYNTH_DIR)/trevally_vcs.v gds image-final die-design

# The project's own checks of the targets that the sign-off command does not measure
signoff-own:

# DRC over the whole die
# Sign-off's drc check runs the deck on 46 of the die's 228 windows of about 10 um, drawn by the run's
# seed and not by the layout. Seeds 2 to 101 were drawn once each and stopped before the deck ran, and
# these 24 were chosen, each in turn the one that adds the most windows to the whole run's draw and
# the earlier ones. Together they reach 216 windows; the other 12 were in none of the 101 draws.
# Run them side by side after the whole run, for example make -j 2 drc-seeds, then drc-coverage.
DRC_SEEDS := 24 71 6 25 65 30 38 60 40 22 37 45 10 34 63 66 4 5 15 23 26 33 57 61
DRC_SEED_JOBS ?= 2
# Each die's seed runs have folders of their own (DRC_SEED_OUT).
DRC_DEFAULT_RUN := default=$(BUILD)/signoff/$(SIGNOFF_NAME)/drc
DRC_SEED_RUNS := $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_SEED_OUT)_$(seed)/drc)
.PHONY: drc-seeds drc-coverage drc-coverage-bad $(addprefix drc-seed-,$(DRC_SEEDS))
$(addprefix drc-seed-,$(DRC_SEEDS)): drc-seed-%:
	@mkdir -p $(dir $(DRC_SEED_OUT))
	@$(SIGNOFF_PIN) signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_SEED_JOBS) \
	  --out $(DRC_SEED_OUT)_$* > $(DRC_SEED_OUT)_$*.log 2>&1; status=$$?; \
	  echo "seed $*: $$(tail -n 1 $(DRC_SEED_OUT)_$*.log)"; exit $$status

drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))

# Every run's drc check must have passed, and every window must have been drawn.
drc-coverage:
	$(PYTHON_EXE) scripts/drc_windows.py --require-all --def $(PD_DIR)/final.def \
	  $(addprefix --drc ,$(DRC_DEFAULT_RUN) $(DRC_SEED_RUNS))

# The whole run's draw alone must fail.
drc-coverage-bad:
	@mkdir -p $(BUILD)/tests
	$(call must_fail,$(PYTHON_EXE) scripts/drc_windows.py --require-all --def $(PD_DIR)/final.def \
	  --drc $(DRC_DEFAULT_RUN),$(BUILD)/tests/drc_coverage.log,^FAIL [0-9]+ tiles never drawn,drc_windows passed a single run's draw)

# Metal-only revisions (release 1.3's method, for 2.x)
# Defined only when eco/revision.mk gives the revision: ECO_RELEASE, ECO_PATCHES (applied in this
# order to a copy of the sources, which is then synthesized with the same script), ECO_CHANGE (the
# gate-level change), ECO_SIGNOFF_CONFIG and ECO_SIGNOFF_NAME (the 1.1 GHz grade's configuration),
# ECO_SIGNOFF_1000_CONFIG and ECO_SIGNOFF_1000_NAME (the 1.0 GHz grade's), ECO_TOP_LAYER and
# ECO_CHANGE_LAYERS (the layer plan), ECO_REVISION_ID, ECO_REVISION_MOVED_ID and ECO_REVISION_MOVE_FROM (the revision
# check), ECO_SPARES_USED (the count of spares the change takes), and the bad inputs' edits below.
# The base sources, constraints and layout scripts stay as they are, so the stages above still
# rebuild the base release, and the ECO stage changes its routed database with spare cells and
# wiring alone. Release 1.3's values are at commit f37d8e8.
ifdef ECO_RELEASE
ECO_SOURCE_INPUTS := design.json $(sort $(shell find rtl tb tests -type f)) $(ECO_PATCHES) scripts/eco_source.py

.PHONY: eco-source eco-synth

$(ECO_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR_VERSION)"; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/source.sha256: $(ECO_SOURCE_INPUTS)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a rtl tb tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_source.py $@ --prefix $(ECO_SRC)

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_DIR)/trevally_vcs.v

# The patched testbench in the simulator, every run that the copy's design.json lists. It takes the
# copy's RTL unless ECO_BENCH_RTL names other files. The lists are read when the recipe runs, after
# the copy exists.
eco_design = $(call design_value,$(ECO_SRC)/design.json,$(1))
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_RTL ?= $(call eco_design,files)

.PHONY: eco-bench eco-bench-bad
eco-bench: $(ECO_SRC)/design.json
	$(call bench_runs,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL),$(call eco_design,bench files),$(call eco_design,bench top),\
	  $(call eco_design,bench plusargs))

# The revision's bench must fail on the base RTL, on ECO_BENCH_BAD_SAYS (its new function) and on the
# ID (ECO_BENCH_BAD_ID).
ECO_BENCH_BAD_DIR := $(ECO_DIR)/bench_bad
eco-bench-bad: $(ECO_SRC)/design.json
	$(call must_fail,$(MAKE) --no-print-directory eco-bench ECO_BENCH_DIR=$(ECO_BENCH_BAD_DIR) ECO_BENCH_RTL="$(RTL_FILES)",\
	  $(ECO_BENCH_BAD_DIR).log,$(ECO_BENCH_BAD_SAYS),the release $(ECO_RELEASE) bench passed the base RTL)
	@grep -m 1 -hE "$(ECO_BENCH_BAD_ID)" $(ECO_BENCH_BAD_DIR).log || \
	  { echo "the release $(ECO_RELEASE) bench did not fail the base ID"; exit 1; }

# The layout stage starts from the rebuilt base layout only when its base layers are those of the
# spare map, which were delivered. The change is mapped onto free spares by function and by
# distance, routed, and held to the planned wiring and via layers.
ECO_LEFS := $(GDS_LEFS)
ECO_LAYOUT_INPUTS := $(COMMON_INPUTS) $(PD_DIR)/6_recover.odb $(PD_DIR)/final.def $(PD_DIR)/final.v $(ECO_CHANGE) \
  $(SPARE_MAP) scripts/eco_map.py scripts/eco_netlist.py scripts/spare_layout.py scripts/base_layers.py \
  scripts/eco_layers.py flow/eco_metal.tcl flow/report_timing.tcl $(PNR_HOOKS)
$(ECO_STAMPS)/layout.sha256: $(ECO_LAYOUT_INPUTS)

$(ECO_PD_DIR)/7_metal.odb $(ECO_PD_DIR)/final.def $(ECO_PD_DIR)/final.v &: $(ECO_STAMPS)/layout.sha256
	@mkdir -p $(ECO_PD_DIR)/reports
	@$(call base_layers,$(PD_DIR)/final.def) > $(ECO_PD_DIR)/reports/base_layers.txt; status=$$?; \
	  cat $(ECO_PD_DIR)/reports/base_layers.txt; \
	  test $$status -eq 0 || { echo "eco: the rebuilt base layout is not the delivered one"; exit 1; }
	python3 scripts/eco_map.py --netlist $(PD_DIR)/final.v --def $(PD_DIR)/final.def \
	  $(addprefix --lef ,$(filter-out %_tech_1x_201209.lef,$(ECO_LEFS))) --settings flow/settings.tcl \
	  --map $(SPARE_MAP) --change $(ECO_CHANGE) --release $(ECO_RELEASE) --top-layer $(ECO_TOP_LAYER) \
	  --edits $(ECO_PD_DIR)/edits.tcl --record $(ECO_PD_DIR)/reports/spares_used.tsv \
	  > $(ECO_PD_DIR)/reports/eco_map.txt; status=$$?; grep -E "^(eco_map: (group|[0-9]+ nets)|ECO_MAP)" \
	  $(ECO_PD_DIR)/reports/eco_map.txt; exit $$status
	$(call pnr_eco_stage,eco_metal)
	python3 scripts/eco_layers.py --before $(PD_DIR)/final.def --after $(ECO_PD_DIR)/final.def \
	  --lef $(TECH_LEF) --allowed "$(ECO_CHANGE_LAYERS)" --out $(ECO_PD_DIR)/reports/eco_layers.txt

$(ECO_PD_DIR)/final.gds: $(ECO_PD_DIR)/7_metal.odb $(ECO_PD_DIR)/final.def flow/stream_gds.py
	$(call stream_gds,$(ECO_PD_DIR)/final.def,$@)

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_PD_DIR)/7_metal.odb
eco-gds: $(ECO_PD_DIR)/final.gds

# Sign-off of the revision, then the project's own checks on its layout, netlist and patched RTL
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(ECO_SIGNOFF_NAME)
ECO_OWN_VARS = SCAN_NETLIST=$(ECO_PD_DIR)/final.v LAYOUT_DEF=$(ECO_PD_DIR)/final.def \
  LAYOUT_SPEF=$(ECO_PD_DIR)/final.spef DV_DIR=$(ECO_DIR)/dv SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  GRADE_SIGNOFF_1100=$(ECO_SIGNOFF_OUT) GRADE_SIGNOFF_1000=$(BUILD)/signoff/$(ECO_SIGNOFF_1000_NAME) \
  SKEW_SCHEDULE_DOC=$(ECO_DIR)/skew_schedule.rst \
  FOURSTATE_BENCH=$(ECO_SRC)/tests/fourstate_tb.sv REVISION_NETLIST=$(ECO_PD_DIR)/final.v \
  REVISION_ID=$(ECO_REVISION_ID) REVISION_MOVED_ID=$(ECO_REVISION_MOVED_ID) REVISION_MOVE_FROM=$(ECO_REVISION_MOVE_FROM) SPARE_RELEASE=$(ECO_RELEASE) \
  RTL_FILES="$(shell test -f $(ECO_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')"

.PHONY: signoff-eco signoff-own-eco mask-layers
signoff-eco: $(ECO_SRC)/design.json $(ECO_PD_DIR)/final.gds $(ECO_SYNTH_DIR)/trevally_vcs.v
	rm -f $(ECO_DIR)/signoff.failed
	$(SIGNOFF_PIN) signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(ECO_DIR)/signoff.failed
	$(SIGNOFF_PIN) signoff run $(ECO_SIGNOFF_1000_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(ECO_DIR)/signoff.failed
	$(MAKE) --no-print-directory signoff-own-eco || touch $(ECO_DIR)/signoff.failed
	@test ! -e $(ECO_DIR)/signoff.failed

signoff-own-eco: $(ECO_SRC)/design.json $(ECO_PD_DIR)/final.gds
	$(MAKE) --no-print-directory signoff-own $(ECO_OWN_VARS)

# The ECO's own checks on bad inputs: a change with one gate input moved (ECO_BAD_EDIT, for
# tests/cases/weaken_change.py, failing with ECO_BAD_EDIT_SAYS), a layer plan without the top layers
# that the change uses (ECO_BAD_LAYERS, failing with ECO_BAD_LAYERS_SAYS), a GDS with one cell moved,
# the stage with clk_cfg's setup made 1.8 ns tighter, and the revision's layout against a map that
# lists no used spares. Each must fail on its own line. Release 1.3 used keep_gate A2 write_status, and
# M1 M2 M3 M4 V1 V2 V3.
ECO_BAD_DIR := $(ECO_DIR)/bad
.PHONY: eco-checks-bad
eco-checks-bad: $(ECO_PD_DIR)/final.gds $(PD_DIR)/final.gds
	@mkdir -p $(ECO_BAD_DIR)
	python3 tests/cases/weaken_change.py $(ECO_CHANGE) $(ECO_BAD_DIR)/change.txt $(ECO_BAD_EDIT)
	$(call must_fail,python3 scripts/eco_map.py --netlist $(PD_DIR)/final.v --def $(PD_DIR)/final.def \
	  $(addprefix --lef ,$(filter-out %_tech_1x_201209.lef,$(ECO_LEFS))) --settings flow/settings.tcl \
	  --map $(SPARE_MAP) --change $(ECO_BAD_DIR)/change.txt --release $(ECO_RELEASE) --top-layer $(ECO_TOP_LAYER) \
	  --edits $(ECO_BAD_DIR)/edits.tcl --record $(ECO_BAD_DIR)/spares_used.tsv,$(ECO_BAD_DIR)/eco_map.log,$(ECO_BAD_EDIT_SAYS),eco_map passed a change with a gate input moved)
	$(call must_fail,python3 scripts/eco_layers.py --before $(PD_DIR)/final.def --after $(ECO_PD_DIR)/final.def \
	  --lef $(TECH_LEF) --allowed "$(ECO_BAD_LAYERS)" --out $(ECO_BAD_DIR)/eco_layers.txt,$(ECO_BAD_DIR)/eco_layers.log,$(ECO_BAD_LAYERS_SAYS),eco_layers passed a plan without the change's top layers)
	$(PYTHON_EXE) tests/cases/move_gds_instance.py $(ECO_PD_DIR)/final.gds $(ECO_BAD_DIR)/moved.gds
	$(call must_fail,$(PYTHON_EXE) scripts/mask_layers.py --before $(PD_DIR)/final.gds --after $(ECO_BAD_DIR)/moved.gds \
	  --layers $(KIT_DIR)/KLayout/asap7.lyp --out $(ECO_BAD_DIR)/mask_layers.txt,$(ECO_BAD_DIR)/mask_layers.log,^FAIL the top cell's instances differ,mask_layers passed a GDS with a moved cell)
	@mkdir -p $(ECO_BAD_DIR)/pd && cp $(ECO_PD_DIR)/edits.tcl $(ECO_BAD_DIR)/pd/edits.tcl
	$(call must_fail,$(MAKE) --no-print-directory eco-stage-run ECO_PD_DIR=$(ECO_BAD_DIR)/pd FLOW_SDC=tests/cases/eco_miss.sdc,$(ECO_BAD_DIR)/miss.log,eco: a path through the change misses,the ECO stage passed a change that misses setup)
	sed '/^Used spares$$/,/^Revision field$$/{/^Revision field$$/!d}' $(SPARE_MAP) > $(ECO_BAD_DIR)/spare_map.rst
	$(call must_fail,$(call spare_check,$(ECO_PD_DIR)/final.def) --map $(ECO_BAD_DIR)/spare_map.rst --release $(ECO_RELEASE),$(ECO_BAD_DIR)/spare_check.log,^FAIL $(ECO_SPARES_USED) spares used,spare_check passed used spares that the map does not list)

# Windows of sign-off's DRC runs on the revision's layout against the changed wiring:
# make drc-windows DRC_RUNS="default=$(ECO_SIGNOFF_OUT)/drc seed2=..."
DRC_RUNS ?= default=$(ECO_SIGNOFF_OUT)/drc
.PHONY: drc-windows
drc-windows: $(ECO_PD_DIR)/final.def
	$(PYTHON_EXE) scripts/drc_windows.py $(addprefix --drc ,$(DRC_RUNS)) --def $(ECO_PD_DIR)/final.def \
	  --nets $(ECO_PD_DIR)/reports/eco_layers.txt

# The layout stage alone, on the edits already in ECO_PD_DIR, for a bad input
.PHONY: eco-stage-run
eco-stage-run:
	$(call pnr_eco_stage,eco_metal)

# GDS layers whose shapes differ between the base and the revision, for the chip team's mask list
mask-layers: $(PD_DIR)/final.gds $(ECO_PD_DIR)/final.gds scripts/mask_layers.py
	$(PYTHON_EXE) scripts/mask_layers.py --before $(PD_DIR)/final.gds --after $(ECO_PD_DIR)/final.gds \
	  --layers $(KIT_DIR)/KLayout/asap7.lyp --out $(ECO_DIR)/mask_layers.txt

endif

clean-pd:
	rm -rf $(PD_DIR)
