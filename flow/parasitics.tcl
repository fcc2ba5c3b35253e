# The router's own extraction read routed setup 10 ps better than sign-off, which extracts with
# OpenROAD. The flow extracts with OpenROAD too, from a DEF of the layout.
proc extract_spef {spef} {
  global env
  set name [file rootname [file tail $spef]]
  set def [file join $env(BUILD) ${name}_extract.def]
  write_def $def
  set env(LAYOUT_DEF) $def
  set env(SPEF_FILE) $spef
  file delete $spef
  exec {*}$env(EXTRACTOR) -log [file join $env(LOG_DIR) ${name}_extract.log] flow/extract.tcl > /dev/null 2>@1
  file delete $def
  if {![file exists $spef]} {
    error "no parasitics in $spef"
  }
}
