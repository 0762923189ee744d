# SLVT RECOVERY
# Every SLVT cell off the clock network whose outputs keep the given setup slack at SS takes its
# LVT twin. The twins share the layout but for the implant, so nothing moves. All slacks are read
# before the first swap, so the threshold must cover the loss of every swapped cell on one path.
# Slack comes in the SDC's unit, ps.
proc recover_slvt {threshold_ps} {
  set block [ord::get_db_block]
  set recovered {}
  set unread 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} twin]} continue
    set worst 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set worst -1e30
        break
      }
      if {[catch {get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max} slack]} {
        incr unread
        set worst -1e30
        break
      }
      set worst [expr {min($worst, $slack)}]
    }
    if {$worst > $threshold_ps && [[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend recovered $inst $twin
    }
  }
  foreach {inst twin} $recovered {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  puts [format "slvt: %d cells swapped to LVT above %d ps, %d unread, SLVT now %d of %d cells (%.1f %%)" \
    [expr {[llength $recovered] / 2}] $threshold_ps $unread $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
