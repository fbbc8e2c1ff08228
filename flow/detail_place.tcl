set input_stage 5_scan_stitch
source flow/setup.tcl

set padded [pad_wide_cells]

# SCAN ENABLE
# The scan enable sits under case analysis in both modes, so repair leaves the port's own
# net alone. One buffer behind the port moves the loads to an inner net, which repair then
# builds into a tree.
insert_buffer -buffer_cell $scan_port_buffer -net [get_nets scan_en] \
    -buffer_name scan_enable_root -net_name scan_enable_tree

# PLACEMENT
# The stitched chains and the scan output buffers join the first placement.
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
global_connect

write_stage 6_placed

# TIMING AT SS
estimate_parasitics -placement
set report $build_dir/place_summary.txt
tee -file $build_dir/place_timing.rpt -quiet {
    report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout}
}
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable wns -quiet {report_wns -digits 1}
tee -variable tns -quiet {report_tns -digits 1}
tee -variable area -quiet {report_design_area}

# ROUTABILITY
# A global route of this placement gives the overflow that the crossbar band will see.
tee -file $build_dir/place_route.rpt -quiet {
    global_route -allow_congestion -verbose -congestion_report_file $build_dir/place_congestion.rpt
}

set summary [open $report w]
puts $summary "Placement of $design, timing at SS in mode func (scan flops, clock gates, derates and uncertainty in, ideal clocks)"
puts $summary ""
puts $summary "Worst slack: [string trim $worst]"
puts $summary "WNS: [string trim $wns]"
puts $summary "TNS: [string trim $tns]"
puts $summary "[string trim $area]"
puts $summary "Placement density target: $place_density"
puts $summary "Padded masters (one site each side): [llength $padded]"
puts $summary ""
puts $summary "Global route, per layer:"
puts $summary [exec cat $build_dir/place_route.rpt]
close $summary
puts [exec cat $report]
