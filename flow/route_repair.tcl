# REPAIR ROUND
# ECO_BASE names the routed database that the round starts from and
# ECO_STAGE the round's own stage: the drive repair works on the detailed
# route (5_2_detail_route to 5_3_route_repair), the clock leaf repair on the
# drive repair's route (5_3_route_repair to 5_4_leaf_repair).
source flow/corners.tcl
set eco_base $::env(ECO_BASE)
set eco_stage $::env(ECO_STAGE)
read_db $build_dir/$eco_base.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SCAN PATHS
# As in the tree's and global routing's stages: the case on scan_en is lifted
# for the repairs, so that the scan enable's nets are repaired and the paths
# into SI pins are timed under clk.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# INPUT HOLD MARGIN
# Shift mode times every input from tclk's edge, which the flow does not
# see. tclk reaches the tree through the slower leg of the clock mux, and its
# larger insertion delay leaves an input path's hold at FF about 9 to 13 ps
# below the same path under clk. Inputs are repaired to 15 ps beyond their
# functional hold.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -15 [all_inputs -no_clocks]

# EXTRACTED WIRES
# The detailed-routed database's SPEF, written by flow/extract.tcl in a
# session of its own, since extraction drops the router's patches from the
# session that runs it. Read back at each corner: one read for both left the
# fast corner's hold a few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$eco_base.spef
}
set report_stage ${eco_stage}_before
source flow/report_corners.tcl

# FILL
# A routed database from flow/final.tcl carries fillers and decaps, which
# leave no room for new cells. They go here and come back in flow/final.tcl.
remove_fillers

# CELLS AND NETS BEFORE THE EDITS
# A net's pins are its cells' names, masters and places, and its access
# the preferred access points of those pins. A net loses its wires when
# either changes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
proc net_access {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set access [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    foreach point [$iterm getPrefAccessPoints] {
      lappend access [[$point getLayer] getName] {*}[$point getPoint]
    }
    lappend points $access
  }
  return [lsort $points]
}
# Nets that have no wires in the routed database already: 13 in every
# routed database of this block (builds r8 and r11), which the router leaves
# without wires when it converges. They are not the round's to route.
set wireless_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set wireless_before [$net getName] 1
  }
}
puts "Nets without wires before the edits: [dict size $wireless_before]"
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
set access_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set access_before [$net getName] [net_access $net]
  }
}

# EDITS
# ECO_EDITS lists the round's edit scripts, which are sourced in order: the
# drive round's are the clock leaf moves and then the drive repair, the leaf
# round's the leaf moves alone, and an ECO names its own.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
puts "Edits of $eco_stage: $::env(ECO_EDITS)"
if {![llength $::env(ECO_EDITS)]} {
  error "ECO_EDITS names no edit script"
}
foreach edits $::env(ECO_EDITS) {
  source $edits
}

# LEGALIZATION
# Every cell that was placed before the edits, with its master and place
# unchanged, is LOCKED while the placer runs, so only new, resized and moved
# cells move. A free placer moved 1,317 nets' pins off their wires in the
# second trial.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "Cells after the edits: $added added, $removed removed, $resized resized, $moved moved"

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

# The repair's own buffering can remove the wires of a net whose pins it
# leaves as they were (160 nets in the third trial). The router routes every
# net without wires, so each is listed, unless it had none before the edits
# either. A round whose list is empty is then not routed again (build r11's
# leaf round listed the 13 such nets and started a route for them).
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [lsearch -exact $rerouted [$net getName]] >= 0
      || [dict exists $wireless_before [$net getName]]} continue
  lappend rerouted [$net getName]
  incr unwired
}
puts "Other nets without wires: $unwired"

global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_stage}_congestion.rpt

# PIN ACCESS
# Access points for the new and moved cells, computed for the whole block and
# stored, so that the route sessions need not compute them again. It runs
# after the incremental global route, because that route removed the wires
# of every net when pin access had run before it. A cell beside a new one
# can get other access points than its wires were routed to, and such a net
# is listed to be routed again as well. Its wires go in the route session.
# A round that changed no cell and no net has no new access to compute.
set changed_access 0
if {$added + $removed + $resized + $moved == 0 && ![llength $rerouted]} {
  puts "No cell or net changed: pin access not run"
} else {
  pin_access
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $access_before $name] && [lsearch -exact $rerouted $name] < 0
        && [dict get $access_before $name] ne [net_access $net]} {
      lappend rerouted $name
      incr changed_access
    }
  }
}
puts "Nets whose access points changed: $changed_access"
puts "Nets routed again after the edits: [llength $rerouted]"
set handle [open $build_dir/reports/${eco_stage}_rerouted_nets.txt w]
puts $handle [join $rerouted \n]
close $handle

# The placed database with its guides and access points;
# flow/detail_route_continue.tcl routes it, in as many sessions as DRT-1231
# asks for.
write_db $build_dir/${eco_stage}_placed.odb
