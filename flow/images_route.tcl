set out $::env(FLOW_BUILD)
read_db $out/6_final.odb
set die [[ord::get_db_block] getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]

# ROUTED LAYOUT
# Supply straps and fill hide the signal wires, so only signal routing and the macros are drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 600 $out/6_final_layout.png

# SPARE CELLS
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
select -type Inst -name spare_* -highlight 0
save_image -area $area -width 900 $out/6_final_spares.png
