# DETAILED ROUTE, CONTINUED
# Continues a detailed route that stopped for time, from the database the
# router wrote after its last finished pass (5_2_detail_route.odb, which the
# Makefile keeps as 5_2_detail_route_stopped.odb), or routes the nets that a
# repair after routing left without wires (flow/route_repair.tcl, whose list
# REROUTE_NETS names), and then works on every marker until the router
# converges. CONTINUE_ODB in, CONTINUE_OUT out, and the reports named after
# CONTINUE_OUT.
#
# The router reads the wires in the database as initial routing. Its
# rip-up-all passes 0 to 2 then route only the nets without wires and never
# rip up a net with wires; pass 0 still opens every routing window, at the
# time and memory of a full pass. From pass 3 the passes are driven by the
# markers and rip up any net beside one, so the markers that the stopped
# route left are worked on as in the first session.
#
# A new session can stop with DRT-1231 (a pin whose net's wire touches it
# inside a routing window that holds none of its access points), since wires
# read back from a database are merged into longer segments than the router
# left. The Makefile then names the pin in REROUTE_PINS, and the next
# session routes that pin's net again from its guides.
set build_dir [file normalize $::env(BUILD_DIR)]
set stage [file rootname [file tail $::env(CONTINUE_OUT)]]
read_db $::env(CONTINUE_ODB)
set block [ord::get_db_block]

# The nets that flow/route_repair.tcl listed, whose pins or access points
# changed, lose whatever wires they still have.
set destroyed 0
set listed 0
if {$::env(REROUTE_NETS) ne ""} {
  set handle [open $::env(REROUTE_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $::env(REROUTE_NETS) is not in the database"
    }
    incr listed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  close $handle
}
puts "Nets listed by the repair: $listed; nets whose wires go now: $destroyed"

set pins {}
if {[info exists ::env(REROUTE_PINS)] && [file exists $::env(REROUTE_PINS)]} {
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
  set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {![llength [$net getGuides]]} {
    error "net [$net getName] of $pin has no routing guides"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Pins named by DRT-1231 so far: [llength $pins]; nets whose wires go now: $destroyed"
puts "Nets without wires before the route: $unrouted"

set_routing_layers -signal M2-M7 -clock M4-M7

# SNAPSHOTS
# As in flow/detail_route.tcl: the router writes its database after every
# pass, and only the newest two are kept.
set snapshot_dir [file normalize $build_dir/drt_snapshots_$stage]
file delete -force $snapshot_dir
file mkdir $snapshot_dir
set cleaner [exec sh -c "while sleep 60; do ls -t $snapshot_dir/drt_iter*.odb 2>/dev/null | tail -n +3 | xargs -r rm -f; done" &]
set_debug_level DRT snapshot 1
set work_dir [pwd]
cd $snapshot_dir
# The access points stored in the database are the ones the wires were
# routed to (the first session's, or those flow/route_repair.tcl stored).
set status [catch {
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt \
    -no_pin_access -verbose 1
} message]
cd $work_dir
exec kill $cleaner
if {$status} {
  error $message
}
set_debug_level DRT snapshot 0

check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
set markers [detailed_route_num_drvs]
puts "Router violations after the continued detailed route: $markers"
write_db $::env(CONTINUE_OUT)
