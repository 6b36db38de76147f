# refs_top routed picture from the final DEF: the partitions, the cells of the
# band and the top's wires on M4 to M7, without fillers, rails and the mesh

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/Fill\ cell false}
save_image -resolution 1.0 {*}$options $env(PICTURE_FILE)
