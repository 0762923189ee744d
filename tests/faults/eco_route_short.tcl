# PLANTED FAULT FOR THE ECO ROUTE CHECK
# Sets up $FLOW_BUILD (a fault folder) as round 1 of the routed ECO on the stage's final database
# and net list, with a router marker report that holds one planted M2 short between the first
# routed net and a regular net that no round routed, and one small region for the checker (a 4 um
# square at 10 um, 10 um). The check must then ask for another round (status again) that routes both.
set src $::env(ECO_SOURCE)
set out $::env(FLOW_BUILD)
read_db $src/5_eco_route.odb
file copy -force $src/5_eco_route.odb $out/5_eco_route_spliced.odb
file copy -force $src/5_eco_route_cells.txt $out/5_eco_route_cells.txt
file copy -force $src/5_eco_route_nets.txt $out/5_eco_route_nets_1.txt
set block [ord::get_db_block]
set file [open $out/5_eco_route_nets_1.txt]
set listed [split [string trim [read $file]] "\n"]
close $file
if {[llength $listed] == 0 || [lindex $listed 0] eq ""} {
  error "eco_route_short: the stage routed no net"
}
set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getName] ni $listed} {
    set victim [$net getName]
    break
  }
}
set file [open $out/5_eco_route_drc_1.rpt w]
puts $file "violation type: Short"
puts $file "\tsrcs: net:[lindex $listed 0] net:$victim"
puts $file "\tbbox = (10.0000, 10.0000) - (10.0180, 10.0360) on Layer M2"
close $file
set dbu [$block getDbUnitsPerMicron]
set file [open $out/5_eco_route_boxes_1.txt w]
puts $file "[expr {8 * $dbu}] [expr {8 * $dbu}] [expr {12 * $dbu}] [expr {12 * $dbu}]"
close $file
puts "eco_route_short: short planted between [lindex $listed 0] and $victim"
