# Chain fault: one flop's SI reconnected past its predecessor

# read chain 0 from the chain file
set file [open $::env(SCAN_CHAINS)]
set flops {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain 1 } $line]} {
    break
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $file

# take the tenth flop's SI from the eighth, which drops the ninth from the chain
set block [ord::get_db_block]
set target [$block findInst [lindex $flops 9]]
set source [$block findInst [lindex $flops 7]]
if {$target eq "NULL" || $source eq "NULL"} {
  error "scan_si_reconnected: chain 0 flops not found"
}
set si [$target findITerm SI]
$si disconnect
$si connect [[$source findITerm QN] getNet]
puts "scan_si_reconnected: [$target getName] SI now on [[[$source findITerm QN] getNet] getName]"
