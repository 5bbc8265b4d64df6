# Instance boxes for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TSV) w]

# write the die, then every placed instance with its unit
set die [$block getDieArea]
puts $out "die\tdie\t0\t0\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  set unit [lindex [split [$inst getName] /] 0]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $unit \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
