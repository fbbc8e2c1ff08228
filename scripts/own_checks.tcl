set corner $::env(CORNER)
set figures [open $::env(FIGURES) w]
proc figure {name value} {
    puts $::figures "$name $value"
    puts "own checks: $::corner: $name $value"
}
figure corner $corner

# DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set input $::env(INPUT_DB)
if {[string match *.def $input]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}
figure database $input
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL CLASSES
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}
}
proc is_repeater {master} {
    foreach pattern {BUF* INV* CKINV* HB*} {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# AREAS
proc area_um2 {box} {
    expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_physical $master]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
figure die_width_um [format %.3f [expr {double([$die dx]) / $dbu}]]
figure die_height_um [format %.3f [expr {double([$die dy]) / $dbu}]]
figure die_area_um2 [format %.1f [area_um2 $die]]
figure core_area_um2 [format %.1f [area_um2 $core]]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure physical_area_um2 [format %.1f $physical_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $core]}]]
figure database_cells $cells
figure database_slvt_cells $slvt

# CLOCK TREE
# Walks clk from its port through repeaters and clock gates, and counts the repeaters in front of
# every clock pin that it reaches. A register straight on the port net, or behind clock gates
# alone, has no tree above it.
set depth_of {}
set repeaters 0
set queue [list [list [[$block findBTerm clk] getNet] 0]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal] && [[$term getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set through [is_repeater $master]
        if {$through} {
            incr repeaters
        }
        if {$through || ([string match ICG* [$master getName]] && [[$term getMTerm] getName] eq "CLK")} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$depth + $through}]]
                }
            }
        } else {
            dict set depth_of "[$inst getName]/[[$term getMTerm] getName]" $depth
        }
    }
}
set unbuffered 0
dict for {pin depth} $depth_of {
    if {$depth == 0} {
        incr unbuffered
    }
}
figure clock_repeaters $repeaters
figure clock_sinks [dict size $depth_of]
figure clock_sinks_without_repeater $unbuffered
set tree_built [expr {$repeaters > 0 && $unbuffered == 0}]
figure clock_tree [expr {$tree_built ? "built" : "absent"}]

# TIMING
# The port budgets follow the tree's mean arrival once it is built, as in the flow.
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    figure parasitics spef
} elseif {$routed} {
    # Extraction refuses a layout with opens or shorts, and the figures then say why.
    set extracted [file rootname $::env(FIGURES)].spef
    define_process_corner -ext_model_index 0 $corner
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        figure error "extraction failed ([string map {"\n" " "} $message]), see the session log"
        close $figures
        exit 1
    }
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    figure parasitics extracted
} else {
    estimate_parasitics -placement
    figure parasitics estimated
}

# SKEW WITH DERATES
# The sign-off view: setup and hold skew between registers joined by a path, with the 5% derates
# of the constraints and CRPR.
sta::redirect_string_begin
report_clock_skew -setup -clock clk -digits 1
report_clock_skew -hold -clock clk -digits 1
report_clock_latency -clock clk -digits 1
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    puts $figures "report $line"
}
foreach check {setup hold} {
    if {[regexp "(-?\[0-9.\]+) $check skew" $text -> value]} {
        figure ${check}_skew_ps $value
    }
}

# TREE SKEW
# Without derates, the spread of clock arrival over the flops of clk, and the latency at the
# macros' clock pins, which the tree may offset on purpose.
unset_timing_derate
set flop_latencies {}
set macro_latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
        lappend macro_latencies $arrival
    } else {
        lappend flop_latencies $arrival
    }
}
if {[llength $flop_latencies]} {
    set low [tcl::mathfunc::min {*}$flop_latencies]
    set high [tcl::mathfunc::max {*}$flop_latencies]
    figure flop_clock_pins [llength $flop_latencies]
    figure latency_min_ps [format %.1f $low]
    figure latency_max_ps [format %.1f $high]
    figure tree_skew_ps [format %.1f [expr {$high - $low}]]
}
if {[llength $macro_latencies]} {
    figure macro_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$macro_latencies]]
    figure macro_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$macro_latencies]]
}
figure complete 1
close $figures
