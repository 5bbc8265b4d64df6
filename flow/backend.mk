# Clock tree, routing and hand-off files of the partition

PART_BACKEND_INPUTS := $(FLOW_DIR)/corners.tcl

$(eval $(call database_stage,ldpc_part,$(PART_SDC),4_1_cts,cts,$(PART_BUILD)/3_2_place.odb $(PART_BACKEND_INPUTS),$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),5_1_grt,global_route,$(PART_BUILD)/4_1_cts.odb $(PART_BACKEND_INPUTS),$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),5_2_route,detail_route,$(PART_BUILD)/5_1_grt.odb,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),final,finish,$(PART_BUILD)/5_2_route.odb $(PART_BACKEND_INPUTS),$(PART_SDC_FILES)))

# The finishing stage writes the hand-off files beside final.odb
PART_HANDOFF := $(addprefix $(PART_BUILD)/final.,v def sdc spef gds)

$(PART_HANDOFF): $(PART_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing after the finishing stage"; exit 1; }


# clock report at both corners, and its refusal of a database without a tree
# $(1) database, $(2) corner, $(3) SPEF
clock_report_command = cd $(FLOW_ROOT) && FLOW_LEVEL=ldpc_part FLOW_BUILD=$(PART_BUILD) FLOW_SDC=$(PART_SDC) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp CLOCK_ODB=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(3) \
  openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/clock_report.tcl

.PHONY: part-cts part-route part-final part-clock-report part-clock-report-wrong

part-cts: $(PART_BUILD)/4_1_cts.odb
part-route: $(PART_BUILD)/5_2_route.odb
part-final: $(PART_HANDOFF)

part-clock-report: $(PART_BUILD)/final.spef
	@mkdir -p $(PART_BUILD)/reports
	$(call clock_report_command,$(PART_BUILD)/final.odb,SS,$(PART_BUILD)/final.spef) > $(PART_BUILD)/reports/clock_SS.txt 2>&1 \
	  || { tail -5 $(PART_BUILD)/reports/clock_SS.txt; exit 1; }
	$(call clock_report_command,$(PART_BUILD)/final.odb,FF,$(PART_BUILD)/final.spef) > $(PART_BUILD)/reports/clock_FF.txt 2>&1 \
	  || { tail -5 $(PART_BUILD)/reports/clock_FF.txt; exit 1; }
	@grep -h "^FIGURE clock" $(PART_BUILD)/reports/clock_SS.txt $(PART_BUILD)/reports/clock_FF.txt

part-clock-report-wrong: $(PART_BUILD)/3_2_place.odb
	@echo "Checking that the clock report refuses a database without a tree"
	@mkdir -p $(PART_BUILD)/reports
	@if $(call clock_report_command,$(PART_BUILD)/3_2_place.odb,SS,) > $(PART_BUILD)/reports/clock_wrong.txt 2>&1; then \
	  echo "The clock report passed a database without a tree"; exit 1; fi
	@grep "^FAIL: no clock tree" $(PART_BUILD)/reports/clock_wrong.txt
