set ::clock_tree_built 1
set input_stage 9_eco
source flow/setup.tcl
source [from_env LAYOUT_HOOKS tools/layout_hooks.tcl]

set block [ord::get_db_block]
set padded [pad_wide_cells]
foreach flavour $repair_flavours_after_tree {
    unset_dont_use [get_lib_cells *_ASAP7_75t_[string map {VT {}} $flavour]]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
read_sdc -mode shift $shift_sdc
define_mode_scenes shift

# ROUTING RULES
# The global router sees the layers as the route stage did, with the trunks on their own
# layers and the same capacity held back for detailed routing.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set trunks [lmap net [clock_trunk_nets $block $clock_ports] {$net getName}]
route_on_layers $clock_trunk_layers [get_nets $trunks]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# BASE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing "base"

remove_fillers
set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired [$net getName] 1
    }
}

# NETLIST
# The base cells stay free: with every one of them locked, repair could neither resize nor
# move the cells of the paths through the new logic, and buffered them instead (run r17).
# Legalization therefore moves a few base cells next to the new ones, and the record counts
# them.
keep_port_buffers
change_netlist [from_env ECO_NETLIST $build_dir/eco_netlist.v] \
    "-ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults" $setup_margin
check_placement -verbose
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing "netlist changed"

# ROUTING
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "ECO: [llength $unrouted] nets to route"
detailed_route -output_drc $build_dir/window_eco_drc.rpt -droute_time_limit $detailed_route_time_limit -verbose 1

# REPAIR ON THE ROUTED WIRES
# The global routes underestimated the new nets, so the paths through the new logic are
# repaired again on extracted wires, and what that changes is routed again.
repair_routed "-ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults" \
    "-output_drc $build_dir/window_eco_drc.rpt -droute_time_limit $detailed_route_time_limit" $setup_margin
filler_placement $filler_masters
global_connect
write_stage 10_window_eco

# CHANGE
# One line a changed cell, for the record and the proof against the released RTL.
set changes [open $build_dir/window_eco_changes.txt w]
set added {}
set resized 0
set moved 0
set farthest 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match $physical_only_masters $master]} {
        continue
    }
    if {![dict exists $base $name]} {
        lappend added $inst
        puts $changes "added $name $master"
        continue
    }
    lassign [dict get $base $name] before location
    if {$master ne $before} {
        incr resized
        puts $changes "resized $name $before $master"
    }
    if {[$inst getLocation] ne $location} {
        incr moved
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        set farthest [expr {max($farthest, $distance)}]
        puts $changes "moved $name $distance"
    }
}
set removed 0
dict for {name record} $base {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $changes "removed $name [lindex $record 0]"
    }
}
close $changes
set rerouted 0
set fresh 0
foreach name $unrouted {
    if {[dict exists $wired $name]} {
        incr rerouted
    } else {
        incr fresh
    }
}
puts "ECO: [llength $added] cells added, $removed removed, $resized resized, $moved moved"
puts [format "ECO: base cells moved by at most %.2f um" [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
puts "ECO: $rerouted base nets routed again, $fresh new nets routed"
if {[llength $added]} {
    set xs [lmap inst $added {lindex [$inst getLocation] 0}]
    set ys [lmap inst $added {lindex [$inst getLocation] 1}]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "ECO: new cells within x %.1f to %.1f um, y %.1f to %.1f um" \
        [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing "after the ECO"
