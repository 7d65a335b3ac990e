# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# LAYOUT
read_def $::env(PICTURE_DEF)

# PICTURE
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
