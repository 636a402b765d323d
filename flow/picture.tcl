source [file join $::env(FLOW_DIR) settings.tcl]

read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(PICTURE_DEF)

# Supply wires would cover the cells.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
