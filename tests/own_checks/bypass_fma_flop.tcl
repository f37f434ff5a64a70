# Bypasses the output register of wp_data[0]: its loads move from QN to the
# net on its D pin, as a lost pipeline stage would leave them. The scan path
# stays on QN, with any hold buffers on it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
set flop [driver [[$block findBTerm {wp_data[0]}] getNet]]
while {![[$flop getMaster] isSequential]} {
  set flop [driver [[$flop findITerm A] getNet]]
}

# A load that is an SI pin, or a buffer whose output leads to one.
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [scan_load $load]} {
      return 1
    }
  }
  return 0
}

set data [[$flop findITerm D] getNet]
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![scan_load $iterm]} {
    $iterm disconnect
    $iterm connect $data
    puts "[[$iterm getInst] getName] moved from QN of [$flop getName] to its D net [$data getName]"
  }
}
write_db $::env(BAD_ODB)
