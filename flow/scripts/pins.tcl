# =============================================================================
# pins.tcl : pin placement from the committed pin order
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set pin_length 0.3

# Reserved M7 stripes, for the clock pin
set stripe_period $::env(M7_STRIPE_PERIOD)
set stripe_offset $::env(M7_STRIPE_OFFSET)
set stripe_width $::env(M7_STRIPE_WIDTH)

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
proc expand_bus { name } {
  if { ![regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last] } {
    return [list $name]
  }
  set step [expr { $last >= $first ? 1 : -1 }]
  set bits {}
  for { set bit $first } { $bit != $last + $step } { incr bit $step } {
    lappend bits "$base\[$bit\]"
  }
  return $bits
}

set groups {}
set file [open $::env(PIN_ORDER_FILE) r]
while { [gets $file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set edge [lindex $words 0]
  set position [lindex $words 1]
  set pitch [lindex $words 2]
  set layers {}
  set names {}
  foreach word [lrange $words 3 end] {
    if { [regexp {^M\d$} $word] } {
      lappend layers $word
    } else {
      lappend names {*}[expand_bus $word]
    }
  }
  if { $edge ni {north south east west} || ![llength $layers] || ![llength $names] } {
    utl::error FLW 901 "Unreadable pin order line: $line"
  }
  lappend groups [list $edge $position $pitch $layers $names]
}
close $file

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set placed {}
foreach group $groups {
  lassign $group edge position pitch layers names
  set length [expr { $edge in {north south} ? $die_width : $die_height }]
  set span [expr { $pitch * ([llength $names] - 1) }]
  if { [string match *% $position] } {
    set first [expr { [string trimright $position %] / 100.0 * $length - $span / 2.0 }]
  } else {
    set first $position
  }

  set index 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      utl::error FLW 902 "Pin order names $name, which is not a port"
    }
    if { [dict exists $placed $name] } {
      utl::error FLW 903 "Pin order lists $name twice"
    }
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [expr { $first + $pitch * $index }]
    incr index

    # A clock pin on M7 moves out of the reserved stripes
    if { $layer eq "M7" } {
      set phase [expr { fmod($along - $stripe_offset, $stripe_period) }]
      if { $phase >= 0 && $phase < $stripe_width } {
        set along [expr { $along - $phase - 1.0 }]
      }
    }

    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set width [expr { double($width) / $dbu }]
    switch $edge {
      north {
        set location [list $along $die_height]
        set size [list $width $pin_length]
      }
      south {
        set location [list $along 0]
        set size [list $width $pin_length]
      }
      west {
        set location [list 0 [expr { $die_height - $along }]]
        set size [list $pin_length $width]
      }
      east {
        set location [list $die_width [expr { $die_height - $along }]]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    dict set placed $name $edge
  }
}

# Every signal port must be in the pin order
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $placed [$bterm getName]] } {
    utl::error FLW 904 "Port [$bterm getName] is missing from the pin order"
  }
}
puts "Pins: [dict size $placed] placed from [file tail $::env(PIN_ORDER_FILE)]"
