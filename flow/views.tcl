source flow/kit.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN)
set views $out/views
file mkdir $views

# One session writes the abstract, netlist and parasitics (VIEW = abstract), one session a corner
# writes that corner's timing model (VIEW = SS, TT or FF), and one session a mode writes that mode's
# constraints (VIEW = func or shift). With several corners loaded, a model takes the slow corner's
# clock-to-output.
set view $::env(VIEW)
set corner [expr {$view in {SS TT FF} ? $view : "TT"}]
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $out/6_final.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

set ::clock_tree_built 1
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
  write_spef $views/$design.spef
  file copy -force $out/6_final.gds $views/$design.gds
} elseif {$view in {func shift}} {
  # The project's SDC sources a helper of the sign-off installation, which picks each port budget's
  # reference pin from the extracted clock arrivals. write_sdc resolves it into plain commands, so
  # the hand-off SDC needs nothing outside the view folder. It keeps the driving cell.
  read_sdc $::env([string toupper $view]_SDC)
  write_sdc -no_timestamp $views/${design}_$view.sdc
} else {
  # The driving cell on the inputs would be counted into every arc of the model, the clock's too,
  # so the constraints are read without it.
  set source [open $::env(FUNC_SDC)]
  set constraints [open $views/constraints_$view.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
  read_sdc $views/constraints_$view.sdc
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  file delete $views/constraints_$view.sdc
}
