source flow/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A signal wire along the first reserved M7 track, across the middle of the die.
set m7 [$tech findLayer $reserved_layer]
set source [open $platform_dir/openRoad/make_tracks.tcl]
regexp "make_tracks $reserved_layer -x_offset (\[0-9.\]+)" [read $source] -> offset
close $source
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x [expr {[$die xMin] + round($offset * $dbu) + 30 * [$m7 getPitchX] * $reserved_track_step}]
set victim ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set victim $net
        break
    }
}
set wire [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {[$die yCenter] - 2000}]
$encoder addPoint $x [expr {[$die yCenter] + 2000}]
$encoder end
puts "broken: [$victim getName] runs on a reserved M7 track at x [expr {double($x) / $dbu}]"

# A cell with four inputs loses its padding: its right neighbour is pulled against it.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match $physical_only_masters [$master getName]]} {
        continue
    }
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    if {$inputs >= $padding_min_inputs} {
        set wide $inst
        break
    }
}
set box [$wide getBBox]
foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $wide && [$other yMin] == [$box yMin] && [$other xMin] >= [$box xMax]
            && [$other xMin] - [$box xMax] < 4000 && ![string match $physical_only_masters [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMax] [$other yMin]
        puts "broken: [$inst getName] abuts [$wide getName]"
        break
    }
}

# An M3 run on the clock's first trunk net, 10 um away from all of its pins.
set trunk [[$block findBTerm clk] getNet]
set m3 [$tech findLayer M3]
set wire [$trunk getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m3 ROUTED
$encoder addPoint [expr {[$die xCenter] + 1000}] [expr {[$die yCenter] - 5000}]
$encoder addPoint [expr {[$die xCenter] + 1000}] [expr {[$die yCenter] + 5000}]
$encoder end
puts "broken: [$trunk getName] has an M3 run in the middle of the die"

write_db $::env(OUTPUT_DB)
