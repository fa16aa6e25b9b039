# egc_tile layout picture

# read the tile
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# draw the cells and pins without the supply grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
