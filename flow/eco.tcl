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
    keep_port_buffers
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

# TRUNK JOGS
# The router sometimes moves a trunk to the next M6 track through M5 and M4, away from any
# pin. Such nets lose their wires and are routed again, with every net that has a wire within
# 2 um of a jog, since the jog went round those. A round can leave new jogs elsewhere, so the
# repair runs until none is left, at most four rounds.
set trunk_bottom [[[ord::get_db_tech] findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set access [expr {round($trunk_pin_access * [$block getDefUnits])}]
set clearance [expr {2 * [$block getDefUnits]}]

proc trunk_jogs {block} {
    global clock_ports trunk_bottom access
    set jogged {}
    foreach net [clock_trunk_nets $block $clock_ports] {
        set pins [lmap term [$net getITerms] {$term getBBox}]
        lappend pins {*}[lmap port [$net getBTerms] {$port getBBox}]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $trunk_bottom} {
                continue
            }
            set near 0
            foreach box $pins {
                if {[$shape xMin] >= [$box xMin] - $access && [$shape xMax] <= [$box xMax] + $access
                        && [$shape yMin] >= [$box yMin] - $access && [$shape yMax] <= [$box yMax] + $access} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                dict lappend jogged $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $jogged
}

proc overlaps_any {box areas} {
    foreach area $areas {
        if {[lindex $box 0] < [lindex $area 2] && [lindex $box 2] > [lindex $area 0]
                && [lindex $box 1] < [lindex $area 3] && [lindex $box 3] > [lindex $area 1]} {
            return 1
        }
    }
    return 0
}

proc nets_near_jogs {block jogged} {
    global clearance
    set areas {}
    dict for {net boxes} $jogged {
        foreach box $boxes {
            lassign $box xmin ymin xmax ymax
            lappend areas [list [expr {$xmin - $clearance}] [expr {$ymin - $clearance}] \
                [expr {$xmax + $clearance}] [expr {$ymax + $clearance}]]
        }
    }
    set ripped [dict keys $jogged]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || $net in $ripped} {
            continue
        }
        set terms [$net getTermBBox]
        set reach [list [expr {[$terms xMin] - $clearance}] [expr {[$terms yMin] - $clearance}] \
            [expr {[$terms xMax] + $clearance}] [expr {[$terms yMax] + $clearance}]]
        if {![overlaps_any $reach $areas]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[overlaps_any $box $areas]} {
                lappend ripped $net
                break
            }
        }
    }
    return $ripped
}

set rerouted 0
for {set round 1} {$round <= 4} {incr round} {
    set jogged [trunk_jogs $block]
    puts "TRUNK JOGS: round $round, [dict size $jogged] trunk nets below $clock_trunk_layers away from their pins"
    if {![dict size $jogged]} {
        break
    }
    set ripped [nets_near_jogs $block $jogged]
    puts "TRUNK JOGS: round $round, [llength $ripped] nets routed again"
    remove_fillers
    foreach net $ripped {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build_dir/eco_drc.rpt -droute_time_limit $detailed_route_time_limit -verbose 1
    filler_placement $filler_masters
    global_connect
    set rerouted 1
}
if {$rerouted} {
    write_stage 9_eco
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
    report_stage_timing "after the trunks were routed again"
}
