source flow/corners.tcl
read_db $build_dir/4_2_cts.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ROUTING LAYERS
# Signals on M2 to M7. M2 and M3 carry the pin access under the rows and
# fill first (53% and 43% of their derated tracks at the first route, with
# no overflow), so they keep the most headroom.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# CLOCK NETS
# The tree's trunk nets (those that drive clock buffers and gates, not
# registers) longer than 10 um get twice the spacing on M4 to M7, so that
# their tracks are claimed ahead of the signals and coupling stays low.
# Their width stays the default: M4 to M7 allow only the widths of the
# technology's width table, of which twice the minimum is none, and hold
# every shape to a rectangle, so double-width trunks left about a thousand
# rectangles-only markers that the router could not clear. Leaf nets and
# the short nets between the leaf balancing's delay buffers keep the
# default rule: with all 3,894 clock nets under it, detailed routing's
# first pass took 49.5 minutes and left 56,461 violations, against 12
# minutes and about 20,000 without the rule.
create_ndr -name clock_double -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
set clock_double [[ord::get_db_block] findNonDefaultRule clock_double]
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set leaf 1
      break
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2 || [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] < 10.0} {
    set leaf 1
  }
  $net setNonDefaultRule [expr {$leaf ? "NULL" : $clock_double}]
  if {!$leaf} {
    incr trunk_nets
  }
}
puts "Clock trunk nets at twice the spacing: $trunk_nets"

# GLOBAL ROUTE
# global_route stops with an error on any overflow that it cannot clear.
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON ROUTED WIRES
# The case on scan_en is lifted, as for the tree's repair, so that the scan
# enable's nets are repaired too. The slew margin allows for the extracted
# wires.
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
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair_design.rpt

# Setup keeps 30 ps for detailed routing. The hold margin of 10 ps covers
# the 4.6 ps that scan paths lost between global-route estimates and
# sign-off at the last build.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -repair_tns 100

# SRAM INPUT HOLD MARGIN
# An SRAM's clock wire is routed later and longer than its estimate, so its
# input paths lose more hold than the registers' between here and sign-off:
# build r6 held +6.2 ps at FF here and missed by 2.8 ps after routing on 13
# paths into result macro 1's wd_in. For this repair only, the SRAMs' clock
# pins carry 20 ps of hold uncertainty (the constraints' 10 and 10 more),
# on top of the 10 ps margin. The SDCs and sign-off keep 10.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "lib_pin_name =~ *clk"]
if {[llength $sram_clock_pins] != 18} {
  error "expected the 18 clock pins of the 10 SRAMs, found [llength $sram_clock_pins]"
}
set_clock_uncertainty -hold 20 $sram_clock_pins
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $dont_use_cells

# Hold buffers (HB1xp67 to HB4xp67) are weak and can stand at the head of
# a long wire: build r6 left 9 pins over 320 ps at SS, the worst an output
# buffer's input. Slew is repaired once more after them.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair_timing.rpt

# ANTENNAS
# The technology LEF has no antenna rules and the library no diode cell, so
# there is nothing to repair here. check_antennas runs once, on the routed
# wires, after detailed route: on global-route guides it took over ten
# minutes at this size.
check_placement -verbose

estimate_parasitics -global_routing
set clock_report $build_dir/reports/5_1_global_route.clock.rpt
source flow/report_clocks.tcl
set report_stage 5_1_global_route
source flow/report_corners.tcl

write_db $build_dir/5_1_global_route.odb
