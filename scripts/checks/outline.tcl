proc fail {message} {
  puts "FAIL outline: $message"
  exit 1
}

proc load {name} {
  set path $::env($name)
  if {![file readable $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

set failures {}

# slice: standard cells and macros of the scan netlist over the core of the slice as built
set scan [load SCAN_ODB]
set slice [load SLICE_ODB]
set area 0.0
foreach inst [$scan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um $scan [$master getWidth]] * [um $scan [$master getHeight]]}]
}
set core [$slice getCoreArea]
set core_area [expr {[um $slice [$core dx]] * [um $slice [$core dy]]}]
set utilisation [expr {100.0 * $area / $core_area}]
set low [expr {$::env(UTILISATION_PCT) - $::env(UTILISATION_BELOW_PCT)}]
puts [format "slice: %.1f um2 of cells and macros over a core of %.3f x %.3f um" $area \
  [um $slice [$core dx]] [um $slice [$core dy]]]
if {$utilisation > $::env(UTILISATION_PCT) || $utilisation < $low} {
  lappend failures [format "slice utilisation %.1f%% is outside %.1f%% to %.1f%%" $utilisation $low $::env(UTILISATION_PCT)]
}

# top: a 5:4 outline within one row
set top [load TOP_ODB]
set die [$top getDieArea]
set width [um $top [$die dx]]
set height [um $top [$die dy]]
set aspect [expr {$height / $width}]
puts [format "top: die %.3f x %.3f um, width to height %.4f" $width $height [expr {$width / $height}]]
if {abs($height - $::env(ASPECT) * $width) > $::env(ROW_HEIGHT)} {
  lappend failures [format "the die is %.3f um high, and a %.2f outline of that width is %.3f" \
    $height $::env(ASPECT) [expr {$::env(ASPECT) * $width}]]
}

# channels: the gap between neighbours in a row of slices, rows found from the slices' own heights
set slices {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slices $inst
  }
}
if {[llength $slices] != $::env(SLICES)} {
  fail "expected $::env(SLICES) instances of $::env(SLICE_MASTER), found [llength $slices]"
}
set widest 0.0
set narrowest ""
foreach inst $slices {
  set box [$inst getBBox]
  set next ""
  foreach other $slices {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] < [$box xMax] || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$next eq "" || [$other_box xMin] < [[$next getBBox] xMin]} {
      set next $other
    }
  }
  if {$next eq ""} {
    continue
  }
  set gap [um $top [expr {[[$next getBBox] xMin] - [$box xMax]}]]
  puts [format "channel %s to %s: %.3f um" [$inst getName] [$next getName] $gap]
  set widest [expr {max($widest, $gap)}]
  set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
}
if {$narrowest eq ""} {
  fail "no two slices stand side by side"
}

# slices that overlap have no channel at all
foreach inst $slices {
  foreach other $slices {
    set a [$inst getBBox]
    set b [$other getBBox]
    if {$other ne $inst && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {$widest > $::env(CHANNEL_UM)} {
  lappend failures [format "the widest channel is %.3f um" $widest]
}

set figure [format "slice utilisation %.1f%%, top %.3f x %.3f um (aspect %.4f), channels %.3f to %.3f um" \
  $utilisation $width $height $aspect $narrowest $widest]
set limits [format "(limits %.0f%% down to %.0f%%, %.2f within %.2f um, %.0f um)" \
  $::env(UTILISATION_PCT) $low $::env(ASPECT) $::env(ROW_HEIGHT) $::env(CHANNEL_UM)]
puts "$figure $limits"
if {[llength $failures]} {
  puts "FAIL outline: [join $failures {; }]"
  exit 1
}
puts "PASS outline: $figure"
