# PLANTED FAULT FOR THE ECO STAGES' SLEW STOP
# Writes $FLOW_BUILD/5_eco_hold.odb (a fault folder) as the routed ECO's second round on the stage's
# own result, with the driver of the signal net of most loads swapped to the weakest inverter or
# buffer of its flavour, and links the round's SPEF beside it. flow/eco_setup.tcl must then stop on
# a pin over the slew limit.
set src $::env(ECO_SOURCE)
set out $::env(FLOW_BUILD)
read_db $src/5_eco_hold.odb
set block [ord::get_db_block]
set best ""
set best_loads 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads <= $best_loads} continue
  if {![regexp {^(INV|BUF)x[0-9]+[a-z]*_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName]]} continue
  set best $driver
  set best_loads $loads
}
if {$best eq ""} {
  error "weak_driver: no inverter or buffer drives a signal net"
}
set inst [$best getInst]
set master [[$inst getMaster] getName]
regexp {^(INV|BUF)x[0-9]+[a-z]*_ASAP7_75t_(\w+)$} $master -> kind flavour
set weak [expr {$kind eq "INV" ? "INVx1_ASAP7_75t_$flavour" : "BUFx2_ASAP7_75t_$flavour"}]
$inst swapMaster [[ord::get_db] findMaster $weak]
write_db $out/5_eco_hold.odb
file link -symbolic $out/5_eco_hold.spef [file normalize $src/5_eco_hold.spef]
puts "weak_driver: [$inst getName] ($master -> $weak) drives [[$best getNet] getName] with $best_loads loads"
