# layout picture from a DEF

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# cells, macros, pins and straps, without the dense rails
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $env(PICTURE_FILE)
