set build_dir [file normalize $::env(BUILD_DIR)]
read_db $build_dir/5_1_global_route.odb

# DETAILED ROUTE
# One session from global routing through the first two passes. A second detailed_route on the
# first pass's wires, with pin access or without, stopped with DRT-1231 (a
# pin with no access point inside its routing window) on nets that the
# first pass had routed. The thread count is openroad's -threads, pinned by
# the Makefile.
set_routing_layers -signal M2-M7 -clock M4-M7

# PASSES
# Two passes, the rip-up-all passes 0 and 1, and the stage's database is the
# router's snapshot after pass 1. The route is not finished here: the drive
# repair (flow/route_repair.tcl, make route_repair) edits these wires and its
# continued route (flow/detail_route_continue.tcl) routes the edited nets in
# one incremental pass and then works on every marker until the router
# converges with no violation, as builds r8 and r9 did (runs/closure_r8.rst)
# with the router's own pass sequence. Passes 2 and later from global
# routing would be done again by that continued route: build r10 spent 73
# minutes on passes 0 and 1 and r8's continued route 2 h 20 min converging
# from them (runs/clean_rebuild_r10.rst). Routing starts only from a global
# route with no overflow and no hot spot in the congestion map.
# The router stops after the pass numbered above -droute_end_iter, so the
# limit is the last pass's number: with 2, build r11 ran a third pass (about
# half an hour) whose wires the stage then threw away.
set route_passes 2

# SNAPSHOTS
# The router writes its database after every pass (drt_iterN.odb in the
# working folder), so that a run stopped for time leaves its last pass for
# inspection. Only the newest two are kept.
set snapshot_dir [file normalize $build_dir/drt_snapshots]
file delete -force $snapshot_dir
file mkdir $snapshot_dir
set cleaner [exec sh -c "while sleep 60; do ls -t $snapshot_dir/drt_iter*.odb 2>/dev/null | tail -n +3 | xargs -r rm -f; done" &]
set_debug_level DRT snapshot 1
set work_dir [pwd]
cd $snapshot_dir
set status [catch {
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1 \
    -droute_end_iter [expr {$route_passes - 1}]
} message]
cd $work_dir
exec kill $cleaner
if {$status} {
  error $message
}
set_debug_level DRT snapshot 0

check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

# ROUTING CHECKS
# Markers left by the router are reported, and the routing check of sign-off
# fails on them.
set markers [detailed_route_num_drvs]
puts "Router violations after detailed route: $markers"

# The snapshot after the last pass, byte for byte, which is the database
# that build r7 kept and builds r8 and r9 repaired (runs/closure_r7.rst),
# rather than one written after the router's post-processing.
set last_pass [expr {$route_passes - 1}]
set snapshot $snapshot_dir/drt_iter$last_pass.odb
if {![file exists $snapshot]} {
  error "no router snapshot after pass $last_pass in $snapshot_dir"
}
file copy -force $snapshot $build_dir/5_2_detail_route.odb
