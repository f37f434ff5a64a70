source flow/corners.tcl
read_db $build_dir/$::env(ROUTED).odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set block [ord::get_db_block]

# SCAN PATHS
# As in the earlier stages, the case on scan_en is lifted so that the paths
# into SI pins are timed under clk for hold.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# EXTRACTED WIRES
# The routed database's SPEF from flow/extract.tcl, read at each corner. A
# cell swap drops the parasitics of the nets on its pins, so the SPEF is
# read again after every batch of swaps. Without that, the first trial
# timed those nets with no wire at all and reported misses mended that
# were not.
proc read_wires {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::env(ROUTED).spef
  }
}
read_wires
set report_stage 5_3_vt_swap_before
source flow/report_corners.tcl

# THRESHOLD SWAPS
# The last setup and hold misses on the routed wires are mended by changing
# cells between the LVT, RVT and SLVT flavours of the same cell. The three
# share one footprint and one pin layout, so the routing stands as it is and
# no cell moves.
set setup_target 3.0                    ;# ps kept at SS after the swaps
set hold_target 1.0                     ;# ps kept at FF after the swaps

proc flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# Cells are kept by the timer's full name, with the timer's own object in
# cell_of: the database's names escape a bus index (g_lane\[3\]), so a
# database lookup by the timer's name finds no cell with a bracket in its
# name. The first versions of this stage looked cells up that way and so
# never swapped such a cell.
set cell_of {}
proc path_cells {path_end} {
  set cells {}
  set path [$path_end path]
  foreach pin [$path pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {![dict exists $::cell_of $name]} {
      dict set ::cell_of $name $cell
    }
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc swap_cell {name master} {
  replace_cell [dict get $::cell_of $name] [lindex [get_lib_cells */$master] 0]
}

proc pin_slacks {name} {
  set result {}
  foreach pin [get_pins -of_objects [dict get $::cell_of $name]] {
    foreach check {max min} {
      dict set result "[get_full_name $pin] $check" [get_property $pin slack_$check]
    }
  }
  return $result
}

proc near_ends {check} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set corner [expr {$check eq "setup" ? "slow" : "fast"}]
  set target [expr {$check eq "setup" ? $::setup_target : $::hold_target}]
  return [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $target]
}

proc swap_round {check order sequential} {
  upvar swaps swaps
  set target [expr {$check eq "setup" ? $::setup_target : $::hold_target}]
  set ends [near_ends $check]
  set candidates {}
  foreach path_end $ends {
    foreach name [path_cells $path_end] {
      if {[dict exists $candidates $name]} continue
      set inst [sta::sta_to_db_inst [dict get $::cell_of $name]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] && !$sequential} continue
      # The clock tree's cells are left as they are: a swap there moves
      # every register of its branch, and a slower one raises the clock
      # slew at its leaf, where some leaves stand within 1 ps of sign-off's
      # 60 ps at SS.
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
      lassign [flavour $master] base vt
      if {$base eq "" || [regexp {^(ICG|DHLx|DLL)} $base]} continue
      set position [lsearch $order $vt]
      if {$position < 0 || $position == [llength $order] - 1} continue
      set new ${base}_ASAP7_75t_[lindex $order [expr {$position + 1}]]
      if {[get_lib_cells */$new] eq ""} continue
      dict set candidates $name [list $master $new]
    }
  }

  # A swap must leave every pin of its cell at or above the smaller of its
  # slack before and the target, for setup and for hold alike. A flop's own
  # hold time and a faster cell's input load are caught here too.
  set before {}
  dict for {name masters} $candidates {
    dict set before $name [pin_slacks $name]
  }
  dict for {name masters} $candidates {
    swap_cell $name [lindex $masters 1]
  }
  read_wires
  set failed {}
  dict for {name masters} $candidates {
    dict for {key slack} [pin_slacks $name] {
      set old [dict get $before $name $key]
      set floor [expr {[lindex $key 1] eq "max" ? $::setup_target : $::hold_target}]
      if {$slack < min($old, $floor)} {
        lappend failed $name
        break
      }
    }
  }
  set kept 0
  dict for {name masters} $candidates {
    if {$name in $failed} {
      swap_cell $name [lindex $masters 0]
    } else {
      if {![dict exists $swaps $name]} {
        dict set swaps $name [lindex $masters 0]
      }
      incr kept
    }
  }
  if {[llength $failed]} {
    read_wires
  }
  puts [format "%s %s round: %d endpoints within %.1f ps, %d cells swapped, %d kept" \
    [clock format [clock seconds] -format %T] $check [llength $ends] $target [dict size $candidates] $kept]
  return $kept
}

# A cell keeps the flavour it had first in the record, so that a cell
# swapped twice is counted once. Flops keep theirs: a flop's clock pin load
# moves every flop on its leaf, and a trial's flop swaps for QN to SI hold
# cost 30 ps of hold elsewhere. A round is taken back whole, and its kind of
# swap stops, when it leaves as many endpoints within the target as before,
# or the design's worst slack of the other check below its target and below
# where it stood. A slower cell's smaller input load speeds its driver's
# other branches, so without the count the hold rounds kept trading misses
# (21, 190, then 248 endpoints within 1 ps).
proc worst_slacks {} {
  set result {}
  foreach min_max {max min} {
    set worst 1e30
    foreach corner {slow fast} {
      set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12)}]
    }
    lappend result $worst
  }
  return $result
}
set swaps {}
set active {setup hold}
for {set round 0} {$round < 6 && [llength $active]} {incr round} {
  foreach check $active {
    lassign [worst_slacks] setup_before hold_before
    set ends_before [llength [near_ends $check]]
    set record $swaps
    set swaps {}
    set kept [swap_round $check [expr {$check eq "setup" ? {R L SL} : {SL L R}}] 0]
    lassign [worst_slacks] setup_after hold_after
    set ends_after [llength [near_ends $check]]
    if {$check eq "setup"} {
      set worse [expr {$hold_after < min($hold_before, $hold_target)}]
    } else {
      set worse [expr {$setup_after < min($setup_before, $setup_target)}]
    }
    puts "$check round: $ends_before endpoints within the target before, $ends_after after"
    if {$kept && ($worse || $ends_after >= $ends_before)} {
      dict for {name master} $swaps {
        swap_cell $name $master
      }
      read_wires
      puts "$check round taken back"
      set swaps $record
      set active [lsearch -all -inline -not $active $check]
      continue
    }
    dict for {name master} $swaps {
      if {![dict exists $record $name]} {
        dict set record $name $master
      }
    }
    set swaps $record
    if {!$kept} {
      set active [lsearch -all -inline -not $active $check]
    }
  }
}

# FLOPS ON HOLD MISSES
# A hold miss that the rounds above leave at FF gets its launching flop one
# flavour slower, for a longer clock to output. The swaps are kept only if
# the worst hold slack rises and the worst setup slack stays at or above
# the smaller of where it stood and its target. Build r8 left one such miss
# (-0.6 ps) behind a lane 3 leaf buffer sized up for clock slew.
lassign [worst_slacks] setup_before hold_before
if {$hold_before < 0} {
  set flops {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0] {
    # The path's pins run from the clock source through the tree, so the
    # launching flop is the first flop whose output the path leaves by.
    set inst NULL
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set candidate [sta::sta_to_db_inst $cell]
      if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$candidate getMaster] getName]]} {
        set inst $candidate
        break
      }
    }
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    lassign [flavour $master] base vt
    set slower [dict get {SL L L R R {}} $vt]
    if {$slower eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$slower] eq ""} continue
    set name [get_full_name $cell]
    dict set cell_of $name $cell
    dict set flops $name [list $master ${base}_ASAP7_75t_$slower]
  }
  dict for {name masters} $flops {
    swap_cell $name [lindex $masters 1]
  }
  read_wires
  lassign [worst_slacks] setup_after hold_after
  puts [format "flop swaps on hold misses: %d flops, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    [dict size $flops] $hold_before $hold_after $setup_before $setup_after]
  if {$hold_after > $hold_before && $setup_after >= min($setup_before, $setup_target)} {
    dict for {name masters} $flops {
      if {![dict exists $swaps $name]} {
        dict set swaps $name [lindex $masters 0]
      }
    }
  } else {
    dict for {name masters} $flops {
      swap_cell $name [lindex $masters 0]
    }
    puts "flop swaps taken back"
  }
}

# SLEW
# A driver whose net has a pin within 10 ps of the Liberty slew limit
# (320 ps) at either corner takes the next faster flavour, at most twice.
# The B0 ECO reuses freed A0 cells, and on B0's routed wires one INVx1 with
# a new net of 15 loads reached 362 ps at SS (runs/b0_r11.rst). Flops and
# the clock tree's cells are left, as in the rounds above.
set slew_target 310
proc slew_pins {} {
  set_max_transition $::slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

for {set step 1} {$step <= 2} {incr step} {
  set pins [slew_pins]
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "left: port $name"
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set output [$inst getFirstOutput]
      lassign [flavour [[$inst getMaster] getName]] base vt
      if {[[$inst getMaster] isSequential] || $base eq "" || [regexp {^(ICG|DHLx|DLL)} $base]
          || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
        puts "left: driver [get_full_name $driver] of $name"
        continue
      }
      set faster [dict get {R L L SL SL {}} $vt]
      if {$faster eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$faster] eq ""} {
        puts "left: driver [get_full_name $driver] of $name, with no faster flavour"
        continue
      }
      dict set cell_of [get_full_name $cell] $cell
      dict set drivers [get_full_name $cell] [list [[$inst getMaster] getName] ${base}_ASAP7_75t_$faster]
    }
  }
  puts "slew step $step: [llength $pins] pins within 10 ps of the limit, [dict size $drivers] drivers swapped"
  if {![dict size $drivers]} break
  dict for {name masters} $drivers {
    if {![dict exists $swaps $name]} {
      dict set swaps $name [lindex $masters 0]
    }
    swap_cell $name [lindex $masters 1]
  }
  read_wires
}
puts "Pins within 10 ps of the slew limit after the swaps: [llength [slew_pins]]"

set counts {}
dict for {name master} $swaps {
  set now [[[sta::sta_to_db_inst [dict get $cell_of $name]] getMaster] getName]
  if {$now ne $master} {
    dict incr counts "[lindex [flavour $master] 1] to [lindex [flavour $now] 1]"
  }
}
puts "Threshold swaps kept: [expr {[llength $counts] ? $counts : {none}}]"
read_wires
set report_stage 5_3_vt_swap
source flow/report_corners.tcl

write_db $build_dir/5_3_vt_swap.odb
