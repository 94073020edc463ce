# GLOBAL ROUTE OVERFLOW
# Detailed routing starts only from a global route without overflow. The router marks each gcell
# edge over its adjusted capacity with the tracks that it lacks. An incremental route adds its
# markers to those of the routes before it, so these are cleared when the session opens.
proc clear_overflow_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Tracks over the adjusted capacity and the gcell edges that carry them, from the markers.
proc overflow_count {stage} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  set overflow 0
  set edges 0
  if {$category ne "NULL"} {
    set markers [$category getMarkers]
    foreach group [$category getMarkerCategories] {
      lappend markers {*}[$group getMarkers]
    }
    foreach marker $markers {
      if {![regexp {congestion:(\d+)} [$marker getComment] -> tracks]} {
        error "$stage: unread congestion marker: [$marker getComment]"
      }
      incr overflow $tracks
      incr edges
    }
  }
  return [list $overflow $edges]
}

proc stop_on_overflow {stage} {
  lassign [overflow_count $stage] overflow edges
  if {$overflow > 0} {
    error "$stage: global route overflow of $overflow tracks on $edges gcell edges"
  }
  puts "$stage: global route without overflow"
}
