# Layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# leave the supply grid out, which hides the cells and signal wires
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
