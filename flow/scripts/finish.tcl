source flow/config.tcl
set_thread_count $threads
set step $::env(FINISH_STEP)

# GDS and layout picture
# KLayout merges the DEF with the kit's cell GDS, reading every LEF by absolute path because a
# technology file's LEF paths count from the DEF's folder. The register files have no GDS and stay
# empty cells, the black boxes that sign-off expects.
if {$step eq "gds"} {
    set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
    set gds_files [lmap vt $vt_flavours {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
    set empty_allowed [join [lmap macro $macros {string cat $macro {$}}] |]
    exec $::env(PYTHON_EXE) - $platform_dir/KLayout/asap7.lyt $platform_dir/KLayout/asap7.lyp \
        $build_dir/6_final.def $design $build_dir/6_final.gds $report_dir/layout.png $empty_allowed \
        [join $lefs ,] [join $gds_files ,] >@ stdout 2>@ stderr << {
import re
import sys
import klayout.db as db
import klayout.lay as lay

lyt, lyp, def_file, top_name, gds_out, png_out, empty_allowed, lefs, gds_files = sys.argv[1:]

tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(empty_allowed)
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
merged.write(gds_out)
print(f"gds: wrote {gds_out}")

# the picture shows the top cell's wiring below M8, without the outline layers that would cover it
view = lay.LayoutView()
view.load_layout(gds_out)
view.load_layer_props(lyp)
hidden_layers = {80, 85, 90, 95, 100, 235}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden_layers:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier_levels = 1
for key in ("cell-box-visible", "grid-visible", "text-visible"):
    view.set_config(key, "false")
view.zoom_fit()
view.save_image(png_out, 1200, 800)
print(f"gds: wrote {png_out}")
}
    exit
}

read_db $build_dir/5_4_route.odb
set block [ord::get_db_block]

# fill
# plain fillers only, because decap cells added after routing can break spacing to the wires; the SLVT
# fillers serve the gaps beside SLVT cells, whose implant the placer matches
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $report_dir/finish_placement.json

# views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/6_final.v
