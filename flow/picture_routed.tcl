source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def [from_env PICTURE_DEF $build_dir/final.def]

# Signal wiring over the cells, without the grid and the reserved-track obstructions.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    [from_env PICTURE_FILE $build_dir/layout_routed.png]
