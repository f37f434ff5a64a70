source flow/corners.tcl
set input_odb $::env(B0_ECO_INPUT)
set route [expr {[info exists ::env(B0_ECO_ROUTE)] && $::env(B0_ECO_ROUTE)}]
read_db $input_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The tree's wires are estimated on M5, as in the clock tree stage, so that
# the A0 paths read as they did there.
set_wire_rc -clock -layer M5

# FILL
# The routed A0 database carries fillers and decaps, which leave no room
# for new cells. They come back with the final views.
remove_fillers

# CELLS AND NETS OF A0
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set clock_sinks_before {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict set clock_sinks_before [$inst getName] [[$clock getNet] getName]
  }
}

if {$route} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -start_incremental
}

# EDITS
# A removed register leaves its scan chain: whatever its output fed goes to
# its own scan input's net. Its logic loads are cells that the patch
# removes right after, so only its scan path stays in use there.
proc bridge_scan {flop} {
  set source [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $flop} continue
    $iterm disconnect
    $iterm connect $source
  }
  foreach bterm [$output getBTerms] {
    $bterm connect $source
  }
  odb::dbInst_destroy $flop
}

# A freed A0 cell that takes a new gate keeps its place and master and is
# only rewired.
proc free_pins {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

source $::env(B0_ECO_WORK)/b0_edits.tcl

set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Nets left without pins and removed: $emptied"
global_connect

# LEGALIZATION
# Every A0 cell on its own master is LOCKED while the placer runs, so only
# new cells and resized freed cells move.
proc legalize_new_cells {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# TIMING OF THE NEW LOGIC
# The cone is mapped for area, so its gates are the smallest of their kind
# and some drive twenty loads or more. The resizer may buffer the nets that
# the patch created and the scan nets that it joined anew, and size the new
# cells and the freed cells that took a new gate. Every other net is
# dont_touch, and so is every A0 cell without a pin on those nets, because
# a dont_touch load stops the resizer from buffering its net (RSZ-3006).
# A0 cells on those nets go back to their own masters after the repair.
proc touchable {net} {
  global pins_before
  set name [$net getName]
  if {[string match b0_eco_* $name]} {
    return 1
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] eq [net_pins $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

set held {}
set reused {}
set open_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![touchable $net]} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[$iterm isOutputSignal] && [string match b0_eco_* [$net getName]]} {
      dict set reused $name 1
    } else {
      dict set open_cells $name [[$inst getMaster] getName]
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $reused $name]
      && ![dict exists $open_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The case on scan_en is lifted as in the flow's own repair, so that the
# scan paths that the patch joined get their hold buffers. A removed
# register's bridge joined two flops of different leaves with no buffer
# between them (-2.8 ps at FF in a trial on the clock tree database).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10

# Pin swaps and clones would move pins on A0 nets, which are dont_touch.
repair_timing -setup -setup_margin 60 -repair_tns 100 -skip_pin_swap -skip_gate_cloning
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]

set restored 0
dict for {name master} $open_cells {
  if {[dict exists $reused $name]} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "A0 cells back on their own masters after the repair: $restored"
foreach object $held {
  $object setDoNotTouch 0
}

# Freed cells that the resizer made larger may move, and are counted.
set resized 0
foreach name [dict keys $reused] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  }
}
puts "Freed cells with a new gate resized: $resized of [dict size $reused]"
legalize_new_cells

# FIGURES
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "Cells after the ECO: $added added, $removed removed, $moved moved"

# NEW FLOPS ON THE TREE
# Each new flop must sit on a leaf net that already clocked A0 flops.
set leaves {}
foreach {name leaf} $clock_sinks_before {
  dict set leaves $leaf 1
}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [dict exists $cells_before [$inst getName]]} continue
  set leaf [[$clock getNet] getName]
  if {![dict exists $leaves $leaf]} {
    error "new flop [$inst getName] is on $leaf, which is no A0 clock leaf"
  }
  puts "New flop [$inst getName] at [$inst getLocation] on $leaf"
}

# WIRES OF TOUCHED NETS
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "Nets whose pins changed: [llength $rerouted]"
set handle [open $build_dir/reports/5_3_b0_eco_rerouted_nets.txt w]
puts $handle [join $rerouted \n]
close $handle

if {$route} {
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_b0_eco_congestion.rpt
  pin_access
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers to the next SI,
# and its table is written again for the scan shift simulation.
proc scan_successor {net index} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found [list port 0]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst 0]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain $index forks or ends after [$net getName]: $found"
  }
  return [lindex $found 0 0]
}

set table [open $build_dir/scan_chains.tsv w]
puts $table "# chain\tlength\tinversion\tfirst\tlast"
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set next [scan_successor [[$block findBTerm "scan_in\[$index\]"] getNet] $index]
  set order {}
  while {$next ne "port"} {
    lappend order $next
    if {[llength $order] > 5000} {
      error "scan chain $index does not reach scan_out"
    }
    set next [scan_successor [[$next findITerm QN] getNet] $index]
  }
  set length [llength $order]
  incr chained $length
  puts $table "$index\t$length\t[expr {$length % 2}]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $table
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  error "scan chains hold $chained of $flops scan flops"
}
puts "Scan chains: $index chains hold all $flops scan flops"

# TIMING ON PLACED WIRES
# Every wire is estimated from placement here, the routed ones too, so the
# figures only rank paths until the route stage has run.
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/5_3_b0_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/5_3_b0_eco_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/5_3_b0_eco_placed.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/5_3_b0_eco.v
