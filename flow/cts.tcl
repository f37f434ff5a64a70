source flow/corners.tcl
read_db $build_dir/4_1_scan_stitch.odb
source flow/read_constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# CLOCK WIRES
# The tree is routed on M5 and above, at a third of the platform's estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_root [$block findNet core_clk]
if {$clock_root eq "NULL"} {
  error "no core_clk net at the clock mux output"
}

# SRAM CLOCK PINS
# Left to the tree builder, the SRAMs get a macro tree of their own that is
# clocked well before the flops. They are taken off now and hung on the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# CLOCK MUX
# clk and tclk meet at the mux at the west edge, and its output is the root
# of the one tree. Its last gate drives the root buffer.
foreach iterm [$clock_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux [$iterm getInst]
  }
}
set mux_master [[$mux getMaster] getName]
regsub {x1_} $mux_master {x2_} stronger
if {$stronger ne $mux_master && [[ord::get_db] findMaster $stronger] ne "NULL"} {
  replace_cell [get_cells [$mux getName]] $stronger
}
puts "Clock root: [$mux getName] ([[$mux getMaster] getName])"

# TREE
# Leaf clusters are held to 35 um across. With the builder's default of
# 50 um, build r6 left one lane 3 leaf whose BUFx12f drove 11 flops spread
# over 27 by 49 um on 84 um of wire, at 62.3 ps of clock slew at TT against
# sign-off's 60.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 35 -repair_clock_nets

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean arrival, which exists only now.
# The SRAMs are still off the tree, so the SDC is read without the check on
# unclocked pins, which runs once they are back.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/tulear_sfu_func.sdc

detailed_placement
estimate_parasitics -placement

# LEAF BALANCING
# The tree builder balances the branches behind clock gates only coarsely:
# at SS the register groups of different gates arrive up to 85 ps apart,
# and the write port's stages, strung along the notch edges, spread over
# 65 ps behind one gate. Each leaf driver (buffer or clock gate) whose
# registers arrive early gets delay buffers on its clock input, until its
# registers are within a few ps of a target fixed at the start: the 80th
# percentile of all register arrivals, which the mean then settles near.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_step 15.0                     ;# ps a buffer at SS, first guess
set balance_margin 5.0                  ;# ps
set delay_buffers 0
for {set round 0} {$round < 5} {incr round} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean [expr {[dict get $clock_means slow] * 1e12}]
  if {$round == 0} {
    set arrivals [lsort -real [lmap corners [dict values $clock_pins] {dict get $corners slow}]]
    set target [expr {[lindex $arrivals [expr {int(0.8 * [llength $arrivals])}]] * 1e12}]
  }
  set leaves {}
  dict for {pin corners} $clock_pins {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [$iterm getInst] [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  set added 0
  dict for {driver times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {int(($target - $leaf_mean) / $delay_step)}]
    if {$target - $leaf_mean < $balance_margin} continue
    set count [expr {max(1, $count)}]

    # A leaf whose driver feeds registers only is delayed at the driver's
    # clock input. A driver that also feeds further clock buffers keeps
    # them, and its registers move behind one delay buffer of their own.
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_net [$iterm getNet]
      }
    }
    set registers {}
    set pure 1
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      } else {
        set pure 0
      }
    }
    if {$pure} {
      set master [[$driver getMaster] getName]
      set inputs [list [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]]
    } else {
      set inputs $registers
      set count 1
    }
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block [expr {$pure ? $delay_master : $split_master}] clock_delay_$delay_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_delay_net_$delay_buffers]
      $net setSigType CLOCK
      set upstream [[lindex $inputs 0] getNet]
      foreach sink $inputs {
        $sink disconnect
        $sink connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $upstream
      set inputs [list [$buffer findITerm A]]
      incr delay_buffers
      incr added
    }
  }
  puts [format "Leaf balancing round %d: mean %.1f ps, target %.1f ps, %d leaves, %d delay buffers added" \
    $round $mean $target [dict size $leaves] $added]
  if {!$added} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pins, a sibling
# of the nearest leaf buffer that clocks ungated flops, so that the SRAM is
# clocked with the registers around it. Its 25 fF clock pins hung straight
# on a leaf net slowed that leaf and clocked the SRAM 170 ps late at FF.
proc ungated_leaf {net} {
  while {[$net getName] ne "core_clk"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated_leaf $net]} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  error "no ungated leaf nets on the clock tree"
}

set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_pins {}
set sram_buffers 0
foreach {iterm old_net} $macro_clocks {
  dict lappend sram_pins [$iterm getInst] $iterm
}
dict for {macro pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach driver $leaves {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set name sram_clock_[incr sram_buffers]
  set buffer [odb::dbInst_create $block $sram_clock_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "%s clocked by %s, a sibling of %s %.1f um away" [$macro getName] $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Hung on a leaf's input net, an SRAM is clocked with the registers around
# it, which at FF cost five or more hold buffers on every SRAM input
# against the SRAMs' 55 ps derated hold. Each SRAM clock therefore taps the
# ungated tree higher up, one buffer at a time, until its SRAM buffer leads
# the register mean by sram_lead at FF, and the read side gains what the
# write side gives up. The lead is bounded at SS as well, where it costs
# the paths into the SRAM's inputs: set before the leaf balancing, whose
# delay buffers then moved the registers but not the SRAMs, it reached 184
# ps at SS and cost the result SRAMs' ce_in paths 31 ps after routing. It
# is therefore set here, on the balanced tree. A tap buffer beside the
# driver of the tapped net drives the long wire to the SRAM buffer.
# Without it the wire loaded the tapped net and slowed the registers under
# it by up to 40 ps; with the SRAM buffer itself at the tap, the wire's RC
# clocked the SRAM 170 ps late.
set sram_lead 40.0                      ;# ps before the register mean at FF
set sram_lead_slow 70.0                 ;# ps at most before the mean at SS
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
proc sram_clock_arrivals {index} {
  set pin [get_pins sram_clock_$index/Y]
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  return [list [expr {[dict get $corners fast] * 1e12}] [expr {[dict get $corners slow] * 1e12}]]
}
for {set round 0} {$round < 40} {incr round} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set target [expr {[dict get $clock_means fast] * 1e12 - $sram_lead}]
  set bound [expr {[dict get $clock_means slow] * 1e12 - $sram_lead_slow}]
  set moved 0
  set arrivals {}
  for {set index 1} {$index <= $sram_buffers} {incr index} {
    lassign [sram_clock_arrivals $index] arrival arrival_slow
    lappend arrivals [format %.0f/%.0f $arrival $arrival_slow]
    if {$arrival <= $target || $arrival_slow <= $bound} continue

    set tap [$block findInst sram_clock_tap_$index]
    set input [[$block findInst [expr {$tap eq "NULL" ? "sram_clock_$index" : "sram_clock_tap_$index"}]] findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {$tap eq "NULL"} {
      set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
      $tap setPlacementStatus PLACED
      set net [odb::dbNet_create $block sram_clock_tap_${index}_net]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$tap findITerm Y] connect $net
      set input [$tap findITerm A]
    } else {
      $input disconnect
    }
    $input connect $parent
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        $tap setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    incr moved
  }
  puts [format "SRAM clock lead round %d: target %.1f ps at FF, bound %.1f ps at SS, SRAM clocks at %s ps (FF/SS), %d moved up" \
    $round $target $bound [join $arrivals " "] $moved]
  if {!$moved} break
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
for {set index 1} {$index <= $sram_buffers} {incr index} {
  lassign [sram_clock_arrivals $index] arrival arrival_slow
  puts [format "SRAM clock %d leads the register mean by %.1f ps at FF and %.1f ps at SS" $index \
    [expr {[dict get $clock_means fast] * 1e12 - $arrival}] [expr {[dict get $clock_means slow] * 1e12 - $arrival_slow}]]
}

# CONSTRAINTS AGAIN
# Balancing and the SRAM clocks moved the registers' mean arrival, from
# which the port delays count: read them again on the finished tree.
source flow/read_constraints.tcl
estimate_parasitics -placement

source flow/scan_order.tcl
estimate_parasitics -placement

set clock_report $build_dir/reports/4_2_cts.clock.rpt
source flow/report_clocks.tcl
set report_stage 4_2_cts_before_repair
source flow/report_corners.tcl

# SCAN PATHS
# The functional SDC holds scan_en at 0, which leaves every path into an SI
# pin untimed. The case is lifted for repair, so that those paths get their
# hold buffers under clk. Paths from scan_en itself are false under clk,
# since func holds it at 0; the shift constraints time it against tclk.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# SETUP, THEN HOLD
# Setup is repaired at the slow corner and hold at both. Setup keeps 40 ps
# for what routing takes, and the hold margin covers the gap between
# placement estimates and extracted wires.
repair_timing -setup -setup_margin 40 -repair_tns 50

# The platform's hold buffers (HB1xp67 to HB4xp67) are barred with every
# *xp* cell. Hold repair gets them, since one delay cell takes the place of
# three or four plain buffers.
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_dont_use $dont_use_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set clock_report $build_dir/reports/4_2_cts.clock.rpt
source flow/report_clocks.tcl
set report_stage 4_2_cts
source flow/report_corners.tcl

write_db $build_dir/4_2_cts.odb
