read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $file
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Signal and clock wiring over the cells, with the supply grid and the fillers left out.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
