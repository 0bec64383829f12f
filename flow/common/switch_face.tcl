# port-to-switch pins
# A port's sw_ and xb_ pins and the switch's matching pN_ pins stand at the same x in the top and on
# the same layer, so every wire between them crosses the 10 um channel straight. Requests and
# words to the switch are on M3, grants and crossbar words from it on M5, both in bit order at a
# 0.288 um step (8 M3 and 6 M5 tracks), centred on the port's north edge. At half that step the
# switch's global routing overflowed on M3 and M5 beside the pins.
set ::switch_face_buses {
  M3 {sw_req_valid sw_req_dest sw_req_words sw_hold sw_word_valid sw_word_skip sw_word_sop
      sw_word_eop sw_word_data sw_hdr_credit sw_data_credit sw_link_active sw_fifo_credit
      sw_np_fifo_credit sw_entry_credit sw_skip_risk}
  M5 {xb_grant_valid xb_grant_class xb_word_en xb_valid xb_sop xb_eop xb_data xb_src}
}
set ::switch_face_step 0.288
set ::switch_face_tracks {M3 {0.009 0.036} M5 {0.012 0.048}}

# centres of ports 1 and 2 in the switch's coordinates, in um
# partitions.tcl stops the top's floorplan if the placement that it derives from the outlines puts
# them elsewhere.
set ::switch_face_centres {1 74.736 2 195.696}

# bits of a bus in index order, or the scalar port itself
proc switch_face_bits {name} {
  set indexed {}
  foreach bit [get_ports $name] {
    set full [get_full_name $bit]
    if {![regexp {\[([0-9]+)\]$} $full -> index]} {
      return [list $full]
    }
    lappend indexed [list $index $full]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $indexed] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Places the face's pins on the edge at y (um), centred at centre_x.
# rename maps a port's bus name to the level's own (itself in the port, pN_ in the switch).
proc place_switch_face {centre_x y rename} {
  global switch_face_buses switch_face_step switch_face_tracks
  set placed 0
  foreach {layer buses} $switch_face_buses {
    set names {}
    foreach bus $buses {
      lappend names {*}[switch_face_bits [{*}$rename $bus]]
    }
    lassign [dict get $switch_face_tracks $layer] offset pitch
    set first [expr {$centre_x - ([llength $names] - 1) * $switch_face_step / 2.0}]
    set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
    set index 0
    foreach name $names {
      set x [expr {$first + $index * $switch_face_step}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -force_to_die_boundary
      incr index
    }
    incr placed [llength $names]
  }
  return $placed
}
