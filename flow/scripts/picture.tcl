read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only, one row a pixel. The viewer leaves out cells smaller than a
# pixel, so a coarser picture shows the macros alone.
save_image -resolution 0.27 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(PICTURE_FILE)
