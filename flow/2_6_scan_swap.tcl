source flow/open_design.tcl

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# SWAP FLOPS
# A scan flop has two more pins than its plain twin and cannot take the master in place. A new
# instance takes over the pins and then the name of the old one.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind flavour]} continue
  if {![dict exists $scan_twins $kind]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan_twin]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect
puts "scan flops swapped in: $swapped"

write_db $build/2_6_scan_swap.odb
