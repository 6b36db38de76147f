# refs_top layout picture from a DEF, small enough for the strip

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells of under a pixel are not drawn at this scale, so the placement shows
# as a density map on 4 um tiles, over the partitions and without the mesh.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
save_image -resolution 1.0 {*}$options -display_option {{Heat Maps/Placement Density} true} $env(PICTURE_FILE)
