# DETAILED ROUTE, CONTINUED
# Continues a detailed route that stopped for time, from the database the
# router wrote after its last finished pass (5_2_detail_route.odb, which the
# Makefile keeps as 5_2_detail_route_stopped.odb), or routes the nets that a
# repair after routing left without wires (flow/route_repair.tcl, whose list
# REROUTE_NETS names), and then works on every marker until the router
# converges. CONTINUE_ODB in, CONTINUE_OUT out, and the reports named after
# CONTINUE_OUT.
#
# The router reads the wires in the database as initial routing. Its own
# sequence then runs passes 0 to 2 in its incremental mode, which routes only
# the nets without wires and rips up no net with wires, and each of them
# opens every routing window of the block at the time of a full pass: 39, 39
# and 24 minutes in build r8's continued route, for 96 nets, and 29 and 35
# minutes in build r9's leaf round, for 23. Passes 1 and 2 find every net
# routed and leave the markers to pass 3 (runs/closure_r8.rst,
# runs/closure_r9.rst). The passes are therefore given one at a time
# (-single_step_dr): one incremental pass, which routes the nets without
# wires, and then the router's own marker-driven passes from its pass 3 on,
# with its own costs, which open only the windows that hold a marker. The
# router's stubborn-tile and guide-tile passes are not part of this
# sequence; a route that has not converged after the last listed pass fails.
#
# A new session can stop with DRT-1231 (a pin whose net's wire touches it
# inside a routing window that holds none of its access points), since wires
# read back from a database are merged into longer segments than the router
# left. The Makefile then names the pin in REROUTE_PINS, and the next
# session routes that pin's net again from its guides.
#
# A repair round that changed nothing (an empty REROUTE_NETS list, which
# names every net that the round left without wires) has nothing to route:
# its database is written as it was read. Nets that had no wires before the
# round either (13 in every routed database of this block, which the router
# leaves so) do not count. A stopped route (no REROUTE_NETS) is always
# routed on, for its markers, which the database does not keep.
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

if {$::env(REROUTE_NETS) ne "" && $listed == 0 && ![llength $pins]} {
  puts "Nothing to route: no net listed by the repair"
  puts "Router violations after the continued detailed route: 0 (not routed)"
  write_db $::env(CONTINUE_OUT)
  exit
}

set_routing_layers -signal M2-M7 -clock M4-M7

# PASSES
# The router's own costs (its strategy table): route shape cost 8 and
# marker cost 32. Each row is size, offset, maze iterations, DRC cost,
# marker cost, fixed shape cost, marker decay, rip-up mode (0 markers,
# 1 all, 2 near markers, 3 incremental) and whether to follow the guides.
# The first row is the router's pass 0 in incremental mode; the others are
# its passes 3 to 24, which are driven by the markers.
set shape 8
set marker 32
set passes [list \
  [list 7  0 3 $shape 0 $shape 0.95 3 1] \
  [list 7  0 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -1 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -2 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -3 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -4 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -5 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -6 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7  0 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 -5 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -6 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7  0 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -1 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -2 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -3 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -5 8 $shape $marker [expr {10 * $shape}] 0.95 2 0] \
  [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0]]

# The access points stored in the database are the ones the wires were
# routed to (the first session's, or those flow/route_repair.tcl stored).
set status [catch {
  detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt \
    -no_pin_access -verbose 1 -single_step_dr
  set pass 0
  foreach arguments $passes {
    set start [clock seconds]
    drt::step_dr {*}$arguments
    set markers [detailed_route_num_drvs]
    puts "Continued route pass $pass ([lindex $arguments 7] rip-up mode): $markers violations, [expr {[clock seconds] - $start}] s"
    incr pass
    if {$markers == 0} break
  }
  drt::step_end
} message]
if {$status} {
  error $message
}

check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
set markers [detailed_route_num_drvs]
puts "Router violations after the continued detailed route: $markers"
if {$markers != 0} {
  error "the continued route did not converge: $markers violations after [llength $passes] passes"
}
write_db $::env(CONTINUE_OUT)
