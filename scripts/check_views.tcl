source flow/kit.tcl
set design $::env(DESIGN)
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "$::env(FLOW_BUILD)/views"}]
set corners {SS TT FF}
set modes {func shift}

set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# Warnings and errors of one read, and the error that stopped it
proc read_view {command} {
  set ::messages ""
  set stopped [catch {uplevel #0 [list tee -quiet -variable ::messages $command]} error]
  set problems [lsearch -all -inline -regexp [split $::messages "\n"] {\[(WARNING|ERROR) }]
  if {$stopped} {
    lappend problems [string trim $error]
  }
  return $problems
}

proc signal_names {names} {
  return [lsort [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]]
}

proc difference {names reference} {
  set extra [lmap name $names {expr {$name in $reference ? [continue] : $name}}]
  set missing [lmap name $reference {expr {$name in $names ? [continue] : $name}}]
  if {![llength $extra] && ![llength $missing]} {
    return "as in the abstract"
  }
  return "unlike the abstract, [llength $extra] extra [lrange $extra 0 4], [llength $missing] missing [lrange $missing 0 4]"
}

# FILES
set files [list $design.gds $design.lef $design.v $design.spef]
foreach corner $corners {
  lappend files ${design}_$corner.lib
}
foreach mode $modes {
  lappend files ${design}_$mode.sdc
}
foreach file $files {
  set path $views/$file
  set ok [expr {[file isfile $path] && [file readable $path] && [file size $path] > 0}]
  verdict file/$file $ok [expr {$ok ? "[file size $path] bytes" : "$path is missing, unreadable or empty"}]
  set present($file) $ok
}

# ABSTRACT
# The kit's LEFs first, so that the abstract is read as a chip integrator reads it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set lef_pins {}
if {$present($design.lef)} {
  set problems [read_view "read_lef $views/$design.lef"]
  set master [[ord::get_db] findMaster $design]
  if {$master ne "NULL"} {
    set lef_pins [signal_names [lmap term [$master getMTerms] {$term getName}]]
    set size "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
    verdict abstract [expr {![llength $problems] && [$master isBlock] && [llength $lef_pins]}] \
      "block $size with [llength $lef_pins] signal pins [join $problems]"
  } else {
    verdict abstract 0 "no macro $design in $views/$design.lef [join $problems]"
  }
}

# NOTCH
# The notch is taken from the floorplan's report, not from the abstract. No obstruction or pin
# shape of the abstract may reach into it on any layer, because the neighbour's SRAMs sit there.
set floorplan_report $::env(FLOW_BUILD)/2_floorplan.rpt
set report ""
if {[file readable $floorplan_report]} {
  set source [open $floorplan_report]
  set report [read $source]
  close $source
}
if {![regexp -line {^outline_um (\S+) (\S+)$} $report -> die_width die_height] ||
    ![regexp -line {^notch_um (\S+) (\S+)$} $report -> notch_x notch_y]} {
  verdict abstract_notch 0 "no outline_um or notch_um in $floorplan_report"
} elseif {!$present($design.lef) || $master eq "NULL"} {
  verdict abstract_notch 0 "not checked, because the abstract was not read"
} else {
  lassign [lmap um [list $notch_x $notch_y $die_width $die_height] {ord::microns_to_dbu $um}] nx0 ny0 nx1 ny1
  set shapes {}
  foreach box [$master getObstructions] {
    lappend shapes [list OBS $box]
  }
  foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list "PIN [$term getName]" $box]
      }
    }
  }
  set layers {}
  set counts {OBS 0 PIN 0}
  set intruders {}
  foreach shape $shapes {
    lassign $shape owner box
    set layer [expr {[$box getTechLayer] ne "NULL" ? [[$box getTechLayer] getName] : "via"}]
    lappend layers $layer
    dict incr counts [lindex $owner 0]
    if {[$box xMax] > $nx0 && [$box yMax] > $ny0 && [$box xMin] < $nx1 && [$box yMin] < $ny1} {
      set rect [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}]
      lappend intruders "$owner $layer $rect"
    }
  }
  verdict abstract_notch [expr {![llength $intruders]}] "[dict get $counts OBS] OBS and [dict get $counts PIN]\
    pin rectangles on [llength [lsort -unique $layers]] layers against the notch x >= $notch_x, y >= $notch_y um\
    of $floorplan_report, [llength $intruders] overlap it [lrange $intruders 0 4]"
}

# TIMING MODELS
source $kit_dir/liberty_suppressions.tcl
foreach corner $corners {
  set file ${design}_$corner.lib
  if {!$present($file)} {
    continue
  }
  set problems [read_view "read_liberty $views/$file"]
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells]} {
    set bits [lmap pin [get_lib_pins ${design}_$corner/$design/*] {expr {[$pin is_bus] ? [continue] : [get_name $pin]}}]
    set lib_pins [signal_names $bits]
    set ok [expr {![llength $problems] && $lib_pins eq $lef_pins}]
    verdict liberty/$corner $ok "cell $design with [llength $lib_pins] signal pins\
      [difference $lib_pins $lef_pins] [join $problems]"
  } else {
    verdict liberty/$corner 0 "no cell $design in library ${design}_$corner [join $problems]"
  }
}

# NETLIST
# Linked against the kit's cells and the SRAMs' views, with the block's own views loaded as well
foreach lib [concat [cell_libs TT] $macro_libs] {
  read_liberty $lib
}
set linked 0
if {$present($design.v)} {
  set problems [read_view "read_verilog $views/$design.v"]
  lappend problems {*}[read_view "link_design $design"]
  set block [ord::get_db_block]
  if {![llength $problems] && $block ne "NULL" && [$block getName] eq $design} {
    set ports [signal_names [lmap port [get_ports *] {get_name $port}]]
    set instances [llength [$block getInsts]]
    set linked 1
    verdict netlist [expr {$ports eq $lef_pins}] "$instances instances, [llength $ports] ports\
      [difference $ports $lef_pins] [join $problems]"
  } else {
    verdict netlist 0 "$design does not link [join $problems]"
  }
}

# PARASITICS
if {$present($design.spef)} {
  if {$linked} {
    set problems [read_view "read_spef $views/$design.spef"]
    verdict spef [expr {![llength $problems]}] "read onto the netlist [join [lrange $problems 0 9]]"
  } else {
    verdict spef 0 "not read, because the netlist did not link"
  }
}

# CONSTRAINTS
# A hand-off SDC holds plain constraint commands only, with no file named in it, because an
# integrator has nothing but the view folder. Every name in it must match an object of the
# netlist. OpenSTA reports a name that matches nothing as STA-0349 (instance), STA-0351 and
# STA-0138 (clock), STA-0353 (library), STA-0354 (Liberty cell), STA-0361 (net), STA-0363 (pin)
# and STA-0366 (port), and STA-0471 when a -from, -through or -to list is left empty. Any other
# warning fails as well. The shift SDC is read on top of the functional one, which it overrides
# clock by clock.
foreach mode $modes {
  set file ${design}_$mode.sdc
  if {!$present($file)} {
    continue
  }
  set source [open $views/$file]
  set text [string map {"\\\n" " "} [read $source]]
  close $source
  set foreign {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(current_design|create_clock|create_generated_clock|set_[a-z_]+|group_path)\s} $line] ||
        [regexp {(^|[\s\{\["])(/|\.\./|~)} $line]} {
      lappend foreign [string range $line 0 79]
    }
  }
  verdict sdc_text/$mode [expr {![llength $foreign]}] "[llength $foreign] lines other than a constraint\
    or naming a file [lrange $foreign 0 2]"
  if {$linked} {
    set problems [read_view "read_sdc $views/$file"]
    verdict sdc/$mode [expr {![llength $problems]}] "[llength $problems] warnings or errors [lrange $problems 0 4]"
  } else {
    verdict sdc/$mode 0 "not read, because the netlist did not link"
  }
}

puts [expr {$failures ? "VIEW CHECK FAIL ($failures)" : "VIEW CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
