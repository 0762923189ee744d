# STAGE FIGURES
proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set buffers 0
  set hold_buffers 0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
    # The hold repair names its buffers hold*, the routed ECO's second round eco_hold_buf_*.
    if {[string match hold* [$inst getName]] || [string match eco_hold_buf_* [$inst getName]]} {
      incr hold_buffers
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set lines [list "stage $stage" "cells $cells" "buffers $buffers" "hold_buffers $hold_buffers" [format "cell_area_um2 %.1f" $area] \
    "spare_cells $spares" [format "spare_area_um2 %.1f" $spare_area]]
  foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
      set wns [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      lappend lines [format "%s_%s_wns_ps %.1f" $check $scene [expr {min($wns, 0.0) * 1e12}]]
      lappend lines [format "%s_%s_tns_ps %.1f" $check $scene [expr {$tns * 1e12}]]
      lappend lines [format "%s_%s_worst_slack_ps %.1f" $check $scene [expr {$wns * 1e12}]]
    }
  }
  set file [open $::env(FLOW_BUILD)/$stage.rpt w]
  foreach line $lines {
    puts $file $line
    puts $line
  }
  close $file
}
