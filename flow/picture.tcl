foreach lef [string trim $::env(FLOW_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the M7 bands; the supply grid would hide them
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
