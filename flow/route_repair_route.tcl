# DETAILED ROUTE AFTER REPAIR
# Routes the nets that the repair left without wires, on the routed
# database's other wires. The router can stop with DRT-1231 (a pin whose
# net's wire touches it inside a routing window that holds none of its
# access points) on nets that the repair did not touch. Each such pin's net
# is listed in REROUTE_NETS by the Makefile, from the failed session's log,
# and loses its wires too before the next session routes again.
source flow/corners.tcl
read_db $build_dir/5_3_route_repair_placed.odb
set block [ord::get_db_block]

set pins {}
if {[file exists $::env(REROUTE_PINS)]} {
  set handle [open $::env(REROUTE_PINS)]
  set pins [split [string trim [read $handle]] \n]
  close $handle
}
set destroyed 0
foreach pin $pins {
  if {$pin eq ""} continue
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 names $pin, whose cell is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {![llength [$net getGuides]]} {
    error "net [$net getName] of $pin has no routing guides"
  }
}
puts "Pins named by DRT-1231 so far: [llength $pins]; nets whose wires go now: $destroyed"

set_routing_layers -signal M2-M7 -clock M4-M7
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
source flow/read_constraints.tcl
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_route_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_route_repair.spef
}
set clock_report $build_dir/reports/5_3_route_repair.clock.rpt
source flow/report_clocks.tcl
set report_stage 5_3_route_repair
source flow/report_corners.tcl
