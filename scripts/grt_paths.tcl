# STUDY (not a flow step): the worst setup endpoints at SS on a fresh global route of the global-route
# checkpoint (5_1_grt.odb), over the design and over the first butterfly lane's x_q and x_i
# registers. The route is rebuilt from scratch with the stage's layers and adjustment, so its figures
# differ from the stage's own (which come from incremental routes after each repair); use it to
# compare two builds with each other, not with the stage table. FLOW_BUILD is the build folder.
source flow/kit.tcl
set out $::env(FLOW_BUILD)
set_thread_count 4
foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty $lib }
read_db $out/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -to [get_pins -hierarchical {u_xform.*x_q*/D u_xform.*x_i*/D}] -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
