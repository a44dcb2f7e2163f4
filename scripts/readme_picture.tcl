# a small picture of the top's layout for the README
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PART_LEF)
read_def $::env(TOP_DEF)

save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE)
