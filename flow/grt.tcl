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
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# SLVT
# The synthesized netlist already holds about a quarter of its cells in SLVT, the limit, so the
# repairs below size and swap within LVT and RVT only.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# LAYERS
# Signals stop at M7, since M8 and M9 carry the supply. The tree stays on M4 and above.
set bottom_layer $::env(MIN_ROUTING_LAYER)
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $out/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
# A capacitance margin as well kept repair_design busy for over 25 minutes without an end in one
# trial, and no net missed its capacitance limit after routing in run 007.
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion.rpt

# Repair on the routed parasitics, setup at SS and hold at SS and FF
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_iterations 1500
if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 30} message]} {
  puts "route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion.rpt
check_placement

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this finds nothing unless the LEF changes.
if {[check_antennas -report_file $out/5_1_antenna.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
}

estimate_parasitics -global_routing
stage_report 5_1_grt
write_db $out/5_1_grt.odb

