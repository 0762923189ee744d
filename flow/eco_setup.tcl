source flow/kit.tcl
source flow/stage_report.tcl
source flow/vt_swap.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# SETUP SWAPS AFTER THE ROUTED ECO
# The routed ECO's two rounds repair hold and slew, and nothing after them repairs setup. Their
# router rewires nets that they did not mark: in run 024 the second round rewired a 37-load decode
# net and setup at sign-off fell from +8.5 to +4.2 ps, under the Vt swaps' 5 ps aim. A rebuild of
# run 014's commit read 1.2 ps less setup after the Vt swaps than the run itself. This stage reads
# the second round's database with its own extracted parasitics and gives each cell on a path under
# 8 ps of setup at SS a faster flavour, which shares the cell's layout but for the implant, so no
# cell or wire moves and that SPEF stays true.
#
# A faster cell also shortens hold paths through it. A cell is swapped only if every path through
# its output keeps 20 ps of hold, and after each pass the worst hold at SS and FF must not fall
# under the lower of its value before this stage and 9 ps (the 6 ps that the integration notes ask
# for, plus 3 ps); a pass that breaks that is undone and ends the stage. SLVT stays under 24 % of
# the cells, as in the Vt-swap ECO.
define_corners slow fast
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $out/5_eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner slow $out/5_eco_hold.spef
read_spef -corner fast $out/5_eco_hold.spef
set block [ord::get_db_block]
stage_report 5_eco_setup_before

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slvt_limit 0.24
set setup_margin 8.0
set hold_guard 20.0

proc worst_hold {} {
  expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
            [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}
}
proc worst_setup {} {
  expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}
}

proc output_hold {pin} {
  set slack 1e30
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    set value [get_property $output slack_min]
    if {$value eq "INF"} continue
    set slack [expr {min($slack, $value)}]
  }
  return $slack
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set hold_before [worst_hold]
set hold_floor [expr {min($hold_before, 9.0)}]
puts [format "eco_setup: setup %.1f ps at SS, hold %.1f ps (floor %.1f ps), SLVT %.1f %%" \
  [worst_setup] $hold_before $hold_floor [expr {100.0 * $slvt / $cells}]]

# Each pass reads every path and slack first and swaps afterwards, since a swap rebuilds the
# cell's timing arcs and a slack query frees the paths that find_timing_paths returned.
set swaps 0
set undone 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
    lappend candidates {*}[path_cells $path_end]
  }
  # The guard reads the hold slack at every output of the cell: a path's first cell is its
  # launching register, listed with its clock pin, and a faster register shortens every hold path
  # from its output.
  set speed_up {}
  foreach cell $candidates {
    lassign $cell inst pin
    if {[dict exists $speed_up $inst]} continue
    if {[output_hold $pin] >= $hold_guard} {
      dict set speed_up $inst 1
    }
  }
  set changed {}
  foreach inst [dict keys $speed_up] {
    set master [[$inst getMaster] getName]
    set to_slvt [string match *_ASAP7_75t_L $master]
    if {$to_slvt && $slvt >= $slvt_limit * $cells} continue
    if {[swap_flavour $inst $faster]} {
      incr slvt $to_slvt
      lappend changed $inst $master
    }
  }
  set count [expr {[llength $changed] / 2}]
  if {$count == 0} {
    puts "eco_setup: pass $pass, [dict size $speed_up] candidates, none swapped"
    break
  }
  set hold [worst_hold]
  if {$hold < $hold_floor} {
    foreach {inst master} $changed {
      if {[string match *_ASAP7_75t_L $master]} {
        incr slvt -1
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    incr undone $count
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
    puts [format "eco_setup: pass %d, %d swaps took hold to %.1f ps, under the floor, and were undone" \
      $pass $count $hold]
    break
  }
  incr swaps $count
  puts [format "eco_setup: pass %d, %d candidates, %d swapped, setup %.1f ps, hold %.1f ps, SLVT %.1f %%" \
    $pass [dict size $speed_up] $count [worst_setup] $hold [expr {100.0 * $slvt / $cells}]]
}
puts [format "eco_setup: %d swaps kept, %d undone, setup %.1f ps at SS, hold %.1f ps" \
  $swaps $undone [worst_setup] [worst_hold]]

# The last stage that changes cells stops on a slew miss, so that none reaches the finish.
set slew_count [sta::max_slew_violation_count]
if {$slew_count > 0} {
  report_check_types -max_slew -violators
  error "eco_setup: $slew_count pins over the slew limit"
}

# CHECKPOINT
write_db $out/5_eco_setup.odb
stage_report 5_eco_setup
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout}
