# DRIVE REPAIR ON THE ROUTED WIRES
# Edits for flow/route_repair.tcl (ECO_EDITS): the slew misses that the
# routed wires leave, fixed at the driver, and nothing else. The session has
# the slow and fast corners loaded with the routed SPEF, and the incremental
# global route open.
#
# Causes, read on build r7's routed wires (runs/closure_r8.rst):
# * Signal slew over the Liberty limit (320 ps): an INVx1 that drives a long
#   wire (the clock mux's test_mode select, 165 um; inverters in front of
#   rfreq_ output buffers, 86 um), and BUFx24 wire buffers with 82 and 87
#   loads, which pass at SS and miss at FF.
# * Clock slew over sign-off's 60 ps: a BUFx4 leaf-balancing delay buffer in
#   front of a leaf of 29 flops, and leaf buffers of wide leaves.
#
# A driver is sized up within its family and threshold voltage until it has
# at least twice the drive; a driver with no larger size is cloned, and the
# clone takes the half of the loads on the far side of the loads' median.
# Paths whose hold the new sizes take away are repaired with hold buffers
# after the edits.
#
# The nets that an edit leaves: an edit drops the parasitics of the nets on
# the edited cell's pins (as in flow/vt_swap.tcl), and a net whose pins came,
# went or moved has no routed wire at all until it is routed again. Each
# round after the first therefore reads the SPEF again, which gives back
# their wires to the nets whose pins stand where they stood (a resized
# driver's nets among them), and judges those on it. A net whose pins
# changed place is judged on the placement estimate of its wire, scaled by
# the largest ratio of routed to estimated slew that this database shows on
# pins near the limit.

set slew_margin 20
set clock_slew_limit 60

# ASAP7 names carry the drive after the last lower-case x: x1, x12f, xp5,
# xp33, x1p5.
proc drive_strength {master_name} {
  if {![regexp {^[^x]+x([0-9]*)(p([0-9]+))?f?_ASAP7_75t_[A-Z]+$} $master_name -> whole - fraction]} {
    error "no drive strength in the cell name $master_name"
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return [expr {$whole + double("0.$fraction")}]
}

proc family_of {master_name} {
  if {![regexp {^([^x]+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master_name -> family vt]} {
    error "no cell family in the cell name $master_name"
  }
  return [list $family $vt]
}

# The smallest size of the driver's family and flavour, kept out of no
# list, with at least `factor` times its drive; "" when there is none.
proc larger_master {master_name factor} {
  lassign [family_of $master_name] family vt
  set want [expr {[drive_strength $master_name] * $factor}]
  set best ""
  set best_strength 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_${vt}] {
    set name [get_name $cell]
    if {[lindex [family_of $name] 0] ne $family} continue
    set kept_out 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set kept_out 1
      }
    }
    if {$kept_out} continue
    set strength [drive_strength $name]
    if {$strength >= $want && ($best eq "" || $strength < $best_strength)} {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}

proc driver_of {net} {
  foreach pin [get_pins -of_objects $net -filter "direction==output"] {
    return $pin
  }
  return ""
}

# PINS OVER THE LIMIT
# Each pin over `limit` at either corner, with its slew in ps.
proc slew_report {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      dict set pins $pin $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return $pins
}

# The net of a pin or port, "" when it has none.
proc net_name_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "" ? "" : [get_full_name $net]}]
}

# WIRES OF THE EDITED NETS
proc read_wires {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::eco_base.spef
  }
}

# A net's pins as cell, pin and place, its cells' masters left out: the
# routed wire still serves a net whose pins stand where they stood.
proc pin_places {entries} {
  return [lsort [lmap entry $entries {lreplace $entry 2 2}]]
}
set places_before {}
dict for {name entries} $pins_before {
  dict set places_before $name [pin_places $entries]
}
proc moved_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::places_before $name]
        || [dict get $::places_before $name] ne [pin_places [net_pins $net]]} {
      dict set nets $name 1
    }
  }
  return $nets
}

# The ratio of routed to estimated slew: the largest over the pins that read
# over 200 ps on the routed wires, on nets that no edit has moved.
proc estimate_ratio {moved} {
  set routed [slew_report 200]
  estimate_parasitics -placement
  set ratios {}
  dict for {name slew} $routed {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [dict exists $moved [net_name_of $name]]} continue
    set estimated [get_property $pin slew_max]
    if {![string is double -strict $estimated] || $estimated <= 0} {
      error "no estimated slew at $name: '$estimated'"
    }
    lappend ratios [expr {$slew / $estimated}]
  }
  read_wires
  if {[llength $ratios] < 10} {
    error "only [llength $ratios] pins over 200 ps on the routed wires to compare estimates with"
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  puts [format "Routed to estimated slew on %d pins over 200 ps: median %.3f, 95th percentile %.3f, largest %.3f" \
    $count [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {$count * 95 / 100}]] [lindex $ratios end]]
  return [expr {max(1.0, [lindex $ratios end])}]
}

# EDITS
# Up to three rounds: a driver sized up once can still miss, since the
# wire's own resistance stays. The routed SPEF still holds each net's wire.
set block [ord::get_db_block]
set resized 0
set cloned 0
proc repair_driver {driver_pin net_name} {
  global block resized cloned
  set inst [sta::sta_to_db_inst [$driver_pin instance]]
  set driver [get_full_name $driver_pin]
  if {[[$inst getMaster] isBlock]} {
    puts "left: driver $driver of $net_name is not a standard cell"
    return
  }
  set master [[$inst getMaster] getName]
  set target [larger_master $master 2]
  if {$target eq ""} {
    set target [larger_master $master 1.01]
    if {$target ne "" && [string match BUF* $master]} {
      set target ""
    }
  }
  if {$target ne ""} {
    puts "resize [$inst getName] $master -> $target ($net_name)"
    replace_cell [$driver_pin instance] $target
    incr resized
    return
  }
  # CLONE
  # The loads beyond the median along the net's longer side go to a copy of
  # the driver, fed from the driver's own input.
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [sta::sta_to_db_net [get_nets $net_name]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[$iterm getAvgXY]]
    }
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  if {[llength $inputs] != 1 || [llength $loads] < 2} {
    puts "left: driver $driver of $net_name has no larger size, [llength $inputs] inputs and [llength $loads] loads; only a buffer or inverter with two loads or more is cloned"
    return
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 2}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 3}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 2 : 3}]
  set sorted [lsort -integer -index $axis $loads]
  set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set clone_name "drive_clone_$cloned"
  set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
  set clone_net [odb::dbNet_create $block "drive_clone_net_$cloned"]
  if {$clone eq "NULL" || $clone_net eq "NULL"} {
    error "could not create $clone_name"
  }
  $clone_net setSigType [$net getSigType]
  [$clone findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
    incr sum_x [lindex $load 2]
    incr sum_y [lindex $load 3]
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  $clone setSourceType TIMING
  puts "clone [$inst getName] -> $clone_name takes [llength $far] of [llength $loads] loads ($net_name)"
  incr cloned
}

set routed_limit [expr {320 - $slew_margin}]
set estimate_scale [estimate_ratio [moved_nets]]
set estimated_limit [expr {$routed_limit / $estimate_scale}]
puts [format "Nets whose pins moved are judged on estimated wires against %.1f ps" $estimated_limit]

# The slew of each pin over the limits: on the routed wires for the nets
# that stand, on estimated wires for those that moved.
proc judged_pins {round} {
  set moved [moved_nets]
  if {$round > 1} {
    read_wires
  }
  set pins {}
  dict for {name slew} [slew_report $::routed_limit] {
    if {![dict exists $moved [net_name_of $name]]} {
      dict set pins $name $slew
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $moved [get_full_name [get_nets -of_objects $pin]]]
        && [get_property $pin slew_max] > $::clock_slew_limit} {
      lappend clock_pins $pin
    }
  }
  set estimated 0
  if {[dict size $moved]} {
    estimate_parasitics -placement
    dict for {name slew} [slew_report $::estimated_limit] {
      if {[dict exists $moved [net_name_of $name]]} {
        dict set pins $name $slew
        incr estimated
      }
    }
    foreach pin [all_registers -clock_pins] {
      if {[dict exists $moved [get_full_name [get_nets -of_objects $pin]]]
          && [get_property $pin slew_max] > $::clock_slew_limit / $::estimate_scale} {
        lappend clock_pins $pin
      }
    }
    read_wires
  }
  puts "Round $round: [dict size $moved] nets whose pins moved; [dict size $pins] pins over the slew limits,\
    $estimated of them on estimated wires"
  return [list $pins $clock_pins]
}

for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  lassign [judged_pins $round] signal_pins clock_pins
  foreach name [dict keys $signal_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} {
        error "slew violator $name is neither a pin nor a port"
      }
      puts "left: port $name, whose slew the port's own buffer sets"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [driver_of $net]
    if {$driver eq ""} {
      puts "left: net [get_full_name $net] of $name, driven from a port"
      continue
    }
    dict set drivers [get_full_name $driver] [list $driver [get_full_name $net]]
  }
  set signal_count [dict size $drivers]
  foreach pin $clock_pins {
    set net [get_nets -of_objects $pin]
    set driver [driver_of $net]
    # A leaf buffer that the leaf moves of this round took to its registers
    # (flow/route_repair_leaves.tcl) keeps its size: the move is its repair,
    # and the leaf round judges it again on its new route.
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[dict exists $cells_before [$inst getName]]
        && [lrange [dict get $cells_before [$inst getName]] 1 2] ne [$inst getLocation]} {
      continue
    }
    dict set drivers [get_full_name $driver] [list $driver [get_full_name $net]]
  }
  puts "Round $round: signal nets over the limit: $signal_count;\
    clock nets with a register's clock pin over the limit: [expr {[dict size $drivers] - $signal_count}]"
  if {![dict size $drivers]} break
  dict for {name entry} $drivers {
    repair_driver {*}$entry
  }
}
puts "Drive repair: $resized drivers sized up, $cloned cloned"
# The last round's edits are judged once more; what is left goes to the
# threshold swaps and to sign-off.
if {[dict size $drivers]} {
  lassign [judged_pins last] signal_pins clock_pins
  dict for {name slew} $signal_pins {
    puts "left: $name at $slew ps after three rounds"
  }
  foreach pin $clock_pins {
    puts "left: clock pin [get_full_name $pin] over $clock_slew_limit ps after three rounds"
  }
}
# A round that finds nothing over the limits is not expected on the first
# route's wires: no edit at all there fails, since it more likely means that
# the violator lists were not read. Leaf moves count as edits.
set leaf_moves [expr {[info exists moved_leaves] ? $moved_leaves : 0}]
if {$resized + $cloned + $leaf_moves == 0} {
  error "drive repair made no edit"
}

# HOLD
# A faster clock leaf launches its registers earlier; the hold misses that
# leaves are repaired with the platform's hold buffers, as at global route.
# With nets edited since the round's last estimate, the repair stops on
# EST-0104 (inconsistent parasitics state). The estimates are therefore made
# afresh and the SPEF read over them: every net that the SPEF holds is timed
# on its routed wire, and the new nets on their estimates.
estimate_parasitics -placement
read_wires
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 3 -max_buffer_percent 1
set_dont_use $dont_use_cells
