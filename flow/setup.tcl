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
