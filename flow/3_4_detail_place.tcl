source flow/open_design.tcl
source flow/legalize.tcl

# LEGALIZE
legalize
optimize_mirroring
check_placement -verbose

write_db $build/3_4_detail_place.odb
write_def $build/3_4_detail_place.def
