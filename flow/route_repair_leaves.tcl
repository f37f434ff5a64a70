# CLOCK LEAF REPAIR ON THE ROUTED WIRES
# Edits for flow/route_repair.tcl (ECO_EDITS): a clock leaf with a register
# clock pin over sign-off's 60 ps of clock slew gets its buffer, and the
# tree's dummy loads beside it, moved to the middle of its registers. The
# session has the slow and fast corners loaded with the routed SPEF, and the
# incremental global route open. They run first in the drive round, on the
# first route's wires, ahead of the drive repair, which then leaves the moved
# leaves alone; and alone in the leaf round, on the drive round's route, for
# a leaf that its reroute left over the limit.
#
# Cause, read on build r8 (runs/closure_r9.rst): the tree placed the buffer
# of lane 3's gate 6 leaf 54 um north of the middle of its 11 registers, with
# its dummy load (an INVx8) beside it. The drive repair sized that buffer up
# on the first route's wires; its reroute then ran the leaf on 90 um of wire,
# 78 um of it on M2 and M3, and the registers saw 91 ps at SS and 89.5 ps at
# TT. A bigger buffer cannot mend a resistive wire. With the buffer among its
# registers the leaf is as short as they are spread, and the distance goes
# to the net in front of the buffer, which has one load instead of twelve.
#
# Builds r8 and r9 ran these moves only in the second round, after the
# drive repair had sized the far buffer up on the first route's wires; the
# drive round now moves such a buffer instead, as the sizing cannot mend it.
#
# The leaf's registers then clock earlier. Paths into them gain hold and
# paths out of them lose it; the hold misses that leaves are repaired with
# the platform's hold buffers, as in the drive repair.

set clock_slew_limit 60
# A buffer nearer than this to the middle of its registers is not the cause.
set leaf_move_min_um 10

set block [ord::get_db_block]
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict set leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] \
      [get_full_name [get_nets -of_objects $pin]]
  }
}
puts "Clock leaves with a register clock pin over $clock_slew_limit ps: [dict size $leaves]"

set moved_leaves 0
dict for {net name} $leaves {
  set driver ""
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    } else {
      lappend others [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || ![llength $registers]} {
    puts "left: leaf $name has no standard cell driver or no register"
    continue
  }
  # The tree's dummy loads are inverters whose output drives nothing; they
  # go with the buffer. A leaf that also feeds other clock cells is left.
  set dummies {}
  set feeds 0
  foreach inst $others {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
      lappend dummies $inst
    } else {
      incr feeds
    }
  }
  if {$feeds} {
    puts "left: leaf $name feeds $feeds clock cells besides its registers"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $registers]}]
  set middle_y [expr {$sum_y / [llength $registers]}]
  lassign [[$driver getFirstOutput] getAvgXY] ok driver_x driver_y
  set distance [expr {(abs($driver_x - $middle_x) + abs($driver_y - $middle_y)) / 1000.0}]
  if {$distance < $leaf_move_min_um} {
    puts "left: leaf $name, whose buffer is [format %.1f $distance] um from the middle of its registers"
    continue
  }
  # The cell's origin goes half a cell left and down of the middle; the
  # placer then takes the nearest free sites, with every old cell locked.
  foreach inst [list $driver {*}$dummies] {
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$middle_x - $box / 2}] [expr {$middle_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  puts [format "move: leaf %s, buffer %s (%s) and %d dummy loads, %.1f um to the middle of %d registers at (%.2f, %.2f)" \
    $name [$driver getName] [[$driver getMaster] getName] [llength $dummies] $distance \
    [llength $registers] [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]
  incr moved_leaves
}
# A route with no leaf over the limit passes through this round with no
# edit, and the route stage then has nothing to route.
puts "Clock leaf repair: $moved_leaves leaf buffers moved"

# HOLD
# Only for the moves: hold misses that the wires left on their own are the
# threshold-swap stage's (flow/vt_swap.tcl), which moves no wire.
if {$moved_leaves} {
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin 3 -max_buffer_percent 1
  set_dont_use $dont_use_cells
}
