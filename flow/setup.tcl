source flow/settings.tcl
set_thread_count $threads

# LIBERTY
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
foreach {corner process} {slow SS fast FF} {
    foreach flavour $vt_flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib.gz]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_*.lib]
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# DESIGN
# The floorplan starts from the netlist, and every later stage from the database before it.
if {[info exists input_stage]} {
    read_db [from_env INPUT_DB $build_dir/$input_stage.odb]
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
    read_verilog $netlist
    link_design $design
}
# Once the tree stands, each mode has constraints of its own, and the functional mode is the
# one that commands address.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode func
}
read_sdc $func_sdc

# ROUTING LAYERS
# The floorplan makes the tracks that this needs.
if {[info exists input_stage]} {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
}

# PARASITICS
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
# Clock wires are estimated on M5 rather than the platform's average of all layers,
# which is closer to the tree's real wiring (about 19 ohm/um against 51).
set_wire_rc -clock -layer M5

# CELLS
# Repairs keep to the flavours that synthesis was given, and leave out the fractional sizes
# as the platform does.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
foreach flavour $vt_flavours {
    if {$flavour ni $repair_flavours} {
        set_dont_use "*_ASAP7_75t_[string map {VT {}} $flavour]"
    }
}

# Cells with four or more inputs keep one free site on each side. Padding lives in the
# session only, so every stage that places cells sets it again.
proc pad_wide_cells {} {
    set wide {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} {
                continue
            }
            set inputs 0
            foreach term [$master getMTerms] {
                if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
                    incr inputs
                }
            }
            if {$inputs >= $::padding_min_inputs} {
                lappend wide [$master getName]
            }
        }
    }
    set_placement_padding -masters $wide -left $::padding_sites -right $::padding_sites
    return $wide
}

proc write_stage {name} {
    write_db [from_env OUTPUT_DB $::build_dir/$name.odb]
    write_def [from_env OUTPUT_DEF $::build_dir/$name.def]
}

# MODES
# A second mode gets the scenes of both corners, with the libraries that the corners read.
proc define_mode_scenes {mode} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach {corner process} {slow SS fast FF} {
        set files {}
        foreach flavour $::vt_flavours {
            foreach group {INVBUF SIMPLE AO OA} {
                lappend files [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib.gz]
            }
            lappend files [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_*.lib]
        }
        lappend files $lib_dir/$::macro_master.lib
        define_scene ${mode}_$corner -mode $mode -liberty $files
    }
    set_mode func
}

# CLOCK NETWORK
proc is_repeater {master} {
    foreach pattern $::repeater_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Walks each clock from its port through buffers, inverters and clock gates. A net that
# reaches no register or macro clock pin lies above the last buffer level: a trunk.
proc clock_trunk_nets {block ports} {
    set trunks {}
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal] && [[$term getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set repeater [is_repeater $master]
            if {$repeater || [string match $::clock_gate_masters $master]} {
                if {$repeater || [[$term getMTerm] getSigType] eq "CLOCK"} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [$out getNet]
                        }
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# PORT BUFFERS
# Every switching port keeps a buffer beside it. Setup repair removes buffers it finds
# useless, port buffers among them, so each port buffer is marked dont_touch, and a port that
# has lost its buffer gets a new one.
proc is_buffer {master} {
    expr {[string match BUF* $master] || [string match HB* $master]}
}

proc keep_port_buffers {} {
    set block [ord::get_db_block]
    set added 0
    set unbuffered_outputs 0
    set buffers {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $::clock_ports} {
            continue
        }
        set cells [lmap term [$net getITerms] {$term getInst}]
        if {![llength $cells]} {
            continue
        }
        set bare [expr {[lsearch -exact -not [lmap cell $cells {is_buffer [[$cell getMaster] getName]}] 1] >= 0}]
        if {$bare && [$port getIoType] ne "INPUT"} {
            incr unbuffered_outputs
        } elseif {$bare} {
            regsub -all {[^A-Za-z0-9]+} [$port getName] _ name
            insert_buffer -buffer_cell $::scan_port_buffer -net [get_nets [$net getName]] \
                -buffer_name port_buffer_$name -net_name port_net_$name
            incr added
            set cells [lmap term [$net getITerms] {$term getInst}]
        }
        foreach cell $cells {
            if {[is_buffer [[$cell getMaster] getName]]} {
                lappend buffers [$cell getName]
            }
        }
    }
    foreach name $buffers {
        [$block findInst $name] setDoNotTouch 1
    }
    puts "PORT BUFFERS: [llength $buffers] kept, $added added, $unbuffered_outputs outputs driven straight from a cell"
}

# REPORTS
proc report_stage_timing {title} {
    puts "TIMING $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach name {slow fast shift_slow shift_fast} {
        if {$name in [lmap scene [sta::scenes] {$scene name}]} {
            report_checks -path_delay min -scenes $name -group_path_count 1 -format end
            report_checks -path_delay max -scenes $name -group_path_count 1 -format end
        }
    }
    report_clock_skew -clocks clk -scenes slow
    report_clock_skew -clocks clk -scenes fast
    report_design_area
}

proc report_vt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore] || [string match $::physical_only_masters $master]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    puts [format "VT SHARE: %d SLVT of %d instances, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
}
