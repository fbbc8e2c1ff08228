source flow/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set report [open $::env(REPORT) w]
set failures 0

proc note {line} {
    puts $::report $line
    puts "manufacturability: $line"
}

proc figure {name count detail} {
    note "$name $count"
    if {$count > 0} {
        incr ::failures
        foreach line [lrange $detail 0 19] {
            note "  $line"
        }
    }
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Wire rectangles of a net, as {layer xmin ymin xmax ymax}; vias give their cut layer.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    set shape [odb::dbShape]
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

# RESERVED M7 TRACKS
# The chip's tracks are counted from the platform's M7 track pattern across the die, every
# step-th track from the first, independent of the grid that the floorplan left. Any block
# shape on M7 that reaches into a reserved track's wire counts, signal, clock and supply alike.
set reserved_layer_object [$tech findLayer $reserved_layer]
set source [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
regexp "make_tracks $reserved_layer -x_offset (\[0-9.\]+) -x_pitch (\[0-9.\]+)" [read $source] -> track_offset track_pitch
close $source
set die [$block getDieArea]
set half_width [expr {[$reserved_layer_object getWidth] / 2}]
set track_pitch [expr {round($track_pitch * $dbu)}]
set reserved_pitch [expr {$track_pitch * $reserved_track_step}]
set reserved_origin [expr {[$die xMin] + round($track_offset * $dbu) + $reserved_track_first * $track_pitch}]
set reserved_count [expr {([$die xMax] - $reserved_origin) / $reserved_pitch + 1}]

proc on_reserved_track {xmin xmax} {
    global reserved_origin reserved_pitch half_width reserved_count
    set first [expr {int(ceil(double($xmin - $half_width - $reserved_origin) / $reserved_pitch))}]
    set first [expr {max($first, 0)}]
    for {set track $first} {$track < $reserved_count} {incr track} {
        set x [expr {$reserved_origin + $track * $reserved_pitch}]
        if {$x - $half_width >= $xmax} {
            break
        }
        if {$x + $half_width > $xmin} {
            return $track
        }
    }
    return -1
}

set wires_on_tracks {}
set checked 0
foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
        lassign $shape layer xmin ymin xmax ymax
        if {$layer ne $reserved_layer} {
            continue
        }
        incr checked
        set track [on_reserved_track $xmin $xmax]
        if {$track >= 0} {
            lappend wires_on_tracks "[$net getName] on reserved track $track, x [um $xmin] to [um $xmax], y [um $ymin] to [um $ymax]"
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} {
                continue
            }
            incr checked
            set track [on_reserved_track [$box xMin] [$box xMax]]
            if {$track >= 0} {
                lappend wires_on_tracks "[$net getName] (supply) on reserved track $track, x [um [$box xMin]] to [um [$box xMax]]"
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $reserved_layer} {
                incr checked
                if {[on_reserved_track [$box xMin] [$box xMax]] >= 0} {
                    lappend wires_on_tracks "port [$port getName] on a reserved track"
                }
            }
        }
    }
}
note "RESERVED $reserved_layer TRACKS: $reserved_count tracks, every $reserved_track_step. of the pitch [um $track_pitch] from x [um $reserved_origin]; $checked block shapes on $reserved_layer"
figure reserved_track_wires [llength $wires_on_tracks] $wires_on_tracks

# PADDING
# Every cell with padding_min_inputs or more inputs keeps padding_sites free sites on each
# side. Fillers are laid after routing and are no neighbours; a row's end counts as free.
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
set gap [expr {$padding_sites * $site_width}]
set rows {}
set wide {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match $physical_only_masters [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
    if {$inputs >= $padding_min_inputs} {
        lappend wide $inst
    }
}
set unpadded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] xmin xmax inst
        if {$inst ni $wide} {
            continue
        }
        if {$index > 0} {
            set left [lindex $cells $index-1]
            if {$xmin - [lindex $left 1] < $gap} {
                lappend unpadded "[$inst getName] ([[$inst getMaster] getName]) touches [[lindex $left 2] getName] on the left at x [um $xmin], y [um $y]"
            }
        }
        if {$index < $count - 1} {
            set right [lindex $cells $index+1]
            if {[lindex $right 0] - $xmax < $gap} {
                lappend unpadded "[$inst getName] ([[$inst getMaster] getName]) touches [[lindex $right 2] getName] on the right at x [um $xmax], y [um $y]"
            }
        }
    }
}
note "PADDING: [llength $wide] cells with $padding_min_inputs or more inputs, $padding_sites site ([um $gap] um) on each side"
figure unpadded_cells [llength $unpadded] $unpadded

# CLOCK TRUNKS
# Each clock is walked from its port through buffers, inverters and clock gates. A net that
# reaches no register or macro clock pin lies above the last buffer level. Its wires below the
# lowest trunk layer may only reach its own pins: anything further than pin_access from every
# pin of the net is a trunk segment on a low layer.
set trunk_bottom [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set pin_access [expr {round($trunk_pin_access * $dbu)}]
proc is_passing {master} {
    foreach pattern [concat $::repeater_masters [list $::clock_gate_masters]] {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}
set queue {}
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "clock port $port does not exist"
    }
    lappend queue [$bterm getNet]
}
set seen {}
set trunks {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$term getInst]
        if {[is_passing [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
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
set low_segments {}
set trunk_length 0
foreach net $trunks {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [$term getBBox]
    }
    foreach port [$net getBTerms] {
        lappend pins [$port getBBox]
    }
    foreach shape [net_shapes $net] {
        lassign $shape layer xmin ymin xmax ymax
        set trunk_length [expr {$trunk_length + ($xmax - $xmin) + ($ymax - $ymin)}]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level == 0 || $level >= $trunk_bottom} {
            continue
        }
        set near 0
        foreach box $pins {
            if {$xmin >= [$box xMin] - $pin_access && $xmax <= [$box xMax] + $pin_access
                    && $ymin >= [$box yMin] - $pin_access && $ymax <= [$box yMax] + $pin_access} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend low_segments "[$net getName] on $layer, x [um $xmin] to [um $xmax], y [um $ymin] to [um $ymax]"
        }
    }
}
if {![llength $trunks]} {
    error "no clock trunk found: the clock ports reach registers directly or the walk failed"
}
note "CLOCK TRUNKS: [llength $trunks] nets above the last buffer level, on $clock_trunk_layers, pin access within $trunk_pin_access um"
figure low_trunk_segments [llength $low_segments] $low_segments

close $report
if {$failures} {
    error "manufacturability: $failures of 3 rules broken, see $::env(REPORT)"
}
puts "manufacturability: all three rules hold"
