read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells, macros, regions and pins only, because the supply straps would cover the placement.
save_image -width 1600 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions true} \
  $::env(IMAGE)
