# Adds a 2 um M8 segment to the routed wire of the rst_n input's net.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]

set net [[$block findBTerm rst_n] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "[$net getName] has no routed wire"
}
set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [$pin getBBox]
set x [expr {[$box xMin] + [$block micronsToDbu 2.0]}]
set y [$box yMin]

set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m8 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [$block micronsToDbu 2.0]}] $y
$encoder end
puts "M8 segment added to [$net getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
write_db $::env(BAD_ODB)
