# PLANTED FAULT FOR THE VIEW CHECK'S ARCS
# Writes the SS timing model of the routed block into $FAULT_VIEWS as the views stage would without
# reading back its extraction, so that every arc is timed with no wire resistance or capacitance.
# check-views must fail on its arcs.
source flow/kit.tcl
set design $::env(DESIGN)
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/6_final.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

set ::clock_tree_built 1
set source [open $::env(FUNC_SDC)]
set constraints [open $::env(FAULT_VIEWS)/constraints_SS.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(FAULT_VIEWS)/constraints_SS.sdc
write_timing_model -library_name ${design}_SS -cell_name $design $::env(FAULT_VIEWS)/${design}_SS.lib
file delete $::env(FAULT_VIEWS)/constraints_SS.sdc
puts "model_without_parasitics: wrote $::env(FAULT_VIEWS)/${design}_SS.lib"
