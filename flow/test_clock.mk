# Test clock unit checks

TEST_CLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TEST_CLOCK_BUILD := $(TEST_CLOCK_ROOT)/build/tcu
PHASE_NETLIST ?= $(TEST_CLOCK_ROOT)/build/ldpc_engine/synth/1_synth.v
PHASE_CASE := $(TEST_CLOCK_ROOT)/tests/cases/test_clock_short_line.v
PHASE_SCRIPT := $(TEST_CLOCK_ROOT)/scripts/check_phase_spacing.tcl
FLOW_HOME ?= /opt/orfs/flow

# $(1) netlist, $(2) corner, $(3) log
phase_command = cd $(TEST_CLOCK_ROOT) && PHASE_NETLIST=$(1) PHASE_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
  timeout 600 sta -no_init -exit $(PHASE_SCRIPT) > $(3) 2>&1

.PHONY: phase-spacing phase-spacing-fail

phase-spacing: $(PHASE_NETLIST)
	@mkdir -p $(TEST_CLOCK_BUILD)
	@for corner in SS TT FF; do \
	  log=$(TEST_CLOCK_BUILD)/phase_spacing_$$corner.log; \
	  echo "Checking the phase spacing at $$corner"; \
	  if $(call phase_command,$(PHASE_NETLIST),$$corner,$$log); then \
	    grep -E "^(FIGURE|  )" $$log; \
	  else \
	    grep -E "^(FIGURE|  )" $$log; tail -3 $$log; exit 1; \
	  fi; \
	done

# The old line of 17 cells a step is short at TT and misses the return's
# hold at FF, so both checks must refuse it.
phase-spacing-fail:
	@mkdir -p $(TEST_CLOCK_BUILD)
	@echo "Checking that the phase spacing check refuses the short line"
	@if $(call phase_command,$(PHASE_CASE),TT,$(TEST_CLOCK_BUILD)/phase_spacing_bad_TT.log); then \
	  echo "Phase spacing check passed the short line at TT"; exit 1; fi
	@grep "step 2 .* FAIL" $(TEST_CLOCK_BUILD)/phase_spacing_bad_TT.log
	@if $(call phase_command,$(PHASE_CASE),FF,$(TEST_CLOCK_BUILD)/phase_spacing_bad_FF.log); then \
	  echo "Phase spacing check passed the short line at FF"; exit 1; fi
	@grep "return hold .* FAIL" $(TEST_CLOCK_BUILD)/phase_spacing_bad_FF.log
	@echo "Phase spacing check refused the short line's steps and its return hold"
