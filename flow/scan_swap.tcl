set input_stage 2_pdn
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same name, with the
# scan enable on SE. The scan input stays open until the chains are stitched by location.
# Every register must have a twin, so a flop type that synthesis should not have used stops
# the flow here. The twin has two more pins, which the database cannot swap in place, so the
# flop is made anew.
set swapped {}
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        error "register [$inst getName] is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} {
        error "register [$inst getName]: no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    dict incr swapped [$twin getName]
}
global_connect
dict for {master count} $swapped {
    puts "SCAN SWAP: $count $master"
}

write_stage 3_scan_swap
