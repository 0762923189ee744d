source flow/kit.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set side $::env(ARC_SIDE)
set reference $::env(ARC_REFERENCE)

# Both sides time the same three arcs with the same harness: input delay 0 on re_tdata and output
# delay 0 on sym_tvalid against a propagated core_clk, no uncertainty, no derate, no input slew and
# the SDC's load. The model's arcs carry no derate, because the chip derates the model as a cell.
# With an ideal clock, the timer would take the model's insertion delay out of every arc. The
# model's slack less the block's is the model's error on that arc.
set arcs {
  sym_tvalid_clock_to_output {max -to sym_tvalid}
  re_tdata_setup {max -from re_tdata*}
  re_tdata_hold {min -from re_tdata*}
}

proc worst_slack {delay direction pattern} {
  set paths [find_timing_paths -path_delay $delay $direction [get_ports $pattern] \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "view_arcs: no $delay path $direction $pattern"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set port [expr {$direction eq "-to" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
  return [list [expr {[sta::time_ui_sta [get_property $worst slack]] * 1e12}] [get_full_name $port]]
}

proc harness {load} {
  set load [sta::capacitance_sta_ui $load]
  unset_input_delay [get_ports re_tdata*]
  unset_output_delay [get_ports sym_tvalid]
  set_propagated_clock [get_clocks core_clk]
  set_clock_uncertainty 0 [get_clocks core_clk]
  unset_timing_derate
  set_input_delay 0 -clock core_clk [get_ports re_tdata*]
  set_output_delay 0 -clock core_clk [get_ports sym_tvalid]
  set_load $load [get_ports sym_tvalid]
}

if {$side eq "block"} {
  # BLOCK
  # The routed block with its extracted parasitics and the model's constraints, at one corner
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(FLOW_BUILD)/6_final.odb
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $reference.spef
  read_spef $reference.spef
  set source [open $::env(FUNC_SDC)]
  set constraints [open $reference.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
  read_sdc $reference.sdc
  file delete $reference.sdc
  # Period and load pass to the model side in seconds and farads, because the model's library need
  # not have the kit's units.
  set period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
  set load [sta::port_ext_pin_cap [get_ports sym_tvalid] max]
  harness $load
  read_spef $reference.spef
  file delete $reference.spef

  set out [open $reference w]
  puts $out "period $period"
  puts $out "load $load"
  foreach {name arc} $arcs {
    lassign [worst_slack {*}$arc] slack port
    puts $out "arc $name $slack $port"
    puts [format "ARC %s block %s %.1f ps at %s" $corner $name $slack $port]
  }
  close $out
  exit 0
}

# MODEL
# The model alone in a wrapper that ties out the arcs' ports
read_liberty $::env(ARC_MODEL)
set source [open $reference]
foreach line [split [string trim [read $source]] "\n"] {
  switch [lindex $line 0] {
    period { set period [lindex $line 1] }
    load { set load [lindex $line 1] }
    arc { set block_slack([lindex $line 1]) [lindex $line 2] }
  }
}
close $source
set library [lindex [get_libs *] end]
set width [llength [lsearch -all -regexp [lmap pin [get_lib_pins [get_name $library]/$design/re_tdata*] {get_name $pin}] {\[\d+\]$}]]
set wrapper [open $reference.wrapper.v w]
puts $wrapper "module view_arcs (core_clk, re_tdata, sym_tvalid);
  input core_clk;
  input \[[expr {$width - 1}]:0\] re_tdata;
  output sym_tvalid;
  $design block (.core_clk(core_clk), .re_tdata(re_tdata), .sym_tvalid(sym_tvalid));
endmodule"
close $wrapper
read_verilog $reference.wrapper.v
link_design view_arcs
file delete $reference.wrapper.v
create_clock -name core_clk -period [sta::time_sta_ui $period] [get_ports core_clk]
harness $load

set tolerance $::env(ARC_TOLERANCE)
set failures 0
foreach {name arc} $arcs {
  lassign [worst_slack {*}$arc] slack port
  set error [expr {$slack - $block_slack($name)}]
  set ok [expr {abs($error) <= $tolerance}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s arc/%s/%s: model %.1f ps, routed block %.1f ps, difference %+.1f ps (tolerance %.1f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner $name $slack $block_slack($name) $error $tolerance]
}
exit [expr {$failures ? 1 : 0}]
