source flow/kit.tcl
source flow/stage_report.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# CORNERS
define_corners slow fast
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log -verbose 1
check_antennas -report_file $out/5_route_antenna.rpt

# The stage's figures come from extracted parasitics, as in sign-off. The database is written
# first, since extraction drops the router's patches. The timer keeps the global-route estimates
# until the SPEF is read back, once for each corner.
write_db $out/5_route.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef
stage_report 5_route
