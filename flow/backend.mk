# Clock tree, routing, closure ECO and hand-off files of both levels

PART_BACKEND_INPUTS := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/ldpc_part/layer_rc.tcl
ENGINE_BACKEND_INPUTS := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/ldpc_engine/layer_rc.tcl $(PART_VIEWS_LIBS) $(PART_BUILD)/views/ldpc_part.lef
PART_CLOCK_REPORTS := $(PART_BUILD)/reports/clock_SS.txt $(PART_BUILD)/reports/clock_FF.txt

$(eval $(call database_stage,ldpc_part,$(PART_SDC),4_1_cts,cts,$(PART_BUILD)/3_2_place.odb $(PART_BACKEND_INPUTS) $(FLOW_DIR)/macro_clock.tcl,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),5_1_grt,global_route,$(PART_BUILD)/4_1_cts.odb $(PART_BACKEND_INPUTS),$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),5_2_route,detail_route,$(PART_BUILD)/5_1_grt.odb,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),5_3_eco,eco,$(PART_BUILD)/5_2_route.odb $(PART_BACKEND_INPUTS) $(FLOW_DIR)/macro_clock.tcl $(FLOW_DIR)/extract.tcl,$(PART_SDC_FILES)))
# The trim swaps flavours on the ECO's routed database, chosen on its
# extracted wires, and leaves every wire as it is (run record r19). The
# finishing stage takes its database.
$(eval $(call database_stage,ldpc_part,$(PART_SDC),5_4_trim,trim,$(PART_BUILD)/5_3_eco.odb $(PART_BACKEND_INPUTS) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/trim_apply.tcl,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),final,finish,$(PART_BUILD)/5_4_trim.odb $(PART_BACKEND_INPUTS),$(PART_SDC_FILES),FLOW_FINISH_INPUT=5_4_trim))

# The engine's tree balances the partitions by the insertion delay in their
# views; its global route takes the connections that cross a partition
# round it; its GDS takes in the partition's.
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),4_1_cts,engine_cts,$(ENGINE_BUILD)/3_2_place.odb $(ENGINE_BACKEND_INPUTS) $(FLOW_DIR)/macro_clock.tcl,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),5_1_grt,global_route,$(ENGINE_BUILD)/4_1_cts.odb $(ENGINE_BACKEND_INPUTS) $(FLOW_DIR)/engine_route.tcl $(FLOW_DIR)/scan_chains.tcl,$(ENGINE_SDC_FILES)))
# The engine's detailed router stops after ten passes, and the closure
# ECO's route takes up what is left. Four passes left 23,289 violations on
# the first floorplan (run record r11); the present one left 36 after ten
# (run e40d), its passes after the fourth taking minutes.
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),5_2_route,detail_route,$(ENGINE_BUILD)/5_1_grt.odb,$(ENGINE_SDC_FILES),FLOW_DRT_END_ITER=9))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),5_3_eco,eco,$(ENGINE_BUILD)/5_2_route.odb $(ENGINE_BACKEND_INPUTS) $(FLOW_DIR)/macro_clock.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/engine_route.tcl $(FLOW_DIR)/scan_chains.tcl,$(ENGINE_SDC_FILES)))
# The engine's trim, as the partition's, on its own extracted wires, for
# the pins over the transition limit and the func hold that the closure
# ECO leaves (e43s: 13 pins, all scan inputs, and -11.8 ps at FF). It is
# not in the engine's chain: on e44 it split 18 nets, and the detailed
# route of them had taken 12 minutes for 90% of its first pass over the
# whole die, with 724 violations, when it was stopped (run e44g), so the
# finishing stage takes the closure ECO's database.
# make $PWD/build/ldpc_engine/5_4_trim.odb runs it alone.
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),5_4_trim,trim,$(ENGINE_BUILD)/5_3_eco.odb $(ENGINE_BACKEND_INPUTS) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/trim_apply.tcl $(FLOW_DIR)/engine_route.tcl $(FLOW_DIR)/scan_chains.tcl,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),final,finish,$(ENGINE_BUILD)/5_3_eco.odb $(ENGINE_BACKEND_INPUTS),$(ENGINE_SDC_FILES),FLOW_FINISH_INPUT=5_3_eco))

# The engine's GDS, from its DEF with the kit's cell layouts and the
# partition's GDS. The partition's standard cells are taken as the kit's,
# which a plain merge of the two GDS would draw twice, and the stage fails
# when ldpc_part or a cell below it differs from the partition's GDS
# (flow/stream_gds.py).
ENGINE_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_GDS_INPUTS := $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.lyt $(FLOW_DIR)/stream_gds.py $(PART_BUILD)/final.gds $(ENGINE_GDS_CELLS)

$(ENGINE_BUILD)/sig/gds: $(ENGINE_BUILD)/final.odb $(PART_BUILD)/final.gds FORCE
	$(call sign,$@,$(ENGINE_GDS_INPUTS),fake.*)

# $(1) the partition's GDS, $(2) the GDS to write, $(3) log
engine_stream = cd $(ENGINE_BUILD) && klayout -zz -rd design_name=ldpc_engine -rd in_def=final.def -rd tech_file=final.lyt \
  -rd cell_files="$(ENGINE_GDS_CELLS)" -rd block_files=$(1) -rd out_file=$(2) -rd allow_empty='fake.*' \
  -r $(FLOW_DIR)/stream_gds.py > $(3) 2>&1

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/sig/gds
	@echo "Streaming the GDS of ldpc_engine"
	$(call engine_stream,$(PART_BUILD)/final.gds,$(ENGINE_BUILD)/final.gds.new,$(ENGINE_BUILD)/logs/final_gds.log) \
	  || { tail -20 $(ENGINE_BUILD)/logs/final_gds.log; exit 1; }
	@grep -E "^block cell|errors$$" $(ENGINE_BUILD)/logs/final_gds.log
	mv $(ENGINE_BUILD)/final.gds.new $@

# The stage must fail on a partition GDS whose SDFHx1_ASAP7_75t_L (the
# partition's most used cell) has one shape more than the kit's
ENGINE_GDS_FAIL := $(FLOW_BUILD)/gds_fail
.PHONY: engine-gds-fail
engine-gds-fail: $(ENGINE_BUILD)/final.odb $(PART_BUILD)/final.gds
	@mkdir -p $(ENGINE_GDS_FAIL)
	$(PYTHON) $(FLOW_ROOT)/scripts/gds_add_shape.py $(PART_BUILD)/final.gds $(ENGINE_GDS_FAIL)/ldpc_part.gds SDFHx1_ASAP7_75t_L 20/0
	! { $(call engine_stream,$(ENGINE_GDS_FAIL)/ldpc_part.gds,$(ENGINE_GDS_FAIL)/ldpc_engine.gds,$(ENGINE_GDS_FAIL)/stream.log); }
	grep "differs from its GDS" $(ENGINE_GDS_FAIL)/stream.log
	@echo "engine-gds-fail: the added shape was refused"

# The finishing stage writes the hand-off files beside final.odb
PART_HANDOFF := $(addprefix $(PART_BUILD)/final.,v def sdc spef gds)
ENGINE_HANDOFF := $(addprefix $(ENGINE_BUILD)/final.,v def sdc spef) $(ENGINE_BUILD)/final.gds

$(PART_HANDOFF): $(PART_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing after the finishing stage"; exit 1; }

$(filter-out %.gds,$(ENGINE_HANDOFF)): $(ENGINE_BUILD)/final.odb
	@test -f $@ || { echo "$@ is missing after the finishing stage"; exit 1; }

# clock report at both corners, and its refusal of a database without a tree
# $(1) database, $(2) corner, $(3) SPEF
clock_report_command = cd $(FLOW_ROOT) && FLOW_LEVEL=ldpc_part FLOW_BUILD=$(PART_BUILD) FLOW_SDC=$(PART_SDC) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp CLOCK_ODB=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(3) \
  openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/clock_report.tcl

.PHONY: part-cts part-route part-final part-clock-report part-clock-report-wrong
.PHONY: engine-cts engine-grt engine-route engine-final

part-cts: $(PART_BUILD)/4_1_cts.odb
part-route: $(PART_BUILD)/5_2_route.odb
part-final: $(PART_HANDOFF)
engine-cts: $(ENGINE_BUILD)/4_1_cts.odb
engine-grt: $(ENGINE_BUILD)/5_1_grt.odb
engine-route: $(ENGINE_BUILD)/5_2_route.odb
engine-final: $(ENGINE_HANDOFF)

$(PART_BUILD)/reports/clock_%.txt: $(PART_BUILD)/final.spef $(FLOW_ROOT)/scripts/clock_report.tcl
	@mkdir -p $(PART_BUILD)/reports
	$(call clock_report_command,$(PART_BUILD)/final.odb,$*,$(PART_BUILD)/final.spef) > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

part-clock-report: $(PART_CLOCK_REPORTS)
	@grep -h "^FIGURE clock" $(PART_CLOCK_REPORTS)

part-clock-report-wrong: $(PART_BUILD)/3_2_place.odb
	@echo "Checking that the clock report refuses a database without a tree"
	@mkdir -p $(PART_BUILD)/reports
	@if $(call clock_report_command,$(PART_BUILD)/3_2_place.odb,SS,) > $(PART_BUILD)/reports/clock_wrong.txt 2>&1; then \
	  echo "The clock report passed a database without a tree"; exit 1; fi
	@grep "^FAIL: no clock tree" $(PART_BUILD)/reports/clock_wrong.txt

# Wire resistance and capacitance of each layer, fitted to each level's
# finished routes and their extraction (scripts/fit_layer_rc.py), which the
# stages from the clock tree on read in place of the platform's values
# (flow/corners.tcl). Not in the chain, since the finished levels come from
# them: this rewrites the committed fits from the present finals, naming the
# runs that made them (PART_RUN, ENGINE_RUN).
.PHONY: layer-rc-fit
layer-rc-fit:
	@test -n "$(PART_RUN)" -a -n "$(ENGINE_RUN)" || { echo "Name the finished runs: PART_RUN=... ENGINE_RUN=..."; exit 1; }
	$(PYTHON) $(FLOW_ROOT)/scripts/fit_layer_rc.py $(PART_BUILD)/final.def $(PART_BUILD)/final.spef $(PART_RUN) $(FLOW_DIR)/ldpc_part/layer_rc.tcl
	$(PYTHON) $(FLOW_ROOT)/scripts/fit_layer_rc.py $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.spef $(ENGINE_RUN) $(FLOW_DIR)/ldpc_engine/layer_rc.tcl
