set mode $::env(MODE)
set report [open $::env(AUDIT_REPORT) w]
proc audit {report item count detail} {
    puts $report "$item $count"
    puts "audit: $::mode: $item $count$detail"
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# NAMES THAT MATCH NOTHING
# Every object query of the constraints is counted, and those that find nothing are listed.
set ::query_count 0
set ::unmatched {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $query_commands {
    rename $query audited_$query
    proc $query {args} [string map [list QUERY $query] {
        incr ::query_count
        set found [audited_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $query_commands {
    rename $query {}
    rename audited_$query $query
}
foreach miss $::unmatched {
    puts "audit: $mode: matches nothing: $miss"
}
audit $report unmatched_names [llength $::unmatched] " of $::query_count queries"

# UNCONSTRAINED ENDPOINTS
# Register data pins and outputs without a setup check, left out where a constant holds them.
set unconstrained {}
set endpoints [all_registers -data_pins]
foreach port [all_outputs] {
    lappend endpoints [sta::get_port_pin $port]
}
foreach pin $endpoints {
    if {[get_property $pin slack_max] > 1e29} {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend unconstrained [get_full_name $pin]
        }
    }
}
foreach name [lsort $unconstrained] {
    puts "audit: $mode: unconstrained: $name"
}
audit $report unconstrained_endpoints [llength $unconstrained] " of [llength $endpoints] endpoints"

# MACROS
# Each macro is placed and fixed inside the core, on the manufacturing grid, in an orientation
# that its LEF allows, and clear of the other macros.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is $status, not fixed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetric [expr {[[$inst getMaster] getSymmetryR90] ? 1 : 0}]
    if {$orient in {R90 R270 MXR90 MYR90} && !$symmetric} {
        lappend illegal "$name is turned $orient, which its LEF does not allow"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} continue
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
foreach reason $illegal {
    puts "audit: $mode: illegal macro: $reason"
}
audit $report illegal_macros [llength $illegal] " of [llength $macros] macros"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net has a block pin.
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getBTerms]]} {
        lappend open_pins "net [$net getName] has no block pin"
    }
}
foreach name $open_pins {
    puts "audit: $mode: unconnected supply: $name"
}
audit $report unconnected_supplies [llength $open_pins] " of $supply_pins supply pins"

# PLACED NETLIST
if {$::env(NETLIST_OUT) ne ""} {
    write_verilog $::env(NETLIST_OUT)
}
close $report
