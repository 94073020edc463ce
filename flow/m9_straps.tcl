# VSS M9 STRAPS BETWEEN THE MESH
# The banks of lane 0 read the worst VSS drop, much of it on the M8 spans between the M9
# straps. Two more VSS straps in every 12 um, 3 um either side of each VSS strap, take the
# spans to 6 um. They go in after routing, on M9 and its cuts to M8 alone, where no signal
# routes, so the placement and the routes stay as they are.
proc add_vss_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set net [$block findNet VSS]

  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] eq $m9} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      if {[$box getTechLayer] eq $m8} { lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  if {![llength $straps] || ![llength $rails]} {
    error "m9 straps: VSS has [llength $straps] M9 and [llength $rails] M8 straps"
  }
  set vias {}
  foreach via [$block getVias] {
    if {[regexp {^via8_9_1600_(1600|800)_} [$via getName] -> height]} { dict set vias $height $via }
  }
  if {[dict size $vias] != 2} {
    error "m9 straps: the M8 to M9 vias of the mesh are missing"
  }

  set offset [ord::microns_to_dbu 3.0]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  set added 0
  set cuts 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    foreach shift [list $offset [expr {-$offset}]] {
      set nx1 [expr {$x1 + $shift}]
      set nx2 [expr {$nx1 + $width}]
      set centre [expr {($nx1 + $nx2) / 2}]
      set crossings {}
      foreach rail $rails {
        lassign $rail rx1 ry1 rx2 ry2
        if {$nx1 >= $rx1 && $nx2 <= $rx2} { lappend crossings $rail }
      }
      if {![llength $crossings]} continue
      odb::dbSBox_create $swire $m9 $nx1 $y1 $nx2 $y2 STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $nx1 $y1 $nx2 $y2
      $pin setPlacementStatus FIRM
      foreach rail $crossings {
        lassign $rail rx1 ry1 rx2 ry2
        set height [expr {[ord::dbu_to_microns [expr {$ry2 - $ry1}]] > 1.0 ? 1600 : 800}]
        odb::dbSBox_create $swire [dict get $vias $height] $centre [expr {($ry1 + $ry2) / 2}] STRIPE
        incr cuts
      }
      incr added
    }
  }
  puts "m9 straps: $added VSS straps added with $cuts via arrays to M8"
}
