read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros, the partitions and the spare clusters are in the DEF.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(PICTURE_FILE)
