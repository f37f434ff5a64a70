source flow/corners.tcl
read_db $build_dir/5_2_detail_route.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 3 -max_buffer_percent 2
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Nets routed again after repair: $touched"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_3_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "Router violations after repair: $markers"
if {$markers} {
  write_db $build_dir/5_3_route_repair_failed.odb
  error "detailed route after repair leaves $markers violations"
}

write_db $build_dir/5_3_route_repair.odb

# EXTRACTED WIRES AFTER REPAIR
# The database is written, so extraction in this session can no longer
# drop anything from it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_route_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_route_repair.spef
}
set clock_report $build_dir/reports/5_3_route_repair.clock.rpt
source flow/report_clocks.tcl
set report_stage 5_3_route_repair
source flow/report_corners.tcl
