# Picture of the routed block, for the README
source flow/common.tcl

read_design_db $::env(BUILD)/final.odb
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(BUILD)/final.png
