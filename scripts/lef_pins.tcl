# The signal pins of a one-macro abstract, as a dict of its macro, database unit, size and pins,
# each signal port with its shapes {layer x1 y1 x2 y2} in um as written. Any line that is not one
# of the statements below stops the reader, so that a shape in a form it does not know (a polygon,
# a via, a mask) cannot drop out of a comparison unseen.
proc read_abstract_pins {path} {
  if {![file readable $path]} {
    error "no abstract at '$path'"
  }
  set number {-?[0-9]+(\.[0-9]+)?}
  set macro ""
  set dbu ""
  set size {}
  set pins {}
  set pin ""
  set section ""
  set source [open $path]
  set line_number 0
  while {[gets $source line] >= 0} {
    incr line_number
    set text [join [regexp -all -inline {[^\s;]+|;} $line] " "]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set known 1

    if {$section eq "units"} {
      if {[regexp "^DATABASE MICRONS (\[0-9\]+) ;$" $text -> dbu]} {
      } elseif {$text eq "END UNITS"} {
        set section ""
      } else {
        set known 0
      }
    } elseif {$section eq "port"} {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
      } elseif {[regexp "^RECT ($number) ($number) ($number) ($number) ;$" $text -> x1 - y1 - x2 - y2 -]} {
        if {$layer eq ""} {
          close $source
          error "$path: line $line_number: a shape before its layer"
        }
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
      } elseif {$text eq "END"} {
        set section pin
      } else {
        set known 0
      }
    } elseif {$section eq "obs"} {
      if {[regexp {^LAYER \S+ ;$} $text] || [regexp "^RECT ($number ){4};$" $text]} {
      } elseif {$text eq "END"} {
        set section macro
      } else {
        set known 0
      }
    } elseif {$section eq "pin"} {
      if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $text]} {
      } elseif {[regexp {^USE (\S+) ;$} $text -> use]} {
      } elseif {$text eq "PORT"} {
        set section port
        set layer ""
      } elseif {$text eq "END $pin"} {
        if {$use ni {POWER GROUND}} {
          if {[dict exists $pins $pin]} {
            close $source
            error "$path: line $line_number: a second pin $pin"
          }
          dict set pins $pin $shapes
        }
        set section macro
      } else {
        set known 0
      }
    } elseif {$section eq "macro"} {
      if {[regexp {^FOREIGN \S+( \S+ \S+)? ;$} $text] || [regexp {^CLASS \S+ ;$} $text]} {
      } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $text -> width - height -]} {
        set size [list $width $height]
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        set section pin
        set use SIGNAL
        set shapes {}
      } elseif {$text eq "OBS"} {
        set section obs
      } elseif {$text eq "END $macro"} {
        set section done
      } else {
        set known 0
      }
    } elseif {$section eq ""} {
      if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $text]} {
      } elseif {$text eq "UNITS"} {
        set section units
      } elseif {[regexp {^MACRO (\S+)$} $text -> macro]} {
        set section macro
      } else {
        set known 0
      }
    } elseif {$section eq "done"} {
      if {$text ne "END LIBRARY"} {
        set known 0
      }
    }
    if {!$known} {
      close $source
      error "$path: line $line_number: not read: [string trim $line]"
    }
  }
  close $source

  if {$section ni {done ""} || $macro eq ""} {
    error "$path: no complete macro"
  }
  if {$dbu eq "" || $size eq ""} {
    error "$path: no database unit or no size"
  }
  if {[dict size $pins] == 0} {
    error "$path: no signal pins"
  }
  return [dict create macro $macro dbu $dbu size $size pins $pins]
}

# A shape {layer x1 y1 x2 y2} in um as database units of DBU a micron. A coordinate off that grid
# is an error, as rounding it would hide a difference below one unit.
proc shape_units {shape dbu} {
  set units [list [lindex $shape 0]]
  foreach value [lrange $shape 1 end] {
    set scaled [expr {$value * $dbu}]
    set whole [expr {round($scaled)}]
    if {abs($scaled - $whole) > 1e-6} {
      error "$value um is off the grid of $dbu units a micron"
    }
    lappend units $whole
  }
  return $units
}

# Every port's shapes in database units
proc pins_units {pins dbu} {
  set units {}
  dict for {name shapes} $pins {
    if {[catch {dict set units $name [lmap shape $shapes { shape_units $shape $dbu }]} message]} {
      error "port $name: $message"
    }
  }
  return $units
}

# Shapes in database units as text in um, none for no shape
proc shapes_text {shapes dbu} {
  if {[llength $shapes] == 0} {
    return none
  }
  set texts {}
  foreach shape $shapes {
    set values [lmap value [lrange $shape 1 end] { format %.3f [expr {double($value) / $dbu}] }]
    lappend texts "[lindex $shape 0] [join $values { }]"
  }
  return [join $texts " and "]
}

# The ports whose shapes differ between two dicts of port to shapes, in database units. A port
# must have exactly one shape on each side, and the same one.
proc pin_differences {have want} {
  set names [lsort -unique [concat [dict keys $have] [dict keys $want]]]
  set differing {}
  foreach name $names {
    set ours {}
    set theirs {}
    if {[dict exists $have $name]} { set ours [dict get $have $name] }
    if {[dict exists $want $name]} { set theirs [dict get $want $name] }
    if {[llength $ours] != 1 || $ours ne $theirs} {
      lappend differing $name $ours $theirs
    }
  }
  return $differing
}
