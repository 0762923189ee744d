source flow/kit.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# VIEWS AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $kit_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]

# OUTLINE
# The die is the frozen outline (config.mk), whose area is the specification's die-area goal: the
# L that holds the frozen RTL's synthesized cells and the six SRAMs at the starting utilization, with
# the aspect of the architecture's first cut and the notch in the north-east corner. Run 012 derived
# the outline from each netlist's cell area instead, and the RTL changes after the freeze made the
# die 0.27 um wider than the goal allows. The utilization that this netlist gives over the frozen
# core is printed here and held to the specification's by scripts/check_floorplan.tcl.
set report [read [open $out/1_synth.rpt]]
if {![regexp "Chip area for module '\\\\$::env(DESIGN)': (\[0-9.\]+)" $report -> cell_area]} {
  error "no cell area for $::env(DESIGN) in $out/1_synth.rpt"
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set margin 1.08

# The height is on 4.32 um so that rows pair up and the SRAMs' M4 pins land on track, and the width
# on the 0.054 um site. The wide leg must hold an 84 um SRAM and 14 um of rows above it.
set site_width 0.054
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set least_height [expr {ceil((98.0 + 2 * $margin) / (1.0 - $::env(NOTCH_HEIGHT)) / 4.32) * 4.32}]
if {abs($height / 4.32 - round($height / 4.32)) > 1e-6 || abs($width / $site_width - round($width / $site_width)) > 1e-6} {
  error "die $width x $height is off the 4.32 um height or 0.054 um site grid"
}
if {$height < $least_height} {
  error "die height $height is under the $least_height um that the wide leg's SRAM needs"
}
set notch_x [expr {$width - round($width * $::env(NOTCH_WIDTH) / $site_width) * $site_width}]
set notch_y [expr {$height - round($height * $::env(NOTCH_HEIGHT) / 0.54) * 0.54}]
set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "Outline %.3f x %.3f um, core L %.0f um2: synthesized cells %.0f um2 and SRAMs %.0f um2 fill %.1f %%" \
  $width $height $l_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# NOTCH
# The neighbour's SRAMs fill the notch, so it gets no rows, cells, pins or metal on M1 to M9.
# Rows that reach into the notch or its margin stop short of it.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= [ord::microns_to_dbu [expr {$notch_y - $margin}]]} continue
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([ord::microns_to_dbu [expr {$notch_x - $margin}]] - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# SRAMS
# The intake band, the spine and the east band scale with the outline. The SRAMs keep their
# order and orientation: data memories back to back at the intake, estimate memories back to
# back between the spine and the east band, pass memories on the narrow leg's north edge. R0
# puts an SRAM's pins on its west side, MY on its east side. Heights stay on the 0.048 um M4
# grid, so a flush SRAM may stand up to 0.048 um off the core edge.
proc place_sram {pattern x y orient} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orient
}

set sram_width 16.72
set west_band [expr {round($width * 18.0 / 176.0 / $site_width) * $site_width}]
set east_band [expr {round($width * 36.1 / 176.0 / $site_width) * $site_width}]
set spine_x0 [expr {$west_band + 2 * $sram_width}]
set spine_x1 [expr {$width - $east_band - 2 * $sram_width}]
set south_y [expr {ceil($margin / 0.048) * 0.048}]
set north_y [expr {floor(($height - $margin - 42.0) / 0.048) * 0.048}]
if {$notch_y - $margin - $south_y - 84.0 < 14.0 || $north_y - $notch_y + $margin < 14.0} {
  error "outline $width x $height leaves under 14 um of rows beside an SRAM"
}
if {$notch_x - $margin - $sram_width < $spine_x0} {
  error "outline $width x $height leaves no room for the pass memories"
}
place_sram *u_data_mem0* $west_band $south_y R0
place_sram *u_data_mem1* [expr {$west_band + $sram_width}] $south_y MY
place_sram *u_pass_mem0* [expr {$spine_x0 - $sram_width}] $north_y MY
place_sram *u_pass_mem1* [expr {$notch_x - $margin - $sram_width}] $north_y R0
place_sram *u_est_mem0* $spine_x1 $south_y R0
place_sram *u_est_mem1* [expr {$spine_x1 + $sram_width}] $south_y MY

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# SCAN FLOPS
source flow/scan_flops.tcl

# POWER GRID
source flow/pdn.tcl

# PINS
source flow/pins.tcl

# CHECKPOINT
write_db $out/2_floorplan.odb
set file [open $out/2_floorplan.rpt w]
puts $file "outline_um $width $height"
puts $file "notch_um $notch_x $notch_y"
puts $file "cell_area_um2 $cell_area"
puts $file "macro_area_um2 $macro_area"
set core_l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts $file "core_l_area_um2 $core_l_area"
puts $file "utilization [expr {($cell_area + $macro_area) / $core_l_area}]"
puts $file "scan_flops $scan_flops"
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts $file [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $file "macro [$inst getName] [$inst getOrient] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}
close $file
