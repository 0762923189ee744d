source flow/kit.tcl
source flow/stage_report.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# CORNERS
# Setup closes at SS, hold at SS and FF. The SRAMs' typical view serves both.
define_corners slow fast
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $out/3_scan.odb
read_sdc $::env(FUNC_SDC)
source $kit_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 to M7, so it is estimated with M5 and not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Instance names in the database keep their escapes, as get_pins wants them.
proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The tree builder gives macros a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off the net here and hung on the register tree once it is built, next to
# a register that shared their clock net. The SRAMs are kept in a list in the database's order:
# the array below is keyed by object handles, which hold memory addresses, so its order changed
# from one process to the next (runs 024 and 025 hung two pairs of SRAM buffers on their nets in
# opposite orders, and the detailed routes then differed).
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set neighbours($inst) {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend neighbours($inst) [$iterm getInst]
    }
  }
  if {[llength $neighbours($inst)] == 0} {
    error "no register shares the clock net of [$inst getName]"
  }
  $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# The clocks enter at the south edge, below the spine for core_clk. The buffers that each port
# drives are moved up to its pin, so that the port's own weak driver sees a short net.
foreach clock {core_clk apb_clk} {
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach iterm [[$port getNet] getITerms] {
    [$iterm getInst] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 540}]
  }
}

# Each SRAM gets a clock buffer of its own at its clock pin, fed from the tree above the leaf that
# clocks its nearest register, at the deepest net that arrives at least 120 ps before that
# register's clock. The SRAM then sees its clock ahead of the registers, which covers much of its
# 50 ps hold at FF on every input, while the wide read and write slack takes the cost.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_advance 120
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  foreach register $neighbours($inst) {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $register
      set best_distance $distance
    }
  }
  set register_arrival [arrival [$nearest findITerm CLK]]
  set net [[$nearest findITerm CLK] getNet]
  set source [driver_of $net]
  while {1} {
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL" || [driver_of [$input getNet]] eq "NULL"} break
    set net [$input getNet]
    set source [driver_of $net]
    if {[arrival $source] <= $register_arrival - $sram_advance} break
  }
  set name [string map {. _ / _} [$inst getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$net getName]"
}

estimate_parasitics -placement
detailed_placement

# SLVT
# The synthesized netlist already holds about a quarter of its cells in SLVT, the limit, so the
# repairs below size and swap within LVT and RVT only.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# TIMING REPAIR
# The SDC is read again with the tree built, so that port budgets count from the propagated
# arrival. scan_en is held by case analysis, so repair_design leaves its net alone: the case is
# lifted for that step only, to buffer it for shift.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_iterations 3000
# A hold repair that runs out of buffers leaves its misses to the report below. The margin is
# small here because a 15 ps margin put buffers on 2,000 of the 10,400 scan paths; the routed
# design is repaired again with more.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 30} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
stage_report 4_cts
write_db $out/4_cts.odb
