# LAYOUT PICTURE OF THE PLACED DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DIR)/placed.def

# The renderer leaves out cells narrower than a pixel, so the picture is drawn four times
# as wide as it is kept and scaled down afterwards. The grid layers cover the whole core
# and are left out.
save_image -width 3200 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  $::env(LAYOUT_DIR)/ldpc_dec_placed_full.png
