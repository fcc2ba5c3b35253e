source flow/open_design.tcl
source flow/bank_regions.tcl

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

write_db $build/3_1_global_place.odb
