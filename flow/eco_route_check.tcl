# CHECK OF AN ECO ROUTE ROUND
# Judges a round of the held-net route on the spliced database, in which every net is a regular
# net with its wires again. Two sources of markers are read and merged:
# - the router's markers after its last iteration of the round (5_eco_route_drc_ROUND.rpt);
# - the router's checker run afresh (drt::check_drc) over the regions that flow/eco_splice.py wrote
#   for the round (the new wires and the ECO's cells, with 1 um around them).
# The second is needed because the router's markers are not the whole truth: in run 019 they ended
# at none, and sign-off's routing check still found 71 corner-spacing markers, each between a
# rerouted net and a held one (most at a patch that the router's last iteration had added, which no
# later iteration checked).
#
# The checker works in tiles of the gcell grid, and what it reports depends on that grid. On run
# 019's final database, in three regions where sign-off's routing check reported 2, 1 and 6 markers:
# with the global route's grid (0.57 um) it reported 10, 2 and 52 (most of them end-of-line
# keep-outs on nets that no round had touched, which is why the first region check was dropped);
# with 2 um or 4 um gcells 2, 1 and 6; with 3 um gcells 2, 1 and 17, among them two corner-spacing
# markers that sign-off's DRC also found (M2.S.6 at 103.88, 101.92 and at 103.63, 113.99 um) and
# that the other grids missed. The check therefore runs with 2 um and with 3 um gcells and takes
# the union; a marker that two runs report is counted once.
#
# A marker whose sources include a net that the ECO routed in any round so far, or a cell that it
# added, resized or moved, is the ECO's. With none, the rounds are done (status clean). Otherwise
# the regular nets of those markers, the neighbours that the round held as fixed shapes included,
# are listed for the next round (status again), which routes them together against the rest.
# Markers elsewhere are counted and printed, not acted on.
source flow/kit.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
set round $::env(ECO_ROUND)
read_db $out/5_eco_route_spliced.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      dict set names [string trim $line] 1
    }
  }
  close $file
  return $names
}
set nets {}
for {set k 1} {$k <= $round} {incr k} {
  set nets [dict merge $nets [read_names $out/5_eco_route_nets_$k.txt]]
}
set cells [read_names $out/5_eco_route_cells.txt]

# One marker is three lines: type, sources, box. Returns the markers of a report as a list of
# {type sources box} and stops on any other line.
proc read_markers {path} {
  if {![file exists $path]} {
    error "eco_route_check: no marker report $path"
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  set markers {}
  if {$text eq ""} {
    return $markers
  }
  foreach {type_line sources_line box_line} [split $text "\n"] {
    if {![regexp {^violation type: (.*)$} $type_line -> type]
        || ![regexp {^\s*srcs:(.*)$} $sources_line -> sources]
        || ![regexp {^\s*bbox = (.*)$} $box_line -> box]} {
      error "eco_route_check: unparsed marker in $path: $type_line | $sources_line | $box_line"
    }
    lappend markers [list $type [string trim $sources] [string trim $box]]
  }
  return $markers
}

set seen {}
set found {}
proc add_markers {markers origin} {
  global seen found
  set added 0
  foreach marker $markers {
    if {[dict exists $seen $marker]} continue
    dict set seen $marker 1
    lappend found [list {*}$marker $origin]
    incr added
  }
  return $added
}

set router [read_markers $out/5_eco_route_drc_$round.rpt]
add_markers $router router

set file [open $out/5_eco_route_boxes_$round.txt]
set regions [split [string trim [read $file]] "\n"]
close $file
if {[llength $regions] == 0 || [lindex $regions 0] eq ""} {
  error "eco_route_check: no region to check"
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
foreach step_um {2.0 3.0} {
  set step [expr {int($step_um * $dbu)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set count 0
  set added 0
  foreach region $regions {
    drt::check_drc -box $region -output_file $out/5_eco_route_check.part
    set markers [read_markers $out/5_eco_route_check.part]
    incr count [llength $markers]
    incr added [add_markers $markers "check $step_um um"]
  }
  file delete $out/5_eco_route_check.part
  puts "eco_route_check: round $round, checker with $step_um um gcells over [llength $regions] regions: $count markers, $added not seen before"
}

set report [open $out/5_eco_route_check_$round.rpt w]
set own 0
set others {}
set next {}
foreach marker $found {
  lassign $marker type sources box origin
  puts $report "violation type: $type\n\tsrcs: $sources\n\tbbox = $box\n\tfound by: $origin"
  set mine 0
  set regular {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^(\w+):(.*)$} $source -> kind name]} {
      error "eco_route_check: unparsed marker source '$source'"
    }
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route_check: marker source $source is not a net of the database"
      }
      if {[dict exists $nets $name]} {
        set mine 1
      }
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend regular $name
      }
    } elseif {$kind in {inst iterm}} {
      if {[dict exists $cells [lindex [split $name /] 0]]} {
        set mine 1
      }
    }
  }
  if {$mine} {
    incr own
    foreach name $regular {
      dict set next $name 1
    }
  } else {
    dict incr others $type
  }
}
close $report
set other_count 0
foreach {type count} $others {
  incr other_count $count
}
puts "eco_route_check: round $round, [llength $router] router markers, [llength $found] in all, $own on the ECO's nets or cells, $other_count elsewhere"
foreach {type count} $others {
  puts "eco_route_check:   elsewhere: $count $type"
}
set file [open $out/5_eco_route_status.txt w]
if {$own == 0} {
  puts $file clean
} else {
  puts $file again
  set list [open $out/5_eco_route_nets_[expr {$round + 1}].txt w]
  foreach name [lsort [dict keys $next]] {
    puts $list $name
  }
  close $list
  puts "eco_route_check: [dict size $next] nets go to the next round"
}
close $file
