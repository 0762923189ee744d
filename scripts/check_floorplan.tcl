set failures 0
proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[microns [$box xMin]] < $x1 && [microns [$box xMax]] > $x0 && [microns [$box yMin]] < $y1 && [microns [$box yMax]] > $y0}]
}

set odb $::env(FLOW_BUILD)/3_place.odb
if {![file exists $odb]} {
  puts "FAIL database: $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# TARGETS
set target_utilization 0.52
set notch_width_share 0.35
set notch_height_share 0.40
set top_signal_layer M7
set tolerance 0.30                              ;# um, for edges that are meant to meet
set orientations {u_data_mem0 R0 u_data_mem1 MY u_pass_mem0 MY u_pass_mem1 R0 u_est_mem0 R0 u_est_mem1 MY}

# OUTLINE AND NOTCH
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set notch_x [expr {$width * (1.0 - $notch_width_share)}]
set notch_y [expr {$height * (1.0 - $notch_height_share)}]
set blockage_ok 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box xMin]] - $notch_x) < 0.5 && abs([microns [$box yMin]] - $notch_y) < 0.5 &&
      [microns [$box xMax]] >= $width && [microns [$box yMax]] >= $height && ![$blockage isSoft]} {
    set notch_x [microns [$box xMin]]
    set notch_y [microns [$box yMin]]
    set blockage_ok 1
  }
}
verdict notch_blockage $blockage_ok "hard placement blockage over x >= $notch_x, y >= $notch_y ([expr {$notch_width_share * 100}] % by [expr {$notch_height_share * 100}] % of the die)"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[microns [$box xMin]] <= $notch_x && [microns [$box yMin]] <= $notch_y && [microns [$box xMax]] >= $width && [microns [$box yMax]] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {expr {$layer in $blocked ? [continue] : $layer}}]
verdict notch_routing_blockage [expr {![llength $missing]}] "routing blockages over the notch on M1 to M9 (missing: [join $missing])"

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $width $height]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $width $height]} {
    lappend intruders [$row getName]
  }
}
verdict notch_cells [expr {![llength $intruders]}] "[llength $intruders] cells or rows in the notch [lrange $intruders 0 4]"

# Signal wires are kept out by the routing blockages above. Supply wires are checked here.
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr wires [overlaps $sbox $notch_x $notch_y $width $height]
    }
  }
}
verdict notch_wires [expr {$wires == 0}] "$wires supply wire or via shapes in the notch"

# PINS
set groups {
  west  {desc_* re_*}
  east  {sym_*}
  south {apb_* irq scan_* core_clk core_rst_n apb_clk apb_rst_n}
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      set at [expr {$x0 <= 0 ? "west" : $x1 >= $width ? "east" : $y0 <= 0 ? "south" : $y1 >= $height ? "north" : "inside"}]
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$at ne $side || ($side eq "east" && $y1 > $notch_y) || $layer > 7} {
        lappend wrong "$name ($at, [[$box getTechLayer] getName])"
      }
    }
  }
}
verdict pin_sides [expr {$pins > 0 && ![llength $wrong]}] "$pins signal pins; [llength $wrong] off their edge or above $top_signal_layer [lrange $wrong 0 4]"

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
verdict sram_count [expr {[llength $srams] == 6}] "[llength $srams] SRAM macros"

# Free edges of the core L: each SRAM side meets the core edge, another SRAM or the notch within
# the tolerance, or leaves at least 14 um of rows.
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set margin [expr {$core_x0}]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set expected ""
  dict for {pattern orient} $orientations {
    if {[string match "*$pattern*" $name]} {
      set expected $orient
    }
  }
  verdict orientation/$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], architecture $expected"

  set inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001 &&
                    !($x1 > $notch_x - $margin + 0.001 && $y1 > $notch_y - $margin + 0.001)}]
  set on_track [expr {[$box yMin] % [ord::microns_to_dbu 0.048] == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  set clash {}
  foreach other $srams {
    if {$other ne $inst && [overlaps [$other getBBox] [expr {$x0 + 0.001}] [expr {$y0 + 0.001}] [expr {$x1 - 0.001}] [expr {$y1 - 0.001}]]} {
      lappend clash [$other getName]
    }
  }
  verdict position/$name [expr {$inside && $on_track && ![llength $clash]}] \
    "at ($x0, $y0) to ($x1, $y1), [$inst getPlacementStatus], inside the core L: $inside, pins on the M4 tracks: $on_track, overlaps: [join $clash]"

  # Gap from each side to the nearest core edge, notch edge or other SRAM facing it.
  set notch_left [expr {$notch_x - $margin}]
  set notch_bottom [expr {$notch_y - $margin}]
  set west [expr {$x0 - $core_x0}]
  set east [expr {(($y1 > $notch_bottom + 0.001) ? $notch_left : $core_x1) - $x1}]
  set south [expr {$y0 - $core_y0}]
  set north [expr {(($x1 > $notch_left + 0.001) ? $notch_bottom : $core_y1) - $y1}]
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set ox0 [microns [$other_box xMin]]
    set oy0 [microns [$other_box yMin]]
    set ox1 [microns [$other_box xMax]]
    set oy1 [microns [$other_box yMax]]
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox1 <= $x0 + 0.001} { set west [expr {min($west, $x0 - $ox1)}] }
      if {$ox0 >= $x1 - 0.001} { set east [expr {min($east, $ox0 - $x1)}] }
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy1 <= $y0 + 0.001} { set south [expr {min($south, $y0 - $oy1)}] }
      if {$oy0 >= $y1 - 0.001} { set north [expr {min($north, $oy0 - $y1)}] }
    }
  }
  set short {}
  foreach side {west east south north} {
    set gap [set $side]
    if {$gap > $tolerance && $gap < 14.0} {
      lappend short "$side [format %.2f $gap] um"
    }
  }
  verdict rows/$name [expr {![llength $short]}] \
    "gaps west [format %.2f $west], east [format %.2f $east], south [format %.2f $south], north [format %.2f $north] um (flush or at least 14 um)"
}

# UTILIZATION
set report [read [open $::env(FLOW_BUILD)/1_synth.rpt]]
regexp "Chip area for module '\\\\$::env(DESIGN)': (\[0-9.\]+)" $report -> cell_area
set macro_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($width - $notch_x) * ($height - $notch_y)}]
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]
verdict utilization_setting [expr {abs($::env(UTILIZATION) - $target_utilization) < 0.001}] \
  "flow setting $::env(UTILIZATION), specification $target_utilization"
verdict utilization [expr {abs($utilization - $target_utilization) < 0.01}] \
  "synthesized cells [format %.0f $cell_area] um2 and SRAMs [format %.0f $macro_area] um2 over the core L of [format %.0f $l_area] um2: [format %.1f [expr {100 * $utilization}]] %; placed with taps, scan, buffers and spares: [format %.1f [expr {100 * ($placed_area + $macro_area) / $l_area}]] %, without the [format %.0f $spare_area] um2 of spares: [format %.1f [expr {100 * ($placed_area - $spare_area + $macro_area) / $l_area}]] %"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set flow_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict routing_setting [expr {$flow_level <= $top_level}] "signal routing up to $::env(MAX_ROUTING_LAYER), specification $top_signal_layer"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supply_pins "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict supply_pins [expr {[dict exists $supply_pins "VDD M9"] && [dict exists $supply_pins "VSS M9"] && [dict exists $supply_pins "VDD M8"] && [dict exists $supply_pins "VSS M8"]}] \
  "supply pins [join [lmap {key count} $supply_pins {string cat "$key: $count"}] {, }]"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
