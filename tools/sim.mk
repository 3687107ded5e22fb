# Four-state power-up simulation (Poppy)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SIM := poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4
# Each die's own checks write under its DV_DIR, which scripts/scripts.mk sets.
FOURSTATE_DIR ?= $(DV_DIR)/fourstate
FOURSTATE_BAD_DIR = $(DV_DIR)/fourstate_bad
SIM_MACRO_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv
FOURSTATE_BENCH ?= tests/fourstate_tb.sv
# RTL of the die, whose top module the bench instantiates
FOURSTATE_RTL ?= $(RTL_FILES)
# The speed grade's link period for the four-state bench: 909 (1.1 GHz) or 1000 (1.0 GHz)
FOURSTATE_PERIOD_PS ?= 909

# Kit cells that the RTL instantiates, with the primitives they use
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(addprefix -v $(SIM_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# $(call fourstate_run,DIR,RTL FILES): exit 0 only when the bench ends with FOURSTATE PASS
define fourstate_run
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_MACRO_MODELS) $(2) $(FOURSTATE_BENCH) > $(1)/files.f
	$(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_CELLS) -f $(1)/files.f \
	  --top fourstate_tb --seed $(SIM_SEED) +link_period_ps=$(FOURSTATE_PERIOD_PS) > $(1)/run.log 2>&1; status=$$?; \
	  grep -E "^(fourstate|FOURSTATE)" $(1)/run.log; \
	  test $$status -eq 0 && test "$$(grep -E '^FOURSTATE (PASS|FAIL)' $(1)/run.log | tail -n 1)" = "FOURSTATE PASS"
endef

.PHONY: fourstate fourstate-bad fourstate-bad-status6
fourstate:
	$(call fourstate_run,$(FOURSTATE_DIR),$(FOURSTATE_RTL))

# A write-response valid without reset must be caught, and so must STATUS[6] without reset.
fourstate-bad: fourstate-bad-status6
	@mkdir -p $(FOURSTATE_BAD_DIR)
	python3 tests/cases/drop_reset.py rtl/trv_cfg.sv $(FOURSTATE_BAD_DIR)/trv_cfg.sv
	@if $(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(FOURSTATE_BAD_DIR)/run \
	    FOURSTATE_RTL="$(patsubst rtl/trv_cfg.sv,$(FOURSTATE_BAD_DIR)/trv_cfg.sv,$(FOURSTATE_RTL))" \
	    > $(FOURSTATE_BAD_DIR)/make.log 2>&1; then \
	  echo "fourstate passed a register without reset"; exit 1; \
	fi
	@grep -E "unknown|FOURSTATE FAIL" $(FOURSTATE_BAD_DIR)/make.log

# STATUS[6] without reset must be caught by the STATUS read.
FOURSTATE_STATUS6_DIR = $(DV_DIR)/fourstate_bad_status6
fourstate-bad-status6:
	@mkdir -p $(FOURSTATE_STATUS6_DIR)
	python3 tests/cases/drop_status6_reset.py rtl/trv_cfg.sv $(FOURSTATE_STATUS6_DIR)/trv_cfg.sv
	@if $(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(FOURSTATE_STATUS6_DIR)/run \
	    FOURSTATE_RTL="$(patsubst rtl/trv_cfg.sv,$(FOURSTATE_STATUS6_DIR)/trv_cfg.sv,$(FOURSTATE_RTL))" \
	    > $(FOURSTATE_STATUS6_DIR)/make.log 2>&1; then \
	  echo "fourstate passed STATUS[6] without reset"; exit 1; \
	fi
	@grep -E "^fourstate: STATUS read [0-9a-f]*[xX]" $(FOURSTATE_STATUS6_DIR)/make.log || \
	  { echo "fourstate failed, but not on an unknown STATUS read"; exit 1; }

# Netlists take the kit's model of every cell, LVT and SLVT names included.
SIM_NETLIST_MODELS := $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# $(call fourstate_netlist,DIR,NETLIST,ID): one shell command, which runs the bench on a netlist and
# succeeds only when it ends with FOURSTATE PASS, having read ID (eight hex digits) from the ID register
fourstate_netlist = { mkdir -p $(1) && \
  python3 scripts/cell_aliases.py --kit-flops $(1)/cell_aliases.v $(SIM_NETLIST_MODELS) > $(1)/aliases.log && \
  printf '%s\n' $(SIM_MACRO_MODELS) $(1)/cell_aliases.v $(2) $(FOURSTATE_BENCH) > $(1)/files.f && \
  { $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) $(addprefix -v ,$(SIM_NETLIST_MODELS)) \
      -f $(1)/files.f --top fourstate_tb --seed $(SIM_SEED) +expected_id=$(3) +link_period_ps=$(FOURSTATE_PERIOD_PS) \
      > $(1)/run.log 2>&1; status=$$?; \
    grep -E "^(fourstate|FOURSTATE)" $(1)/run.log; \
    test $$status -eq 0 && test "$$(grep -E '^FOURSTATE (PASS|FAIL)' $(1)/run.log | tail -n 1)" = "FOURSTATE PASS"; }; }

# $(call bench_runs,DIR,RTL FILES,BENCH FILES,TOP,PLUSARGS[,COMMON]): the self-checking testbench in
# four states, one run a plusarg entry with its own log, each with the plusargs COMMON added last. It
# prints each run's verdict and a failing run's first errors, and exits 0 only when every run ends
# with BENCH PASS and the simulator exits 0.
define bench_runs
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(3) > $(1)/files.f
	@failed=""; for run in $(5); do \
	  log=$(1)/$$(printf '%s' "$$run" | tr -c 'A-Za-z0-9' '_').log; \
	  $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_CELLS) -f $(1)/files.f \
	    --top $(4) --seed $(SIM_SEED) $$run $(6) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "bench $$run: $${verdict:-no verdict} (exit $$status)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed="$$failed $$run"; grep -m 12 '^ERROR' $$log; \
	  fi; \
	done; \
	test -z "$$failed"
endef

# Unknown arrival of the synchronized resets: the testbench's reset_arrival run in four states beside
# tests/reset_arrival.sv, which makes a synchronized reset unknown wherever it changes between edges of
# its clock. It passes only when the bench ends with BENCH PASS, the simulator exits 0 and the
# arrival model has judged the kept registers.
RESET_ARRIVAL_DIR ?= $(DV_DIR)/reset_arrival
RESET_ARRIVAL_RTL ?= $(RTL_FILES)
.PHONY: reset-arrival
reset-arrival:
	@mkdir -p $(RESET_ARRIVAL_DIR)
	@printf '%s\n' $(SIM_MACRO_MODELS) $(RESET_ARRIVAL_RTL) tb/trv_ref_model.sv tb/trv_tb.sv tests/reset_arrival.sv \
	  > $(RESET_ARRIVAL_DIR)/files.f
	@$(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) $(SIM_CELLS) -f $(RESET_ARRIVAL_DIR)/files.f \
	  --top trv_tb --top reset_arrival --seed $(SIM_SEED) +test=reset_arrival +period_ns=1.0 \
	  > $(RESET_ARRIVAL_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(reset arrival|BENCH)' $(RESET_ARRIVAL_DIR)/run.log; grep -m 12 '^ERROR' $(RESET_ARRIVAL_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^reset arrival: [0-9]* registers judged' $(RESET_ARRIVAL_DIR)/run.log && \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_ARRIVAL_DIR)/run.log | tail -n 1)" = "BENCH PASS"
