# LAYOUT PICTURE OF THE ROUTED BLOCK
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# M4 to M6 carry the pins, the long signal routes and the M5 and M6 straps of the grid. M7 is
# a strap on every free track and would cover the whole die, and the lower layers hide the
# rest. The picture is drawn four times as wide as it is kept, so that thin wires survive
# the scaling.
set hidden {}
foreach layer {M1 M2 M3 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 3200 {*}$hidden $::env(PICTURE_FULL)
