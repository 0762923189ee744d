source flow/kit.tcl
source flow/stage_report.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# CORNERS AND PARASITICS
# The Vt swaps moved no wire, so the route stage's SPEF still holds for every net.
define_corners slow fast
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $out/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef
set_dont_use $::env(DONT_USE)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set block [ord::get_db_block]
stage_report 5_eco_route_before

# WHAT THE VT SWAPS LEFT
# Sign-off must read 6 ps of hold at every corner. In run 014 this repair's estimate read +6.1 ps
# at FF and the extraction after the reroute +5.3 ps, and a rebuild of the same commit read FF hold
# 0.7 ps lower before the ECO. At a margin of 8 ps, run 016's repair left every endpoint at +8.06 ps
# or more in its own estimate, this stage's extraction after the reroute read +6.8 ps, and sign-off
# read +5.57 ps on one of the repaired paths (scan_in[1] through its new buffer): a gap of up to
# 2.5 ps. The repair aims at 6 ps, plus that gap, plus the 0.7 ps spread between rebuilds, rounded
# up: 10 ps.
set hold_margin 10.0
set slew_count [sta::max_slew_violation_count]
set setup_slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                          [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
puts [format "eco_route: %d pins over the slew limit, setup %.1f ps, hold %.1f ps (margin %.1f ps)" \
  $slew_count $setup_slack $hold_slack $hold_margin]

# SNAPSHOT
# Every net's pins and every cell's master before the repair, so that only the nets whose pins
# changed lose their wires and only new or resized cells move.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
# Sign-off extracts its own parasitics, so slew is repaired to 5 % under the limits.
repair_design -slew_margin 5
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_iterations 500
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal} message]} {
  puts "eco_route: hold repair stopped: $message"
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
}
if {[dict size $moved] == 0} {
  puts "eco_route: nothing to repair, the database is unchanged"
  write_db $out/5_eco_route.odb
  exit
}

# LEGALIZATION
# Cells that kept their master are locked, so that the placer moves only new and resized ones.
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $moved $name] && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# WIRES
# The incremental global route inside the repair already destroys the wires of every net that it
# marks dirty, buffered nets included, so most changed nets arrive here without wires. The loop
# below catches the rest.
set touched {}
foreach name [dict keys $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
set lost 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  } elseif {[dict exists $wired $name]} {
    incr lost
  }
}
puts "eco_route: [dict size $moved] new or resized cells, [dict size $touched] nets rerouted\
  ($lost lost their wires in the repair, $destroyed destroyed here)"
global_route -end_incremental -congestion_report_file $out/5_eco_route_congestion.rpt

# DETAILED ROUTE
# On a routed block the router can stop on a pin without an access point (DRT-1231) on a net that
# the repair did not touch. That net loses its wires too, and the router runs again. Run 021 stopped
# twice so, each time at another untouched scan-enable pin, and passed on the third and last attempt
# then allowed; the stage now allows six, since each stop costs one attempt (25 to 35 minutes here)
# and a fourth would otherwise fail a closing run.
for {set attempt 1} {1} {incr attempt} {
  # The markers after each iteration show where the incremental passes, which leave every routed
  # net alone, stand, and which nets the later passes have to open.
  set command [list detailed_route -output_drc $out/5_eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]
  if {![catch {tee -variable ::route_log $command} message]} break
  set pins {}
  foreach line [split $::route_log "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin [string map {\\ {}} $pin]
    }
  }
  set nets {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {$attempt >= 6 || ![string match *DRT-1231* $message] || [llength $nets] == 0} {
    error "eco_route: detailed route failed: $message"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_route: attempt $attempt stopped on [llength $nets] nets without access, rerouting them"
}

# CHECKPOINT
write_db $out/5_eco_route.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_eco_route.spef
read_spef -corner slow $out/5_eco_route.spef
read_spef -corner fast $out/5_eco_route.spef
stage_report 5_eco_route
set slew_count [sta::max_slew_violation_count]
puts "eco_route: $slew_count pins over the slew limit after the repair"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout}
# A slew miss on the extracted result stops the stage: the repair above worked to 5 % under the
# limits on its estimate, so a miss here means that the estimate or the repair failed.
if {$slew_count > 0} {
  report_check_types -max_slew -violators
  error "eco_route: $slew_count pins over the slew limit on the extracted result"
}
