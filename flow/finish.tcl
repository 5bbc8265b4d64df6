# Fill, hand-off files and GDS

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The last database of the level's chain (FLOW_FINISH_INPUT): the trim's
# at the partition, the closure ECO's at the engine
set input 5_4_trim
if {[info exists ::env(FLOW_FINISH_INPUT)]} {
  set input $::env(FLOW_FINISH_INPUT)
}
load_corners $build/$input.odb
set block [ord::get_db_block]

# Fill every row with plain fillers. Decap cells placed after routing can
# break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and the DEF ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
write_sdc -no_timestamp $build/final.sdc

# ASAP7 has one extraction rule set, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
report_corners final
report_hold_cells final
report_area final

# The technology file for KLayout names its LEFs relative to the DEF's
# folder. The partition's GDS is streamed here from the DEF with the kit's
# cell layouts; the memories have no layout, so their cells stay empty. The
# engine's, which takes in the partition's GDS, is a stage of its own
# (flow/stream_gds.py, from backend.mk).
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters($level) {
  lappend lefs $platform/lef/$macro.lef
}
if {$level eq "ldpc_engine"} {
  lappend lefs $::env(PART_VIEWS)/ldpc_part.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/final.lyt --lef-files {*}$lefs --reference-dir $build
if {$level eq "ldpc_part"} {
  set layouts [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files=$layouts -rd seal_file= \
    -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/final_gds.log 2>@1
  puts "Wrote $build/final.gds"
}
