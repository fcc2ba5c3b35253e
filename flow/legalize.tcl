# Repair buffers, tree buffers and clock gates join no region, and the legalizer treats a region as
# a fence. A cell left in a bank channel or in the macro halos beside it would be pushed out past the
# macros, so it joins the region before every legalization.
proc legalize {} {
  global block dbu region_capture max_displacement
  set capture [expr {round($region_capture * $dbu)}]
  set joined 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] - $capture && $x < [$box xMax] + $capture && $y >= [$box yMin] && $y < [$box yMax]} {
          $region addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "cells joined to bank regions: $joined"
  detailed_placement -max_displacement $max_displacement
}
