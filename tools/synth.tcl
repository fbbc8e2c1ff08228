set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF) and the macro comes last. Every flavour in the
# list is mixed freely, so SLVT is in the list only when the flow asks for it.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQN and DFFLQN have
# SDFH and SDFL, while DFFHQx4, DFFLQx4 and DFFASRHQN have none. Scan flops and latches are
# left to the scan steps. The fractional sizes are barred as in the platform.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Registers keep their names and polarity, so the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
foreach folder $::env(RTL_INCLUDES) {
    read_rtl -include $folder
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# Instantiated clock gates stay, also where an enable turns out constant.
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        set_dont_touch $cell
    }
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# BUILD
file delete -force $out/synth_stages
synthesize -stages $out/synth_stages

# RESULTS
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cell_usage.txt
report_estimate > $out/synth_estimate.txt
report_results
