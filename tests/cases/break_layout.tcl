read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Two macros on one spot
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
lassign [[lindex $macros 0] getLocation] x y
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM

# One cell off its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            $iterm disconnect
            break
        }
    }
    break
}

write_db $::env(OUTPUT_DB)
