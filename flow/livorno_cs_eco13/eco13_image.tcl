# Picture of the ECO's corner of the spine, from a DEF that holds only the nets that the ECO routed again

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -area $::env(LAYOUT_AREA) -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Layers/TopVia1 false} -display_option {Layers/TopVia2 false} \
  $::env(LAYOUT_IMAGE)
