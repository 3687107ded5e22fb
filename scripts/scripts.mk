# Own checks beside sign-off: scan shift, revision cells, target figures and the skew schedule
BUILD ?= build
PD_DIR ?= $(BUILD)/pd
FLOW_HOME ?= /opt/orfs/flow
DV_DIR ?= $(BUILD)/dv
SIGNOFF_OUT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
SCAN_NETLIST ?= $(PD_DIR)/final.v
LAYOUT_DEF ?= $(PD_DIR)/final.def
LAYOUT_SPEF ?= $(PD_DIR)/final.spef
CHECK_THREADS ?= 4
CHECK_CORNERS := SS FF
# Constraints read after the functional ones, such as an ECO's
CHECK_EXTRA_SDC ?=
STA_TOOL := openroad

# Files of each die's own checks
# The H die's checks read its own spare map, offset trials and skew schedule, and run the benches on
# copies whose instance of the top takes the H die's cell name. The H die is new in release 3.0.
DIE ?= ew
DIE_TOP ?= trevally_vcs
ifeq ($(DIE),h)
SPARE_MAP := doc/spare_map_h.rst
SPARE_MAP_TITLE := Spare cells of the H die
DOC_PICTURE := doc/layout_h.png
SKEW_SCHEDULE_DOC ?= doc/skew_schedule_h.rst
SKEW_SCHEDULE_DIE := --die "H die"
OFFSET_TRIALS := runs/offset_trials_h.csv
POWER_DOC ?= doc/power_breakdown_h.rst
TRIAL_PREFIX := offset_h_
DIE_RELEASE := 3.0
# The H die's own goals for hold buffers and SLVT, which sign-off does not measure
TARGET_GOALS := TARGETS_HOLD_GOAL=5.0 TARGETS_SLVT_GOAL=10.16
OWN_BENCH_DIR := $(BUILD)/die_h/tests
FOURSTATE_BENCH := $(OWN_BENCH_DIR)/fourstate_tb.sv
SCAN_BENCH := $(OWN_BENCH_DIR)/scan_shift_tb.sv
FOURSTATE_DESIGN = $(GRADE_1100_DESIGN)
else
SPARE_MAP := doc/spare_map.rst
DOC_PICTURE := doc/layout.png
SKEW_SCHEDULE_DOC ?= doc/skew_schedule.rst
OFFSET_TRIALS := runs/offset_trials.csv
TRIAL_PREFIX := offset_
DIE_RELEASE = $(BASE_RELEASE)
SCAN_BENCH := tests/scan_shift_tb.sv
endif

# The four-state bench runs on the RTL of the die's design file, which for the H die names a copy of
# the top's file with the module renamed.
ifdef FOURSTATE_DESIGN
FOURSTATE_RTL = $(call design_value,$(FOURSTATE_DESIGN),files)
fourstate fourstate-bad fourstate-bad-status6: $(FOURSTATE_DESIGN)
endif
fourstate fourstate-bad fourstate-bad-status6 revision-check: $(FOURSTATE_BENCH)
scan-shift scan-shift-bad: $(SCAN_BENCH)

ifdef OWN_BENCH_DIR
$(OWN_BENCH_DIR)/%.sv: tests/%.sv scripts/rename_top.py
	@mkdir -p $(@D)
	python3 scripts/rename_top.py $< --from trevally_vcs --to $(DIE_TOP) --declarations 0 --instances 1 --out $@
endif

# Parasitics of a corner: sign-off's extraction when it is newer than the layout, else the router's
layout_spef = $(or $(shell test -f $(SIGNOFF_OUT)/parasitics/$(1).spef && \
  test $(SIGNOFF_OUT)/parasitics/$(1).spef -nt $(LAYOUT_DEF) && echo $(SIGNOFF_OUT)/parasitics/$(1).spef),$(LAYOUT_SPEF))

# $(call layout_run,SCRIPT,DEF,CORNER,LOG,MORE ENVIRONMENT): shows the script's own lines, keeps its status
define layout_run
	@mkdir -p $(dir $(4))
	@CHECK_DEF=$(2) CHECK_SPEF=$(call layout_spef,$(3)) CHECK_CORNER=$(3) CHECK_EXTRA_SDC="$(CHECK_EXTRA_SDC)" \
	  FLOW_HOME=$(FLOW_HOME) $(5) \
	  $(STA_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(4) 2>&1; status=$$?; \
	  grep -E "^(layout|targets|TARGETS|schedule|SCHEDULE):? " $(4); \
	  grep -qE "^(TARGETS|SCHEDULE) PASS" $(4) && exit $$status; exit 1
endef

# $(call must_fail,COMMAND,LOG,PATTERN,MESSAGE): a check fed a bad input must fail, and its log must
# hold a line that matches PATTERN, so that the failure is the one the bad input brings. MESSAGE
# says what the check passed.
comma := ,
define must_fail
	@if $(1) > $(2) 2>&1; then \
	  echo "$(4)"; exit 1; \
	fi
	@grep -hE "$(3)" $(2) || { echo "$(2): the check failed, but on no line that matches $(3)"; exit 1; }
endef

.PHONY: scan-shift scan-shift-bad revision-check revision-check-bad check-targets check-targets-bad \
  skew-schedule skew-schedule-bad spare-check spare-check-bad signoff-own signoff-own-bad offset-trial

# Scan shift through every chain of the netlist
scan_shift = SCAN_THREADS=$(CHECK_THREADS) SCAN_TOP=$(DIE_TOP) SCAN_BENCH=$(abspath $(SCAN_BENCH)) FLOW_HOME=$(FLOW_HOME) \
  scripts/scan_shift.sh
scan-shift:
	$(scan_shift) $(SCAN_NETLIST) $(DV_DIR)/scan

# A scan flop cut from its clock must break its chain, which the trace alone does not see.
scan-shift-bad:
	@mkdir -p $(DV_DIR)/scan_bad
	python3 tests/cases/cut_scan_clock.py $(SCAN_NETLIST) $(DV_DIR)/scan_bad/netlist.v
	$(call must_fail,$(scan_shift) $(DV_DIR)/scan_bad/netlist.v $(DV_DIR)/scan_bad,$(DV_DIR)/scan_bad/check.log,FAIL,scan shift passed a flop without clock)

# Revision cells: every bit's net is live, and moving bit 0 to its other tie cell, as a metal-only
# ECO would, changes the ID register's revision (0x00 to 0x01 from releases 2.0 and 2.1; 0x02 to 0x03 in
# release 1.2, 0x03 to 0x02 in release 1.3). Every part runs even when an earlier one fails.
REVISION_NETLIST ?= $(PD_DIR)/final.v
REVISION_DIR ?= $(DV_DIR)/revision
REVISION_ID ?= 54560200
REVISION_MOVED_ID ?= 54560201
REVISION_MOVE_FROM ?= low
revision-check:
	@test -f $(REVISION_NETLIST) || { echo "revision-check: FAIL: no netlist $(REVISION_NETLIST)"; exit 1; }
	@rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)
	@failed=""; \
	CHECK_NETLIST=$(REVISION_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	  $(STA_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_revision.tcl \
	  > $(REVISION_DIR)/cells.log 2>&1; \
	grep -E "^(revision:|REVISION)" $(REVISION_DIR)/cells.log; \
	grep -qx "REVISION PASS" $(REVISION_DIR)/cells.log || failed="$$failed cells"; \
	$(call fourstate_netlist,$(REVISION_DIR)/unmoved,$(REVISION_NETLIST),$(REVISION_ID)) || failed="$$failed unmoved"; \
	python3 tests/cases/move_revision_bit.py $(REVISION_NETLIST) $(REVISION_DIR)/moved.v 0 --from $(REVISION_MOVE_FROM) \
	  || failed="$$failed move"; \
	$(call fourstate_netlist,$(REVISION_DIR)/moved,$(REVISION_DIR)/moved.v,$(REVISION_MOVED_ID)) || failed="$$failed moved"; \
	if [ -n "$$failed" ]; then echo "revision-check: FAIL:$$failed"; exit 1; fi; \
	echo "revision-check: PASS"

# A netlist whose logic takes bit 0 as a constant must fail both on the net and on the moved read.
REVISION_BAD_DIR := $(DV_DIR)/revision_bad
revision-check-bad:
	@mkdir -p $(REVISION_BAD_DIR)
	python3 tests/cases/unload_revision_bit.py $(REVISION_NETLIST) $(REVISION_BAD_DIR)/netlist.v 0
	$(call must_fail,$(MAKE) --no-print-directory revision-check REVISION_NETLIST=$(REVISION_BAD_DIR)/netlist.v \
	  REVISION_DIR=$(REVISION_BAD_DIR)/run,$(REVISION_BAD_DIR)/check.log,^revision: FAIL bit 0 ,revision check passed a bit whose net has no load)
	@grep -E "^fourstate: ID read 54560200, .*expected 54560201" $(REVISION_BAD_DIR)/check.log || \
	  { echo "revision check did not fail the moved read"; exit 1; }

# Skew, insertion delay, offsets, hold buffers, Vt mix and utilization, at each corner, and the die's
# goals where it has them
check-targets:
	$(call layout_run,scripts/check_targets.tcl,$(LAYOUT_DEF),SS,$(DV_DIR)/targets_SS.log,$(TARGET_GOALS))
	$(call layout_run,scripts/check_targets.tcl,$(LAYOUT_DEF),FF,$(DV_DIR)/targets_FF.log,$(TARGET_GOALS))

# A layout with every logic cell in SLVT must fail the Vt mix, and the census must stop on a cell
# whose Vt it can't read.
check-targets-bad: census-bad
	@mkdir -p $(DV_DIR)/targets_bad
	python3 tests/cases/swap_to_slvt.py $(LAYOUT_DEF) $(DV_DIR)/targets_bad/slvt.def \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
	$(call must_fail,$(MAKE) --no-print-directory check-targets-bad-run,$(DV_DIR)/targets_bad/check.log,FAIL,check_targets passed an all-SLVT layout)

.PHONY: check-targets-bad-run
check-targets-bad-run:
	$(call layout_run,scripts/check_targets.tcl,$(DV_DIR)/targets_bad/slvt.def,SS,$(DV_DIR)/targets_bad/SS.log)

# Census of cells, Vt mix and hold buffers on one layout's DEF, as the target check and the trial
# report take it
CENSUS_LAYOUT ?= $(LAYOUT_DEF)
census_command = CENSUS_LAYOUT=$(1) CENSUS_LEFS="$(2)" FLOW_HOME=$(FLOW_HOME) \
  $(STA_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/census_layout.tcl

.PHONY: census census-bad
census:
	@mkdir -p $(DV_DIR)
	@$(call census_command,$(CENSUS_LAYOUT),) > $(DV_DIR)/census.log 2>&1; status=$$?; \
	  grep "^census: " $(DV_DIR)/census.log; exit $$status

# One hold buffer in the kit's SRAM Vt, which has no place in the Vt mix, must stop the census.
CENSUS_BAD_DIR := $(DV_DIR)/census_bad
SRAM_VT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
census-bad:
	@mkdir -p $(CENSUS_BAD_DIR)
	python3 tests/cases/swap_one_vt.py $(LAYOUT_DEF) $(CENSUS_BAD_DIR)/sram_vt.def $(SRAM_VT_LEF)
	$(call must_fail,$(call census_command,$(CENSUS_BAD_DIR)/sram_vt.def,$(SRAM_VT_LEF)),$(CENSUS_BAD_DIR)/census.log,^census: can't count: can't read the Vt of master ,the census counted a cell whose Vt it can't read)

# Skew schedule: setup at SS, hold at FF, then the document from the recorded trials
skew_schedule = python3 scripts/skew_schedule.py $(SKEW_SCHEDULE_DIE)
skew-schedule:
	$(call layout_run,scripts/skew_schedule.tcl,$(LAYOUT_DEF),SS,$(DV_DIR)/skew_schedule_SS.log)
	$(call layout_run,scripts/skew_schedule.tcl,$(LAYOUT_DEF),FF,$(DV_DIR)/skew_schedule_FF.log)
	$(skew_schedule) $(OFFSET_TRIALS) $(SKEW_SCHEDULE_DOC)

# An offset that the settings list and the layout lacks must fail, and so must the document of an
# offset that no trial has timed and the document of trials at two clk_link periods.
skew-schedule-bad:
	@mkdir -p $(DV_DIR)/schedule_bad
	$(call must_fail,$(MAKE) --no-print-directory skew-schedule-bad-run,$(DV_DIR)/schedule_bad/check.log,FAIL|can't,skew_schedule passed an offset that the layout lacks)
	$(call must_fail,CHECK_OFFSETS=tests/cases/missing_offset.tcl $(skew_schedule) $(OFFSET_TRIALS) \
	  $(DV_DIR)/schedule_bad/skew_schedule.rst,$(DV_DIR)/schedule_bad/document.log,FAIL|can't,skew_schedule.py documented an offset that no trial has timed)
	$(call must_fail,$(skew_schedule) tests/cases/mixed_period_trials.csv \
	  $(DV_DIR)/schedule_bad/mixed.rst,$(DV_DIR)/schedule_bad/mixed.log,mixes clk_link periods,skew_schedule.py documented trials at two clk_link periods)

.PHONY: skew-schedule-bad-run
skew-schedule-bad-run:
	$(call layout_run,scripts/skew_schedule.tcl,$(LAYOUT_DEF),SS,$(DV_DIR)/schedule_bad/SS.log,CHECK_OFFSETS=tests/cases/missing_offset.tcl)

# Spare cells and the revision field of the routed layout, against the settings
SPARE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)
# The die's own settings follow the shared ones, so that a spare setting of the die takes their place.
SPARE_SETTINGS := --settings flow/settings.tcl --settings flow/die_$(DIE).tcl
spare_check = python3 scripts/spare_check.py --def $(1) $(SPARE_SETTINGS) $(addprefix --lef ,$(SPARE_LEFS))

# The two distances on the placement stage's legal placement. A miss stops the flow there, and the
# stage's database is moved aside so that the next make places again.
define spare_distances
	@$(call spare_check,$(1)) --distances || \
	  { mv $(PD_DIR)/4_place.odb $(PD_DIR)/4_place_spare_miss.odb; exit 1; }
endef

# The used spares must be those that the map lists up to the layout's release.
SPARE_RELEASE ?= $(DIE_RELEASE)
spare-check:
	$(call spare_check,$(LAYOUT_DEF)) --map $(SPARE_MAP) --release $(SPARE_RELEASE)

# A layout without the control group that serves the most control registers must fail the flop
# distance, and one with a spare input cut from its tie net the connections. The legal placement
# without that group must fail the distances of the placement stage.
SPARE_BAD_DIR := $(DV_DIR)/spares_bad
spare-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	python3 tests/cases/drop_spare_group.py $(LAYOUT_DEF) $(SPARE_BAD_DIR)/dropped.def flow/settings.tcl $(SPARE_LEFS)
	$(call must_fail,$(call spare_check,$(SPARE_BAD_DIR)/dropped.def),$(SPARE_BAD_DIR)/dropped.log,^FAIL .* to a spare flop,spare_check passed a layout without a control group)
	python3 tests/cases/float_spare_input.py $(LAYOUT_DEF) $(SPARE_BAD_DIR)/floating.def
	$(call must_fail,$(call spare_check,$(SPARE_BAD_DIR)/floating.def),$(SPARE_BAD_DIR)/floating.log,^FAIL every spare input is connected,spare_check passed a floating spare input)
	python3 tests/cases/drop_spare_group.py $(PD_DIR)/placed.def $(SPARE_BAD_DIR)/placed_dropped.def \
	  flow/settings.tcl $(SPARE_LEFS)
	$(call must_fail,$(call spare_check,$(SPARE_BAD_DIR)/placed_dropped.def) --distances,$(SPARE_BAD_DIR)/placed_dropped.log,^FAIL .* to a spare flop,spare_check --distances passed a placement without a control group)

# Unknown reset arrival: a logic copy that falls with the pin, as the port copy does, must leave a
# kept register unknown.
RESET_ARRIVAL_BAD_DIR = $(DV_DIR)/reset_arrival_bad
.PHONY: reset-arrival-bad
reset-arrival-bad:
	@mkdir -p $(RESET_ARRIVAL_BAD_DIR)
	python3 tests/cases/async_logic_reset.py rtl/trv_reset_sync.sv $(RESET_ARRIVAL_BAD_DIR)/trv_reset_sync.sv
	$(call must_fail,$(MAKE) --no-print-directory reset-arrival RESET_ARRIVAL_DIR=$(RESET_ARRIVAL_BAD_DIR)/run \
	  RESET_ARRIVAL_RTL="$(patsubst rtl/trv_reset_sync.sv,$(RESET_ARRIVAL_BAD_DIR)/trv_reset_sync.sv,$(RTL_FILES))",\
	  $(RESET_ARRIVAL_BAD_DIR)/make.log,reset arrival: .* unknown after a single reset,reset-arrival passed a logic reset that falls with the pin)

# Base layers of the routed layout against the digest in the die's committed spare map. The map is
# committed from the recorded run, so this check stays out of the own checks of a rebuild.
base_layers = python3 scripts/base_layers.py --def $(1) --map $(SPARE_MAP)

.PHONY: base-layers-check base-layers-check-bad
base-layers-check:
	$(call base_layers,$(LAYOUT_DEF))

# The same layout with one cell moved by one site must fail, and the layout itself must pass, so that
# the failure comes from the move.
base-layers-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@$(call base_layers,$(LAYOUT_DEF)) > $(SPARE_BAD_DIR)/unmoved.log || \
	  { cat $(SPARE_BAD_DIR)/unmoved.log; echo "base_layers fails the layout itself"; exit 1; }
	python3 tests/cases/move_one_cell.py $(LAYOUT_DEF) $(SPARE_BAD_DIR)/moved.def
	$(call must_fail,$(call base_layers,$(SPARE_BAD_DIR)/moved.def),$(SPARE_BAD_DIR)/moved.log,^FAIL the base layers differ,base_layers passed a layout with a moved cell)

# Offset trial: the layout is rebuilt from the clock tree stage with the settings' offsets on the
# placement that is already built, timed by sign-off, and recorded as TRIAL. The checks of a trial
# may fail; the record says so.
# TRIAL_CHECKS=slack leaves the clocks check out, and the trial is then never kept.
TRIAL_OUT = $(BUILD)/signoff/$(TRIAL_PREFIX)$(TRIAL)
TRIAL_CHECKS ?= slack,clocks
offset-trial:
	@test -n "$(TRIAL)" || { echo "offset-trial: name the trial, TRIAL=NAME"; exit 1; }
	$(MAKE) --no-print-directory -o $(PD_DIR)/4_place.odb eco
	-$(SIGNOFF_PIN) signoff run $(SIGNOFF_CONFIG) --only $(TRIAL_CHECKS) -j $(CHECK_THREADS) --out $(TRIAL_OUT)
	-$(MAKE) --no-print-directory check-targets SIGNOFF_OUT=$(TRIAL_OUT) > $(BUILD)/$(TRIAL_PREFIX)$(TRIAL)_targets.log 2>&1
	python3 scripts/offset_trial.py $(TRIAL) $(TRIAL_OUT) $(PD_DIR) $(BUILD)/$(TRIAL_PREFIX)$(TRIAL)_targets.log \
	  $(OFFSET_TRIALS)

# Speed grades by clk_link in MHz, with the link period in ps that the constraints take, and the
# folder of each grade's sign-off run. The checks whose figures follow the constraints or the bench's
# clock run once a grade, with that grade's period.
GRADES := 1100 1000
LINK_PERIOD_1100 := 909
LINK_PERIOD_1000 := 1000
GRADE_SIGNOFF_1100 ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
GRADE_SIGNOFF_1000 ?= $(BUILD)/signoff/$(SIGNOFF_1000_NAME)
GRADE_CHECKS := $(foreach grade,$(GRADES),fourstate-$(grade) check-targets-$(grade) skew-schedule-$(grade))

.PHONY: $(GRADE_CHECKS)
$(addprefix fourstate-,$(GRADES)): fourstate-%:
	$(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(DV_DIR)/fourstate_$* FOURSTATE_PERIOD_PS=$(LINK_PERIOD_$*)

$(addprefix check-targets-,$(GRADES)): check-targets-%:
	LINK_PERIOD_PS=$(LINK_PERIOD_$*) $(MAKE) --no-print-directory check-targets \
	  SIGNOFF_OUT=$(GRADE_SIGNOFF_$*) DV_DIR=$(DV_DIR)/grade_$*

$(addprefix skew-schedule-,$(GRADES)): skew-schedule-%:
	LINK_PERIOD_PS=$(LINK_PERIOD_$*) $(MAKE) --no-print-directory skew-schedule \
	  SIGNOFF_OUT=$(GRADE_SIGNOFF_$*) DV_DIR=$(DV_DIR)/grade_$*

# Every own check runs, and the target fails if any of them does.
OWN_CHECKS := scan-shift revision-check spare-check reset-arrival $(GRADE_CHECKS)
OWN_BAD_CHECKS := scan-shift-bad fourstate-bad reset-arrival-bad revision-check-bad check-targets-bad skew-schedule-bad spare-check-bad
signoff-own:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-own: PASS"

signoff-own-bad:
	@failed=""; for check in $(OWN_BAD_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own-bad: not seen to fail:$$failed"; exit 1; fi; \
	echo "signoff-own-bad: every check failed on its bad input"

# Power of the grades' workload runs by kind of cell and by unit, with the gated registers and their
# clock activity, or the clock gating estimate for a layout that gates none of the planned groups,
# written to a document. POWER_RUN names the sign-off run in it. POWER_GRADES can name fewer grades
# while a grade has no sign-off run yet.
POWER_NETLIST ?= $(PD_DIR)/final.v
POWER_DOC ?= doc/power_breakdown.rst
POWER_GRADES ?= $(GRADES)
power_breakdown = python3 scripts/power_breakdown.py --run $(1) --netlist $(POWER_NETLIST) $(addprefix --lef ,$(SPARE_LEFS)) \
  $(addprefix --grade ,$(2)) --out $(3)

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	@test -n "$(POWER_RUN)" || { echo "power-breakdown: name the sign-off run, POWER_RUN=NAME"; exit 1; }
	$(call power_breakdown,$(POWER_RUN),$(foreach grade,$(POWER_GRADES),$(DIE_TOP)_$(grade)=$(GRADE_SIGNOFF_$(grade))),$(POWER_DOC))

# A power table cut off inside a row must stop the breakdown on that row, and a gate whose GCLK has
# no activity must stop it too, rather than count as a gate that never opens.
POWER_BAD_DIR := $(DV_DIR)/power_bad
power-breakdown-bad:
	@mkdir -p $(POWER_BAD_DIR)
	python3 tests/cases/truncate_power_table.py $(GRADE_SIGNOFF_1100) $(POWER_BAD_DIR)/$(DIE_TOP)_1100
	$(call must_fail,$(call power_breakdown,bad,$(DIE_TOP)_1100=$(POWER_BAD_DIR)/$(DIE_TOP)_1100,$(POWER_BAD_DIR)/power_breakdown.rst),$(POWER_BAD_DIR)/check.log,instances.tsv line [0-9]+: 3 columns,power_breakdown.py read a truncated power table)
	python3 tests/cases/drop_gate_activity.py $(GRADE_SIGNOFF_1100) $(POWER_BAD_DIR)/gate_activity
	$(call must_fail,$(call power_breakdown,bad,$(DIE_TOP)_1100=$(POWER_BAD_DIR)/gate_activity,$(POWER_BAD_DIR)/gate_activity.rst),$(POWER_BAD_DIR)/gate_activity.log,no activity for \S+\.GCLK,power_breakdown.py read a gate without GCLK activity as a closed gate)

# The flow's timing against sign-off's on sign-off's worst 100 ends of each mode: hold at FF, setup
# at SS. The flow's side extracts and times the ECO database as the ECO sessions do; the paths of
# the worst differences are timed again there and, on sign-off's parasitics, in the open timer.
AGREEMENT_DIR ?= $(BUILD)/agreement
AGREEMENT_CASES := func:fast:FF:min shift:fast:FF:min func:slow:SS:max shift:slow:SS:max

# $(call agreement_session,MODE,CORNER,OUT,MORE ENVIRONMENT)
agreement_session = $(call pnr_session,scripts/timing_agreement.tcl,$(3).log,AGREE_LAYOUT=$(PD_DIR)/6_eco.odb \
  AGREE_MODE=$(1) AGREE_CORNER=$(2) AGREE_OUT=$(3) $(4),agreement:)

.PHONY: timing-agreement
timing-agreement:
	@mkdir -p $(AGREEMENT_DIR)
	$(foreach case,$(AGREEMENT_CASES),$(call agreement_case,$(subst :, ,$(case))))

# $(call agreement_case,MODE CORNER TAG SIDE)
agreement_case = $(call agreement_steps,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)),$(AGREEMENT_DIR)/$(word 1,$(1))_$(word 3,$(1)))
define agreement_steps
	$(call agreement_session,$(1),$(2),$(5).tsv,)
	$(PYTHON_EXE) scripts/timing_agreement.py --signoff $(SIGNOFF_OUT)/timing/$(1)/$(3)/sta.tsv --flow $(5).tsv \
	  --side $(4) --label "$(1) $(3)" --out $(5).table --ends-out $(5).ends
	$(call agreement_session,$(1),$(2),$(5).tsv,AGREE_ENDS=$(5).ends)
	AGREE_LAYOUT=$(LAYOUT_DEF) AGREE_MODE=$(1) AGREE_CORNER=$(2) AGREE_OUT=$(5)_signoff.tsv AGREE_ENDS=$(5).ends \
	  AGREE_SPEF=$(SIGNOFF_OUT)/parasitics/$(3).spef FLOW_HOME=$(FLOW_HOME) \
	  $(SIGNOFF_PIN) $(STA_TOOL) -no_init -no_splash -threads 1 -exit scripts/timing_agreement.tcl > $(5)_signoff.log 2>&1
	$(PYTHON_EXE) scripts/timing_agreement.py --signoff $(SIGNOFF_OUT)/timing/$(1)/$(3)/sta.tsv --flow $(5).tsv \
	  --side $(4) --label "$(1) $(3)" --out $(5).table --flow-paths $(5).paths --signoff-paths $(5)_signoff.paths \
	  --flow-spef $(5).spef --signoff-spef $(SIGNOFF_OUT)/parasitics/$(3).spef

endef

# Hold buffers of the routed layout by the path that they sit on, at FF on sign-off's parasitics
HOLD_CLASSES := $(BUILD)/hold/classes.tsv
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(dir $(HOLD_CLASSES))
	CHECK_DEF=$(LAYOUT_DEF) CHECK_SPEF=$(call layout_spef,FF) CHECK_CORNER=FF CHECK_REPORT=$(HOLD_CLASSES) \
	  FLOW_HOME=$(FLOW_HOME) $(SIGNOFF_PIN) $(STA_TOOL) -no_init -no_splash -threads 1 -exit scripts/hold_classes.tcl \
	  > $(HOLD_CLASSES).log 2>&1 || { tail -n 20 $(HOLD_CLASSES).log; exit 1; }
	@grep -h "hold buffers" $(HOLD_CLASSES).log
	@column -t -s '	' $(HOLD_CLASSES)
