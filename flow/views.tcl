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

# PARASITICS
# The timer sees none of the extraction until its SPEF is read back. The kit has one RC set, so
# the extraction serves every corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [expr {$view eq "abstract" ? "$views/$design.spef" : "$out/views_$view.spef"}]
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
if {$view eq "abstract"} {
  # ABSTRACT
  # write_abstract_lef bloats every occupied layer to the bounding box, the notch included, where the
  # neighbour's SRAMs sit. Each layer's obstruction is rewritten as the L, two rectangles around the
  # notch's placement blockage. The pins are kept as written, and any pin shape in the notch is
  # reported here and fails check-views.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "no placement blockage in the north-east corner of the die"
  }
  set notch_x [ord::dbu_to_microns [$notch xMin]]
  set notch_y [ord::dbu_to_microns [$notch yMin]]
  lassign [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}] x0 y0 x1 y1
  set l_shape [list "$x0 $y0 $x1 $notch_y" "$x0 $notch_y $notch_x $y1"]

  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set source [open $views/$design.lef]
  set lines [split [string trimright [read $source] "\n"] "\n"]
  close $source

  set lef [open $views/$design.lef w]
  set pin ""
  set in_obs 0
  set obs_layers {}
  set pin_shapes 0
  set intruders {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
      puts $lef $line
      foreach rect $l_shape {
        puts $lef "$indent RECT  $rect ;"
      }
      lappend obs_layers $layer
      continue
    } elseif {$in_obs && [regexp {^\s*(RECT|POLYGON)\M} $line]} {
      continue
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> px0 py0 px1 py1]} {
      incr pin_shapes
      if {$px1 > $notch_x && $py1 > $notch_y && $px0 < $x1 && $py0 < $y1} {
        lappend intruders "$pin $layer $px0 $py0 $px1 $py1"
      }
    }
    puts $lef $line
  }
  close $lef
  puts "Abstract: obstructions on [llength $obs_layers] layers ([join $obs_layers]) cut to the L around the notch\
    x >= $notch_x, y >= $notch_y um, [llength $intruders] of $pin_shapes pin shapes in the notch"
  foreach intruder $intruders {
    puts "Abstract: pin shape in the notch: $intruder"
  }

  write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
  file copy -force $out/6_final.gds $views/$design.gds
} elseif {$view in {func shift}} {
  # The project's SDC sources a helper of the sign-off installation, which picks each port budget's
  # reference pin from the extracted clock arrivals, so the SPEF comes first. write_sdc resolves it
  # into plain commands, so the hand-off SDC needs nothing outside the view folder. It keeps the
  # driving cell.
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

  # Loads set after the SPEF are timed without it until the SPEF is read again
  read_spef $spef
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  file delete $views/constraints_$view.sdc
}

if {$view ne "abstract"} {
  file delete $spef
}
