# VT SWAP HELPERS
# Shared by the Vt-swap ECO (flow/eco.tcl) and the setup swaps after the routed ECO
# (flow/eco_setup.tcl).

# Cells that drive the data part of a path, each with its output pin, and the capturing register
# with its data pin, since a faster flavour also has a shorter setup time
proc path_cells {path_end} {
  set cells {}
  set pins [[$path_end path] pins]
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
    lappend cells [list [$iterm getInst] [lindex $pins 0]]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc swap_flavour {inst map} {
  set name [[$inst getMaster] getName]
  foreach {from to} $map {
    if {[string match *$from $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin eq "NULL"} {
        return 0
      }
      $inst swapMaster $twin
      return 1
    }
  }
  return 0
}
