# BANK REGIONS
# Each bank and member table gets a placement region over the channel between its two macros.
# The cells on the macros' signal pins seed its cluster, which then grows by density as in
# "When Clusters Meet Partitions: New Density-Based Methods for Circuit Decomposition"
# (sections 3 and 4). A net counts once all its cells are in the cluster, with a credit of
# 1/(pins - 1) so that wide nets weigh less, and each cell costs 1. A neighbour joins while the
# credit that it completes exceeds the cluster's density, which raises that density. Nets wider
# than cluster_net_limit (clock, reset, scan enable, broadcast buses) never count.

proc net_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  return [lsort -unique $cells]
}

proc cell_nets {cell} {
  global cluster_net_limit
  set nets {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set pins [llength [$net getITerms]]
    if {$pins >= 2 && $pins <= $cluster_net_limit} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Credit of the nets of a cell whose other cells are all members.
proc completed_credit {cell members} {
  set credit 0.0
  foreach net [cell_nets $cell] {
    set cells [net_cells $net]
    set inside 1
    foreach other $cells {
      if {$other ne $cell && ![dict exists $members $other]} {
        set inside 0
      }
    }
    if {$inside} {
      set credit [expr {$credit + 1.0 / ([llength $cells] - 1)}]
    }
  }
  return $credit
}

proc grow_cluster {seeds taken} {
  set members [dict create]
  set credit 0.0
  foreach cell $seeds {
    set credit [expr {$credit + [completed_credit $cell $members]}]
    dict set members $cell 1
  }

  set frontier $seeds
  while {[llength $frontier]} {
    set candidates [dict create]
    foreach cell $frontier {
      foreach net [cell_nets $cell] {
        foreach other [net_cells $net] {
          if {![dict exists $members $other] && ![dict exists $taken $other] && ![[$other getMaster] isBlock]} {
            dict set candidates $other 1
          }
        }
      }
    }
    set frontier {}
    foreach cell [dict keys $candidates] {
      set gain [completed_credit $cell $members]
      if {$gain > $credit / [dict size $members]} {
        dict set members $cell 1
        set credit [expr {$credit + $gain}]
        lappend frontier $cell
      }
    }
  }
  return [list [dict keys $members] [expr {$credit / [dict size $members]}]]
}

# MACRO PAIRS
set pairs [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_row_master && [regexp -- $bank_pattern $name -> index]} {
    dict lappend pairs bank$index $inst
  } elseif {$master eq $sram_table_master && [regexp -- $table_pattern $name -> index]} {
    dict lappend pairs table$index $inst
  }
}

# CLUSTERS AND REGIONS
set taken [dict create]
set regions [open $reports/3_1_bank_regions.txt w]
dict for {slot macros} $pairs {
  set seeds {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $cluster_net_limit} continue
      foreach cell [net_cells $net] {
        if {![[$cell getMaster] isBlock] && ![dict exists $taken $cell]} {
          lappend seeds $cell
        }
      }
    }
  }
  lassign [grow_cluster [lsort -unique $seeds] $taken] members density

  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set region [odb::dbRegion_create $block $slot]
  odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
  foreach cell $members {
    $region addInst $cell
    dict set taken $cell 1
  }
  puts $regions [format "%-8s %5d seeds %6d cells  density %.3f  box %.2f %.2f %.2f %.2f" $slot \
    [llength [lsort -unique $seeds]] [llength $members] $density \
    [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
}
close $regions
