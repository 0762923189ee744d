# SPARE CELLS
# Clusters of spare gates and flops on a regular grid over the L's rows, for metal-only ECOs after
# tape-out. Each cluster sits in three abutting rows, with its inputs on one tie cell of its own and
# its outputs open. They are placed and fixed before global placement, so that the placer works
# around them, and every cell but the flops is dont_touch, so that no repair sizes, buffers or
# removes them. A dont_touch flop would stop the tree builder (ODB-0370), and flops have no timing
# here since their clock is tied. Names start with spare_, which the project's checks and the ECO
# scripts use to find them.
set spare_mix {
  INVx2 INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NAND2x1 NAND2x2 NOR2x1 NOR2x1 NAND3x1 NOR3x1
  AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 DFFHQNx1 DFFHQNx1
}
set spare_flavours {R L SL}
set spare_pitch_x 18.0
set spare_pitch_y 17.28
set spare_keepout 3.0

proc spare_overlaps {x0 x1 intervals} {
  foreach interval $intervals {
    lassign $interval lo hi
    if {$x0 < $hi && $x1 > $lo} {
      return $hi
    }
  }
  return ""
}

set block [ord::get_db_block]
set db [ord::get_db]
set site_dbu [ord::microns_to_dbu 0.054]
set row_dbu [ord::microns_to_dbu 0.27]

# ROWS AND OCCUPIED SPANS
# Taps and endcaps are the only placed cells besides the SRAMs at this point.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set margin [ord::microns_to_dbu $spare_keepout]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLUSTERS
# The mix goes into three rows of about 3.4 um each. A grid point whose cluster would leave its
# rows, or come within the keep-out of an SRAM or the notch, gets no cluster.
set row_cells [list [lrange $spare_mix 0 9] [lrange $spare_mix 10 15] [lrange $spare_mix 16 end]]
set cluster_width [ord::microns_to_dbu 3.8]
set core [$block getCoreArea]
set columns [expr {int(([$core xMax] - [$core xMin]) / [ord::microns_to_dbu $spare_pitch_x])}]
set lines [expr {int(([$core yMax] - [$core yMin]) / [ord::microns_to_dbu $spare_pitch_y])}]
set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * [ord::microns_to_dbu $spare_pitch_x]) / 2}]
set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * [ord::microns_to_dbu $spare_pitch_y]) / 2}]
set spare_cells 0
set spare_area 0.0
set untouchable {}
set clusters 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$offset_x + $column * [ord::microns_to_dbu $spare_pitch_x] - $cluster_width / 2}]
    set y [expr {$offset_y + $line * [ord::microns_to_dbu $spare_pitch_y]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
    set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 3 * $row_dbu}]]
    set clear 1
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {[lindex $box 0] < $kx1 && [lindex $box 2] > $kx0 && [lindex $box 1] < $ky1 && [lindex $box 3] > $ky0} {
        set clear 0
      }
    }
    if {!$clear} continue

    # Each row's cells go left to right from the cluster's edge, past any tap.
    set placements {}
    for {set index 0} {$index < 3 && $clear} {incr index} {
      set row_y [expr {$y + $index * $row_dbu}]
      set segment ""
      foreach candidate [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}] {
        lassign $candidate lo hi
        if {$lo <= $x && $hi >= $x + $cluster_width} {
          set segment $candidate
        }
      }
      if {$segment eq ""} {
        set clear 0
        break
      }
      lassign $segment row_lo row_hi orient
      set cursor [expr {$row_lo + (($x - $row_lo + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
      foreach cell [lindex $row_cells $index] {
        set width [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
        while {[set next [spare_overlaps $cursor [expr {$cursor + $width}] $taken]] ne ""} {
          set cursor [expr {$row_lo + (($next - $row_lo + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        }
        if {$cursor + $width > $row_hi} {
          set clear 0
          break
        }
        lappend placements [list $cell $cursor $row_y $orient]
        incr cursor $width
      }
      if {$clear} {
        set tie_row $row_y
        set tie_orient $orient
        set tie_x $cursor
      }
    }
    if {!$clear} continue
    set tie_width [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]
    if {[spare_overlaps $tie_x [expr {$tie_x + $tie_width}] [expr {[dict exists $occupied $tie_row] ? [dict get $occupied $tie_row] : {}}]] ne ""} continue

    # Cells, tie and nets
    set flavour [lindex $spare_flavours [expr {($line + $column) % [llength $spare_flavours]}]]
    set prefix [format "spare_%02d_%02d" $line $column]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] ${prefix}_tie]
    $tie setOrient $tie_orient
    $tie setLocation $tie_x $tie_row
    $tie setPlacementStatus FIRM
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    lappend untouchable $tie
    set number 0
    foreach placement $placements {
      lassign $placement cell cell_x cell_y orient
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix $number [string tolower $cell]]]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {![string match DFF* $cell]} {
        lappend untouchable $inst
      }
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr spare_cells
      incr number
    }
    lappend untouchable $low
    incr clusters
  }
}
# The list that the spare check holds every later stage to
set file [open $::env(FLOW_BUILD)/3_spares.rpt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $file

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts [format "spares: %d clusters of %d cells on a %.2f x %.2f um grid, %d cells, %.1f um2" \
  $clusters [llength $spare_mix] $spare_pitch_x $spare_pitch_y $spare_cells $spare_area]
