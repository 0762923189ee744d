source flow/kit.tcl
set out $::env(FLOW_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $out/3_place.odb
set problems {}

# CONSTRAINTS
# Every name in the SDC must match an object, and check_setup must find no unconstrained endpoint,
# unclocked register, loop or clock conflict. The resets have no input delay on purpose (they are
# bounded by set_max_delay), so that category is left out.
tee -quiet -variable messages "read_sdc $::env(FUNC_SDC)"
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matches no} $line]} {
    lappend problems "SDC: $line"
  }
}
# The spare flops have their clock pins tied low until an ECO uses them, so their pins are the only
# unclocked ones that may be listed. A warning whose every pin is a spare's is dropped.
tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set warnings {}
foreach line [split [string trim $messages] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && [llength $warnings]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
  } elseif {$line ne ""} {
    lappend warnings [list $line {}]
  }
}
set spare_pins 0
foreach warning $warnings {
  lassign $warning header pins
  set others [lsearch -all -inline -not -glob $pins spare_*]
  incr spare_pins [expr {[llength $pins] - [llength $others]}]
  if {[llength $pins] && ![llength $others] && [string match "*unclocked register/latch pins*" $header]} continue
  lappend problems "check_setup: $header"
  foreach pin $others {
    lappend problems "check_setup:   $pin"
  }
}
puts "flow check: $spare_pins spare flop clock pins left unclocked on purpose"

# SUPPLIES
# The grid is checked for one piece and every cell for its supply nets. Sign-off's grid check
# traces each pin to the grid, which takes minutes at this size.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "power grid: $message"
  }
}
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  lappend problems "[llength $loose] unconnected supply pins: [lrange $loose 0 9]"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

foreach problem $problems {
  puts "FAIL $problem"
}
puts [expr {[llength $problems] ? "FLOW CHECK FAIL" : "FLOW CHECK PASS"}]
exit [expr {[llength $problems] ? 1 : 0}]
