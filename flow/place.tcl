set input_stage 3_scan_swap
source flow/setup.tcl

set padded [pad_wide_cells]
puts "PADDING: [llength $padded] masters with $padding_min_inputs or more inputs"

# GLOBAL PLACEMENT
# Placed once before the chains are stitched, so that stitching can follow the flops' places.
global_placement -timing_driven -routability_driven -density $place_density
global_connect

write_stage 4_place
