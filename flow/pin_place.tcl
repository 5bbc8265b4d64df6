# Pin placement

source [file join [file dirname [info script]] common.tcl]

load_stage $build/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [block_um [$die xMax]]
set die_height [block_um [$die yMax]]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Snap a coordinate onto a layer's track grid
proc on_track {value layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set origin [block_um [lindex [$grid getGridPatternY 0] 0]]
    set step [block_um [lindex [$grid getGridPatternY 0] 2]]
  } else {
    set origin [block_um [lindex [$grid getGridPatternX 0] 0]]
    set step [block_um [lindex [$grid getGridPatternX 0] 2]]
  }
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc pin_width {layer_name} {
  return [block_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
}

# A pin is placed by its centre, so each stands half its length inside the
# edge to keep its shape within the die.
set inset 0.096

if {$level eq "ldpc_part"} {
  # Link pins pair up across a channel: west_in_ faces the neighbour's
  # east_out_ and west_out_ faces its east_in_, at the same height and layer.
  set west_pins {}
  foreach name [port_names west_in_*] {
    regsub {^west_in_} $name {west_out_} partner
    if {[regexp {_data\[} $name]} {
      lappend west_pins $name $partner
    } else {
      set control($name) 1
      set control($partner) 1
    }
  }
  set west_pins [concat [lsort -dictionary [array names control]] $west_pins]
  set east_of {}
  foreach name $west_pins {
    dict set east_of $name [string map {west_in_ east_out_ west_out_ east_in_} $name]
  }

  # spread the links over the edge below the ceiling, alternating M4 and M6
  lassign [setting link_layers] lower_layer upper_layer
  set bottom 1.0
  set top [expr {[setting link_ceiling] - 1.0}]
  set count [llength $west_pins]
  set row_pitch [expr {($top - $bottom) / ceil($count / 2.0)}]
  if {$row_pitch < [setting link_pitch]} {
    error "Link pins need [expr {$count / 2 * [setting link_pitch]}] um of edge below the ceiling"
  }
  set index 0
  foreach name $west_pins {
    set layer [expr {$index % 2 == 0 ? $lower_layer : $upper_layer}]
    set y [on_track [expr {$bottom + ($index / 2) * $row_pitch}] $layer]
    set size [list 0.192 [pin_width $layer]]
    place_pin -pin_name $name -layer $layer -location [list $inset $y] -pin_size $size -placed_status
    place_pin -pin_name [dict get $east_of $name] -layer $layer -location [list [expr {$die_width - $inset}] $y] \
      -pin_size $size -placed_status
    incr index
  }
  puts "Placed $count link pins on each of the west and east edges, $row_pitch um a pair"

  # services in the middle of the south edge, clock at the centre
  set services [concat clk rst_n test_mode scan_en [port_names ctl_*] [port_names bist_*]]
  foreach chain [port_names scan_in*] {
    lappend services $chain [string map {scan_in scan_out} $chain]
  }
  set layer [setting service_layer]
  set pitch [setting service_pitch]
  set centre [expr {$die_width / 2}]
  set index 0
  foreach name $services {
    set side [expr {$index % 2 == 0 ? 1 : -1}]
    set x [on_track [expr {$centre + $side * (($index + 1) / 2) * $pitch}] $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $inset] \
      -pin_size [list [pin_width $layer] 0.192] -placed_status
    incr index
  }
  puts [format "Placed %d service pins on the south edge within %.1f um of the centre" \
    [llength $services] [expr {([llength $services] / 2 + 1) * $pitch}]]
} else {
  # engine ports by prefix: streams west and east, bus north, test south
  set west [port_names llr_*]
  set east [port_names dec_*]
  set north [port_names ahb_*]
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact [concat $west $east $north] $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
      lappend south $name
    }
  }

  # the bus pins stand over the west column, where ahb_regs sits
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  set_io_pin_constraint -pin_names $north -region top:0-[setting west_column]
  # The chains' return flops stand beside u_part3's scan_out pins
  # (flow/ldpc_engine/scan_ends.tcl), and scan_out leaves them on the falling
  # edge with half a cycle less the output budget: from the middle of the
  # south edge their placement missed it by 85 ps (run e37a). scan_out
  # stands under u_part3.
  set scan_out [port_names scan_out*]
  foreach name $scan_out {
    set south [lsearch -all -inline -exact -not $south $name]
  }
  set part3 [[$block findInst u_part3] getBBox]
  set_io_pin_constraint -pin_names $scan_out \
    -region bottom:[ord::dbu_to_microns [$part3 xMin]]-[ord::dbu_to_microns [$part3 xMax]]
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers [setting link_layers] -ver_layers [setting service_layers] \
    -min_distance [setting pin_pitch] -corner_avoidance 2.0
  puts "Placed [llength $west] west, [llength $east] east, [llength $north] north and [llength $south] south pins"
}

save_stage 2_3_pins
