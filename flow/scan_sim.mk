# Scan shift and memory BIST simulations of the netlists

SCAN_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_SIM_BUILD := $(SCAN_SIM_ROOT)/build/scansim
SCAN_SIM_PART_DB ?= $(SCAN_SIM_ROOT)/build/ldpc_part/3_2_place.odb
SCAN_SIM_PART_CHAINS ?= $(SCAN_SIM_ROOT)/build/ldpc_part/scan/chains.txt
SCAN_SIM_TIMING_DB ?= $(SCAN_SIM_ROOT)/build/ldpc_part/4_1_cts.odb
SCAN_SIM_ENGINE_DB ?= $(SCAN_SIM_ROOT)/build/ldpc_engine/3_2_place.odb
SCAN_SIM_ENGINE_CHAINS ?= $(SCAN_SIM_ROOT)/build/ldpc_engine/scan/chains.txt
SCAN_SIM_THREADS ?= 4
scan_sim = cd $(SCAN_SIM_ROOT) && scripts/scan_shift_sim.sh --threads $(SCAN_SIM_THREADS)
bist_sim = cd $(SCAN_SIM_ROOT) && scripts/bist_netlist_sim.sh --threads $(SCAN_SIM_THREADS)
scan_sim_part_inputs = --db $(SCAN_SIM_PART_DB) --chains $(SCAN_SIM_PART_CHAINS)
scan_sim_engine_inputs = --db $(SCAN_SIM_ENGINE_DB) --chains $(SCAN_SIM_ENGINE_CHAINS) \
  --part-db $(SCAN_SIM_PART_DB) --part-chains $(SCAN_SIM_PART_CHAINS)

.PHONY: scan-sim-part scan-sim-part-fail scan-sim-part-timing scan-sim-engine bist-netlist bist-netlist-part \
  bist-netlist-engine bist-netlist-fail

scan-sim-part: $(SCAN_SIM_PART_DB)
	$(scan_sim) $(scan_sim_part_inputs) ldpc_part

# One pattern each with the delays of SS and FF. Before the clock tree the
# delays mean nothing, so this starts from the tree's database.
scan-sim-part-timing: $(SCAN_SIM_TIMING_DB)
	$(scan_sim) --db $(SCAN_SIM_TIMING_DB) --chains $(SCAN_SIM_PART_CHAINS) --corner SS --name ldpc_part_SS ldpc_part
	$(scan_sim) --db $(SCAN_SIM_TIMING_DB) --chains $(SCAN_SIM_PART_CHAINS) --corner FF --name ldpc_part_FF ldpc_part

scan-sim-engine: $(SCAN_SIM_ENGINE_DB) $(SCAN_SIM_PART_DB)
	$(scan_sim) $(scan_sim_engine_inputs) ldpc_engine

# Each fault must end in mismatches, not in a run that could not start.
# $(1) run name, $(2) more options
define scan_sim_refused
	@echo "scan-sim-part-fail: $(1)"
	@status=0; $(scan_sim) --db $(SCAN_SIM_PART_DB) --name $(1) $(2) ldpc_part > $(SCAN_SIM_BUILD)/$(1).log 2>&1 || status=$$?; \
	  grep -E "^FIGURE scan_sim_(compared_bits|mismatches)" $(SCAN_SIM_BUILD)/$(1).log; \
	  grep -E "^MISMATCH" $(SCAN_SIM_BUILD)/$(1).log | head -3; \
	  if [ $$status -ne 1 ] || ! grep -Eq "^FIGURE scan_sim_mismatches [1-9]" $(SCAN_SIM_BUILD)/$(1).log; then \
	    echo "scan-sim-part-fail: $(1) was not refused by a mismatch (status $$status)"; exit 1; fi
endef

scan-sim-part-fail: $(SCAN_SIM_PART_DB)
	@mkdir -p $(SCAN_SIM_BUILD)/cases
	awk -v chain=5 -v position=100 -f $(SCAN_SIM_ROOT)/tests/cases/scan_chains_swap.awk $(SCAN_SIM_PART_CHAINS) \
	  > $(SCAN_SIM_BUILD)/cases/chains_swapped.txt
	$(call scan_sim_refused,ldpc_part_swapped,--chains $(SCAN_SIM_BUILD)/cases/chains_swapped.txt)
	$(call scan_sim_refused,ldpc_part_si_moved,--chains $(SCAN_SIM_PART_CHAINS) --edit tests/cases/scan_si_reconnected.tcl)
	@echo "scan-sim-part-fail: both faults refused"

# The partition netlist runs inside the engine's RTL, and the engine's
# netlist around four copies of it.
bist-netlist: bist-netlist-part bist-netlist-engine

bist-netlist-part: $(SCAN_SIM_PART_DB)
	$(bist_sim) --db $(SCAN_SIM_PART_DB) ldpc_part

bist-netlist-engine: $(SCAN_SIM_ENGINE_DB) $(SCAN_SIM_PART_DB)
	$(bist_sim) --db $(SCAN_SIM_ENGINE_DB) --part-db $(SCAN_SIM_PART_DB) ldpc_engine

# A register file whose read bit is always stuck must fail the bench, which
# expects no failure in its clean runs.
bist-netlist-fail: $(SCAN_SIM_PART_DB)
	@echo "bist-netlist-fail: register files with a stuck read bit"
	@status=0; $(bist_sim) --db $(SCAN_SIM_PART_DB) --name bist_stuck \
	  --model fakeregfile_64x64=tests/cases/fakeregfile_64x64_stuck.sv ldpc_part > $(SCAN_SIM_BUILD)/bist_stuck.log 2>&1 \
	  || status=$$?; \
	  grep -E "^bist_netlist_sim: FAIL|error" $(SCAN_SIM_BUILD)/bist_stuck.log | head -5; \
	  if [ $$status -ne 1 ] || ! grep -q "^bist_netlist_sim: FAIL: BENCH FAIL" $(SCAN_SIM_BUILD)/bist_stuck.log; then \
	    echo "bist-netlist-fail: the stuck bit was not refused by the bench (status $$status)"; exit 1; fi
	@echo "bist-netlist-fail: the stuck bit was refused"
