foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# At this scale the cells and the lower layers are noise, so the picture shows the SRAMs,
# the wires on Metal4 and Metal5 and the supply grid.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Via1 false} \
  -display_option {Layers/Via2 false} \
  -display_option {Layers/Via3 false} \
  -display_option {Layers/Via4 false} \
  $::env(PICTURE_PNG)
