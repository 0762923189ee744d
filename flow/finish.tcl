source flow/kit.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

set from $out/5_eco_setup.odb
set stage 6_final

foreach lib [concat [cell_libs TT] $macro_libs] {
  read_liberty $lib
}
read_db $from
set block [ord::get_db_block]

# FILL
# Plain fillers only, since the decap cells carry M1 shapes that can land too close to routed
# wires. The placer takes the flavour of each gap's neighbours. An ECO database may hold fillers
# already.
remove_fillers
set fillers {}
foreach vt $vt_flavours {
  set tag [string trimright $vt VT]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

# FINAL DATABASE
write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/$stage.v

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' layouts. Pins are
# copied onto the drawn datatype, which is the only one the DRC deck reads.
set cell_gds [lmap vt $vt_flavours {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $kit_dir [string trimright $vt VT]}]
exec klayout -zz -rd tech=$kit_dir/KLayout/asap7.lyt -rd design=$::env(DESIGN) \
  -rd def_file=$out/$stage.def -rd gds=$out/$stage.gds \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] -rd cells=[join $cell_gds ,] \
  -r flow/stream_gds.py >@ stdout 2>@ stderr
