source $::env(PROJECT_ROOT)/flow/common/macros.tcl

lassign [ord::get_core_area] core_left core_bottom core_right core_top

# The west column is mirrored so that its pins, on the macros' left edge, face the centre. Both
# columns hang from the same top edge, which leaves the south band for the link-side units.
set column_top [expr {$core_top - $::env(PORT_NORTH_BAND)}]

set y $column_top
foreach pattern {*payload.bank0.memory *xseg_tracker.bank0.memory *range_table.memory} {
  set inst [find_macro $pattern]
  lassign [macro_size $inst] width height
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
}

set y $column_top
foreach pattern {*payload.bank1.memory *xseg_tracker.bank1.memory} {
  set inst [find_macro $pattern]
  lassign [macro_size $inst] width height
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
}

fix_macros
