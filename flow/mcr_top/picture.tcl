set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $kit/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $kit/lef/mcr_part.lef
read_def $::env(TOP_DEF)

# cells and partitions without the grid, and the signal wires once routed
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]
if {![info exists ::env(TOP_ROUTED)]} {
  lappend options -display_option {{Shape Types/Routing/*} false}
}
save_image -resolution 0.25 {*}$options $::env(TOP_PICTURE)
