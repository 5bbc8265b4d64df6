# Cinnamony-LDPC build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: signoff signoff-part signoff-engine
.PHONY: vt-mix flat-timing-open listed-miss-probe
.PHONY: all test code sched cases bench-engine bench-part model-selftest generated xcheck window-check window-check-fail checks-fail signoff-function-engine signoff-function-part early-part early-engine

all: test

# check the code tables
code:
	$(PYTHON) model/ldpc_code.py

# regenerate the schedule package and the bench cases
sched:
	$(PYTHON) scripts/gen_sched_pkg.py

cases:
	$(PYTHON) model/gen_cases.py

# sign-off groups run on every landing
bench-engine:
	signoff run signoff/ldpc_engine.toml --only lock,design,bench --out build/signoff_ci/ldpc_engine

bench-part:
	signoff run signoff/ldpc_part.toml --only lock,design,bench --out build/signoff_ci/ldpc_part

include flow/flow.mk
include flow/test_clock.mk
include flow/scan_sim.mk
include flow/shift_ir.mk
include flow/flat_timing.mk

# own checks
model-selftest:
	$(PYTHON) model/ldpc_model.py

generated: code
	@echo "generated: regenerating the schedule package and the bench cases"
	$(PYTHON) scripts/gen_sched_pkg.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- rtl/ldpc_sched_pkg.sv tests/cases

xcheck:
	scripts/run_xcheck.sh

# check memory access windows on the RTL, and on a copy with a late write
window-check:
	scripts/check_windows.sh

window-check-fail:
	scripts/check_windows.sh --late-write

# each own check must fail on its bad input
checks-fail:
	@echo "checks-fail: four-state check without reset"
	! scripts/run_xcheck.sh +no_reset > build/xcheck_bad.log 2>&1
	@echo "checks-fail: Vt mix over the SLVT limit"
	! $(PYTHON) scripts/check_vt_mix.py tests/cases/vt_mix_over.v
	$(MAKE) phase-spacing-fail
	@echo "checks-fail: check memory write strobe one cycle late"
	$(MAKE) window-check-fail
	@echo "checks-fail: a failing own check without its pending row, and one that could not run"
	! $(MAKE) --no-print-directory listed-miss-probe PROBE_STATUS=1 PENDING_FILE=tests/cases/pending_without_flat_timing
	! $(MAKE) --no-print-directory listed-miss-probe PROBE_STATUS=2
	$(MAKE) --no-print-directory listed-miss-probe PROBE_STATUS=1
	@echo "checks-fail: all bad inputs rejected"

# a stand-in for an own check that ends with PROBE_STATUS
listed-miss-probe:
	@$(call listed_miss,flat_timing,sh -c 'exit $(PROBE_STATUS)')

# sign-off groups of every landing
SIGNOFF_J ?= $(THREADS)

signoff-function-engine:
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out build/signoff_ci/ldpc_engine

signoff-function-part:
	signoff run signoff/ldpc_part.toml -j $(SIGNOFF_J) --only lock,design,bench,coverage,mutants --out build/signoff_ci/ldpc_part

early-part: part-place
	signoff run signoff/ldpc_part.toml -j $(SIGNOFF_J) --early build/ldpc_part/3_2_place.odb --out build/signoff_ci/ldpc_part_early

early-engine: engine-synth
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_J) --early build/ldpc_engine/synth/1_synth.v --out build/signoff_ci/ldpc_engine_early

# whole sign-off of a level from its finished database, and the own checks
# that need the finished layout
signoff-part: part-final
	signoff run signoff/ldpc_part.toml -j $(SIGNOFF_J) --out build/signoff/ldpc_part

# The engine's run reads the partition's views and GDS, and its levels
# item reads the partition's run from build/signoff/ldpc_part. Run
# 'make -k signoff', so that a failing level does not stop the others.
signoff-engine: engine-final
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_J) --out build/signoff/ldpc_engine

# SLVT share of the finished netlists: each level on its own, then the
# engine with its four partitions
vt-mix: $(PART_BUILD)/final.v $(ENGINE_BUILD)/final.v
	@mkdir -p build/signoff
	@echo "vt-mix: partition, engine, engine with four partitions"
	set -o pipefail; $(PYTHON) scripts/check_vt_mix.py $(PART_BUILD)/final.v | tee build/signoff/vt_mix.txt
	set -o pipefail; $(PYTHON) scripts/check_vt_mix.py $(ENGINE_BUILD)/final.v | tee -a build/signoff/vt_mix.txt
	set -o pipefail; $(PYTHON) scripts/check_vt_mix.py $(ENGINE_BUILD)/final.v $(PART_BUILD)/final.v:4 | tee -a build/signoff/vt_mix.txt

# An own check whose failure is a row of signoff/pending goes on, as
# sign-off's OPEN verdict does: a FAIL (status 1) with its row prints OPEN,
# one without its row stops, and a check that could not run (any other
# status) stops with or without a row.
# $(1) row, $(2) command
PENDING_FILE ?= signoff/pending
listed_miss = status=0; $(2) || status=$$?; \
  if [ $$status -eq 1 ] && grep -q '^$(1)[[:space:]]' $(PENDING_FILE); then \
    echo "$(1): FAIL, a row of $(PENDING_FILE): OPEN"; \
  elif [ $$status -eq 1 ]; then echo "$(1): FAIL, and $(PENDING_FILE) has no row $(1)"; exit 1; \
  elif [ $$status -ne 0 ]; then echo "$(1): could not run (status $$status)"; exit 1; fi

flat-timing-open:
	@$(call listed_miss,flat_timing,$(call flat_command,$(FLAT_ENGINE_NETLIST),$(FLAT_ENGINE_SPEF),$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_BUILD)/final))

signoff: SCAN_SIM_PART_DB = $(PART_BUILD)/final.odb
signoff: SCAN_SIM_ENGINE_DB = $(ENGINE_BUILD)/final.odb
signoff: signoff-part signoff-engine shift-ir flat-timing-open scan-sim-part scan-sim-engine bist-netlist vt-mix

test: code model-selftest generated xcheck window-check checks-fail signoff-function-part signoff-function-engine flow-ci early-part early-engine phase-spacing
	@echo "test: every step passed"
