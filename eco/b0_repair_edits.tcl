# B0 TIMING REPAIR ON THE ROUTED WIRES
# Edits for flow/route_repair.tcl (ECO_EDITS) on B0's route
# (5_4_b0_route to 5_5_b0_repair). The session has the slow and fast
# corners loaded with the routed SPEF and the incremental global route open.
#
# Cause, read on B0 of build r9 (runs/b0_r9.rst): the ECO's nets are routed
# around A0's wires, which stay, at two to four times their half-perimeter
# (a six-pin net of the picker: 132 um for 38 um), and the freed A0 cells
# that take new gates stand up to 25 um apart. The ECO's own repair sees
# neither on placed wires: it read +32 ps of setup at SS there, the routed
# wires -287 ps. The repair therefore runs here, on the extracted wires.
#
# Only sizes change (threshold swaps included): no buffer, clone or removal,
# since a new cell counts toward the ECO's 400 added or moved cells. Hold
# is repaired last with the platform's hold buffers, which are counted.
repair_timing -setup -setup_margin 20 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
set_dont_use $dont_use_cells
