# Worst hold slack by class of path, for the integration notes (Hold margin): between registers, into
# an SRAM input, from an input port and to an output port, at one corner in one session.
#   CORNER=SS|TT|FF SDC=constraints/pucch_rx_func.sdc SPEF=build/signoff/pucch_rx/parasitics/ss.spef \
#   FLOW_BUILD=build/flow openroad -exit scripts/hold_classes.tcl
# The SPEF is sign-off's own extraction for that corner, and the classes inside the block then read as
# sign-off does (run 016: 16.5 ps at SS on the same path). The SPEF is read before the SDC, which picks
# each port budget's reference pin from the clock arrivals at the time it is read: read after it, as
# this script did up to run 021, the port classes read up to 8 ps off sign-off's (run 016: -1.0 ps
# against sign-off's +5.6 ps on scan_in[1] at FF), so port figures came from sign-off's slack items.
# Slack is in the Liberty time unit (ps). A class without a path or a missing file fails the script.
source flow/kit.tcl
set_thread_count 4
set corner $::env(CORNER)
foreach name {SDC SPEF} {
  if {![file exists $::env($name)]} { error "hold_classes: no file $::env($name)" }
}
foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty $lib }
read_db $::env(FLOW_BUILD)/6_final.odb
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
  if {[get_property $pin direction] eq "input" && ![string match *clk* [get_property $pin name]]} {
    lappend sram_inputs $pin
  }
}
if {[llength $sram_inputs] == 0} { error "hold_classes: no SRAM input found" }
proc worst {class args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "hold_classes: no path in class $class" }
  set p [lindex $paths 0]
  puts [format "CLASS %s %s %.1f %s -> %s" $::corner $class [get_property $p slack] \
    [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
}
worst all
worst sram_input -to $sram_inputs
worst from_input -from [all_inputs]
worst to_output -to [all_outputs]
worst reg_to_reg -from [all_registers -clock_pins] -to [all_registers -data_pins]
