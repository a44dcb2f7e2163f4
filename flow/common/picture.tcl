# a picture of a DEF, cells and macros without wires
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $::env(STAGE_VT) {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(STAGE_MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(STAGE_DEF)

# supplies hidden, so that cells and macros show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_PICTURE)
