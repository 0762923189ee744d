source flow/kit.tcl
source flow/stage_report.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# CORNERS AND PARASITICS
# The routed database with the SPEF that the route stage extracted from it. Nothing below moves a
# cell or a wire, so those parasitics stay true.
define_corners slow fast
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $out/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef
set block [ord::get_db_block]
stage_report 5_eco_before

# VT SWAPS
# The three flavours of a cell share its layout but for the implant, so a swap needs no new
# placement or routing. Setup misses at SS take a faster flavour on every cell of the failing
# path, and hold misses at FF or SS a slower one on cells with setup slack to spare. SLVT stays
# below 24 % of the cells, a point under the specification's limit. Sign-off must read 6 ps of
# hold, since a top reads hold inside a block 4 to 6 ps worse than the block alone. The detailed
# route does not repeat exactly between rebuilds (a rebuild of run 014's commit read 1.2 ps less
# setup and 0.7 ps less FF hold after these swaps), so both margins carry 2 to 3 ps more.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set slvt_limit 0.24
set setup_margin 5.0
set hold_margin 8.0
set hold_guard 5.0
set setup_guard 15.0

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

source flow/vt_swap.tcl

# Swapping a cell rebuilds its timing arcs, so each pass reads every path and slack first and
# swaps afterwards. A slack query frees the paths that find_timing_paths returned, so their cells
# are listed before any slack is read.
set setup_swaps 0
set hold_swaps 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
    lappend candidates {*}[path_cells $path_end]
  }
  set speed_up {}
  foreach cell $candidates {
    lassign $cell inst pin
    if {[dict exists $speed_up $inst]} continue
    if {[get_property $pin slack_min] >= $hold_guard} {
      dict set speed_up $inst 1
    }
  }
  set candidates {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                        -group_path_count 5000 -endpoint_path_count 1] {
      lappend candidates {*}[path_cells $path_end]
    }
  }
  set slow_down {}
  foreach cell $candidates {
    lassign $cell inst pin
    if {[dict exists $slow_down $inst] || [dict exists $speed_up $inst]} continue
    if {[get_property $pin slack_max] >= $setup_guard} {
      dict set slow_down $inst 1
    }
  }

  set changed 0
  foreach inst [dict keys $speed_up] {
    set to_slvt [string match *_ASAP7_75t_L [[$inst getMaster] getName]]
    if {$to_slvt && $slvt >= $slvt_limit * $cells} continue
    if {[swap_flavour $inst $faster]} {
      incr slvt $to_slvt
      incr changed
      incr setup_swaps
    }
  }
  foreach inst [dict keys $slow_down] {
    set from_slvt [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
    if {[swap_flavour $inst $slower]} {
      incr slvt -$from_slvt
      incr changed
      incr hold_swaps
    }
  }
  puts [format "eco: pass %d, %d setup and %d hold candidates, %d swapped, SLVT %.1f %%" $pass \
    [dict size $speed_up] [dict size $slow_down] $changed [expr {100.0 * $slvt / $cells}]]
  if {$changed == 0} break
}
puts "eco: $setup_swaps swaps for setup, $hold_swaps for hold"

# SLEW
# Extracted wires leave some nets over the 320 ps slew limit at SS. Their drivers take a faster
# flavour, which drives harder, as long as their own hold slack allows.
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  foreach pin [get_pins -quiet $name] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ne "CORE"} continue
      if {[get_property $driver slack_min] >= $hold_guard} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
}
set slew_swaps 0
foreach inst [dict keys $drivers] {
  set to_slvt [string match *_ASAP7_75t_L [[$inst getMaster] getName]]
  if {$to_slvt && $slvt >= $slvt_limit * $cells} continue
  if {[swap_flavour $inst $faster]} {
    incr slvt $to_slvt
    incr slew_swaps
  }
}
puts "eco: [dict size $drivers] drivers of nets over the slew limit, $slew_swaps swapped"

# CHECKPOINT
write_db $out/5_eco.odb
stage_report 5_eco
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout}
