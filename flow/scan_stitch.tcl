set input_stage 4_place
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NETLIST WALKS
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    return $inputs
}

proc is_repeater {inst} {
    set outputs 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            incr outputs
        }
    }
    expr {$outputs == 1 && [llength [signal_inputs $inst]] == 1 && ![is_scan_flop $inst]}
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SI] ne "NULL"}
}

# The port that a clock pin's net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach port [$net getBTerms] {
        set root [$port getName]
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne ""} {
        set inst [$driver getInst]
        foreach term [signal_inputs $inst] {
            if {[$term getSigType] eq "CLOCK" || [is_repeater $inst]} {
                set root [clock_root [$term getNet]]
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

# The cell pin that drives a net, behind buffers and inverters.
proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
    }
    return $driver
}

# The cell pins that a net reaches, behind buffers and inverters.
proc sinks_of {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_of [$out getNet]]
                }
            }
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

# Removes a cell whose output drives nothing any more, and then the cells behind it that
# drove only that cell.
proc remove_unloaded {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
            return
        }
    }
    set inputs [lmap term [signal_inputs $inst] {$term getNet}]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {$net ne "NULL" && [driver_of $net] ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            remove_unloaded [[driver_of $net] getInst]
        }
    }
}

proc net_of {term name} {
    global block
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block $name]
    }
    return [$term getNet]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $scan_clocks $root]} {
            error "scan flop [$inst getName] is clocked from '$root', which has no chains"
        }
        dict set flops $inst $root
    }
}

# SYNCHRONIZERS
# A first stage samples a flop of the other clock and drives only its second stage. The two
# are kept next to each other in the chain, first stage first, so that no chain ends on a
# first stage and its output reaches no other flop.
set second_stage {}
set first_stage {}
dict for {inst root} $flops {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $flops [$source getInst]]} {
        continue
    }
    if {[dict get $flops [$source getInst]] eq $root} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sinks [sinks_of $output]
    set sink [lindex $sinks 0]
    if {[llength $sinks] != 1 || [[$sink getMTerm] getName] ne "D"} {
        continue
    }
    set next [$sink getInst]
    if {[dict exists $flops $next] && [dict get $flops $next] eq $root} {
        dict set second_stage $inst $next
        dict set first_stage $next $inst
    }
}
puts "SYNCHRONIZERS: [dict size $second_stage] first stages kept ahead of their second stage"

# CHAIN ORDER
# Flops are taken in serpentine order over horizontal bands, and each clock's sequence is
# cut into its chains of nearly equal length.
set core [$block getCoreArea]
set band [expr {round($scan_band * $dbu)}]
set chain 0
set chains {}
dict for {clock count} $scan_clocks {
    set units {}
    dict for {inst root} $flops {
        if {$root ne $clock || [dict exists $first_stage $inst]} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $band}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend unit [dict get $second_stage $inst]
        }
        lappend units [list $row $x $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]

    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set placed 0
    foreach unit $units {
        set index [expr {$chain + min($count - 1, $placed * $count / $total)}]
        dict lappend chains $index {*}[lindex $unit 2]
        incr placed [llength [lindex $unit 2]]
    }
    incr chain $count
}

# STITCH
# The scan input drives the first flop's SI, each flop's QN the next one's SI, and a buffer
# takes the last QN to the scan output in place of the tie low that synthesis left there.
# A chain over the length limit is still stitched, so that the later stages run, and the
# floorplan check fails on it.
set buffer_master [$db findMaster $scan_port_buffer]
set report [open $build_dir/scan_chains.txt w]
dict for {index members} $chains {
    set length [llength $members]
    set previous [net_of [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${index}_$position"]
        puts $report "$index $position [dict get $flops $inst] [string map {\\\[ \[ \\\] \]} [$inst getName]]"
        incr position
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tie [driver_of $port_net]
    if {$tie ne ""} {
        $tie disconnect
        remove_unloaded [$tie getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set last [[lindex $members end] getLocation]
    $buffer setLocation {*}$last
    $buffer setPlacementStatus PLACED
    puts [format "CHAIN %2d: %4d flops on %s%s" $index $length [dict get $flops [lindex $members 0]] \
        [expr {$length > $scan_chain_max ? ", over the limit of $scan_chain_max" : ""}]]
}
close $report
global_connect

write_stage 5_scan_stitch
