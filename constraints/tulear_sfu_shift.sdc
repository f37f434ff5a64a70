# CLOCKS
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 35 [get_clocks tclk]
set_clock_uncertainty -hold 10 [get_clocks tclk]

# MODE
# The clock mux passes tclk in shift mode.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its input delay is timed to every scan mux
# and clock gate SE pin. Both legs of each scan mux are then timed at tclk.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs carry 10% either way and
# their setup and hold checks grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]

# ALL PORTS
# The tester drives and samples every pin 3 ns from the tclk edge. clk is
# idle in this mode and goes no further than the clock mux.
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
