set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
# the supply grid would hide the cells
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
exit
