# Equivalence of a netlist with the RTL: make eqcheck [NETLIST=path]
BUILD ?= build
NETLIST ?= $(BUILD)/synth/trevally_vcs.v
EQCHECK_THREADS ?= 8
EQCHECK_BUDGET_S ?= 3000
EQCHECK_NAME = $(basename $(notdir $(NETLIST)))

.PHONY: eqcheck eqcheck-placed eqcheck-fault
eqcheck: $(NETLIST)
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=$(EQCHECK_BUDGET_S) \
	  tools/eqcheck.sh $(NETLIST) $(BUILD)/eqcheck/$(EQCHECK_NAME) $(BUILD)/synth/stages $(RTL_FILES)

eqcheck-placed:
	$(MAKE) eqcheck NETLIST=$(BUILD)/pd/placed.v

# The job must also fail: an inverter at an output of the synthesized netlist becomes a buffer
eqcheck-fault: $(BUILD)/synth/trevally_vcs.v
	mkdir -p $(BUILD)/eqcheck
	python3 tools/plant_fault.py 'cfg_rdata[0]' < $< > $(BUILD)/eqcheck/planted_fault.v
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=600 \
	  tools/eqcheck.sh $(BUILD)/eqcheck/planted_fault.v $(BUILD)/eqcheck/planted_fault $(BUILD)/synth/stages \
	  $(RTL_FILES) > $(BUILD)/eqcheck/planted_fault.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(BUILD)/eqcheck/planted_fault.log; \
	  if [ $$status -eq 1 ]; then echo "planted fault found"; else echo "planted fault missed (exit $$status)"; exit 1; fi

# Equivalence with release 2.0's RTL, whose registers load through hold multiplexers where release
# 2.1 gates their clocks. The deficits moved into a generate block.
RELEASE_2_0_COMMIT = f781057
RELEASE_2_0_MOVES = 'u_arbiter.g_deficit[*].deficit[*]=u_arbiter.deficit[*][*]'
RELEASE_2_0_DIR = $(BUILD)/eqcheck/release_2.0
RELEASE_2_0_BUDGET_S ?= 900

.PHONY: eqcheck-release-2.0 eqcheck-release-2.0-bad
eqcheck-release-2.0: $(NETLIST)
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=$(RELEASE_2_0_BUDGET_S) \
	  tools/eqcheck_release.sh $(NETLIST) $(RELEASE_2_0_DIR)/$(EQCHECK_NAME) $(RELEASE_2_0_COMMIT) $(RELEASE_2_0_MOVES)

# The job must also fail on a netlist whose deficit gate misses the clear of a VC that just emptied
RELEASE_2_0_BAD = $(RELEASE_2_0_DIR)/deficit_bad
eqcheck-release-2.0-bad:
	rm -rf $(RELEASE_2_0_BAD)
	mkdir -p $(RELEASE_2_0_BAD)/rtl $(RELEASE_2_0_BAD)/synth
	cp $(RTL_FILES) $(RELEASE_2_0_BAD)/rtl/
	sed -i 's/ || (deficit_positive\[v\] \&\& !vc_has_flit\[v\]);/;/' $(RELEASE_2_0_BAD)/rtl/trv_arbiter.sv
	! cmp -s rtl/trv_arbiter.sv $(RELEASE_2_0_BAD)/rtl/trv_arbiter.sv
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(RELEASE_2_0_BAD)/synth constraints/func.sdc \
	  $(addprefix $(RELEASE_2_0_BAD)/rtl/,$(notdir $(RTL_FILES))) > $(RELEASE_2_0_BAD)/synth/synth.log 2>&1
	EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET_S=$(RELEASE_2_0_BUDGET_S) \
	  tools/eqcheck_release.sh $(RELEASE_2_0_BAD)/synth/trevally_vcs.v $(RELEASE_2_0_BAD)/check \
	  $(RELEASE_2_0_COMMIT) $(RELEASE_2_0_MOVES) > $(RELEASE_2_0_BAD)/check.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(RELEASE_2_0_BAD)/check.log; \
	  if [ $$status -eq 1 ]; then echo "deficit gate fault found"; else echo "deficit gate fault missed (exit $$status)"; exit 1; fi
