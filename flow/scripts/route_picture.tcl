read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires on M2 to M6 over the macros. Cells, fill and the supply grid are
# left out so that the routing stays readable.
save_image -resolution 0.4 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
