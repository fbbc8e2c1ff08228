set ::clock_tree_built 1
set input_stage 8_route
source flow/setup.tcl

set block [ord::get_db_block]
set padded [pad_wide_cells]
foreach flavour $repair_flavours_after_tree {
    unset_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT {}} $flavour]]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

read_sdc -mode shift $shift_sdc
define_mode_scenes shift
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing "routed"

proc failing {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $limits]
    expr {$setup < 0 || $hold < 0 || $limits > 0}
}

# REPAIR
# A round repairs on the extracted wires, places the changed cells and routes only the nets
# that it touched. Without a failure the routed design passes through unchanged.
if {[failing]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit $detailed_route_time_limit -verbose 1
    filler_placement $filler_masters
    global_connect
    write_stage 9_eco
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
    report_stage_timing "after the ECO"
    failing
} else {
    write_stage 9_eco
}
