# One mode and one corner a session: with both corners loaded, the fast
# model takes the slow clock-to-output and hides hold at the level above.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT PORT DRIVERS
# The mode's set_driving_cell would be counted into every arc of the model:
# the clock port's BUFx4 into each clock-to-output and check arc, which the
# level above then counts a second time with its own driver. In OpenSTA
# neither set_input_transition nor set_drive undoes a driving cell (tried on
# a two-cell netlist: the port kept the BUFx4's 12.8 ps slew), so the model
# is written from a copy of the SDC without that command.
set handle [open constraints/tulear_sfu_$mode.sdc]
set sdc [read $handle]
close $handle
set count [regsub -all -line {^set_driving_cell .*$} $sdc {# set_driving_cell left out of the timing model} sdc]
if {$count != 1} {
  error "expected one set_driving_cell line in the $mode SDC, found $count"
}
set model_sdc $build_dir/timing_model_${mode}_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $sdc
close $handle
tee -variable sdc_log [list read_sdc $model_sdc]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} $sdc_log]
if {[llength $unmatched]} {
  error "SDC names that match nothing:\n[join $unmatched \n]"
}
read_spef $build_dir/tulear_sfu.spef
write_timing_model -library_name tulear_sfu_${mode}_$corner $build_dir/tulear_sfu_${mode}_$corner.lib
