source flow/settings.tcl
set_thread_count $threads
set corner [from_env CORNER slow]
set views [from_env VIEWS_DIR $build_dir/views]

# One corner a session: with several loaded, every model would get the slow corner's delays.
set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_*.lib]
}
read_liberty $lib_dir/$macro_master.lib
read_db [from_env INPUT_DB $build_dir/final.odb]

# CONSTRAINTS
# The model is written from the functional constraints without the input driver, which would
# otherwise count in every arc that starts at a port.
set source [open $func_sdc]
set text [read $source]
close $source
set view_sdc $views/${design}_${corner}_model.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $views/${design}_$corner.spef

report_checks -path_delay min_max -group_path_count 1 -format end
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
