source flow/config.tcl

# routed layout picture: signal routing on M2 to M7 over the cells, without fill and the power grid
read_db $build_dir/6_final.odb
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width 640 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
}] $report_dir/route.png
