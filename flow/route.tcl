set ::clock_tree_built 1
set input_stage 7_cts
source flow/setup.tcl

set block [ord::get_db_block]
set padded [pad_wide_cells]
foreach flavour $repair_flavours_after_tree {
    unset_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT {}} $flavour]]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

read_sdc -mode shift $shift_sdc
define_mode_scenes shift

# GLOBAL ROUTE
# The reserved M7 tracks are out of the track grid and under obstructions since the floorplan.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
source [from_env LAYOUT_HOOKS tools/layout_hooks.tcl]
set trunks [lmap net [clock_trunk_nets $block $clock_ports] {$net getName}]
route_on_layers $clock_trunk_layers [get_nets $trunks]
puts "CLOCK TRUNKS: [llength $trunks] nets kept on $clock_trunk_layers"
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "after global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
keep_port_buffers
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_timing "after repair on global routes"

# ANTENNAS
# The platform's LEF has no antenna rules, so this finds nothing unless the rules change.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $detailed_route_time_limit -verbose 1

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches.
write_stage 8_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing "after detailed route"
report_vt_share
