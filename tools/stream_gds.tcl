# GDS STREAM
# The cell layouts are copied from the kit's files in place. The macros have no layout in the kit,
# so their cells stay empty and the GDS holds their outline and pins from the database alone.
read_db $::env(LAYOUT_ODB)
write_gds -tech $::env(LAYOUT_TECH) -cells $::env(CELL_GDS) -allow_empty {^fakeram_} $::env(GDS_FILE)
