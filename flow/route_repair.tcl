source flow/corners.tcl
read_db $build_dir/5_2_detail_route.odb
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
# see: the first sign-off found inputs up to 7.3 ps short of hold at FF
# there, about 13 ps below the same path under clk. Inputs are repaired to 15 ps
# beyond their functional hold.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -15 [all_inputs -no_clocks]

# EXTRACTED WIRES
# The detailed-routed database's SPEF, written by flow/extract.tcl in a
# session of its own, since extraction drops the router's patches from the
# session that runs it. Read back at each corner: one read for both left the
# fast corner's hold a few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_detail_route.spef
}
set report_stage 5_3_route_repair_before
source flow/report_corners.tcl

# NET SIGNATURES
# A net whose pins, their cells or their places change after repair loses
# its wires and is routed again; every other net keeps its routing.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# REPAIR
# Slew and capacitance first, then setup at SS, then hold at both corners
# with the platform's hold buffers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 3 -max_buffer_percent 2
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "Nets routed again after repair: [llength $touched]"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# The repaired placement with its guides; flow/route_repair_route.tcl routes
# it, in as many sessions as DRT-1231 asks for.
write_db $build_dir/5_3_route_repair_placed.odb
