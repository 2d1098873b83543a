# Lane SRAMs in two columns from the south edge, pins facing the middle

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set channel_stores [macros_of $block fakeram_256x64]
set state_stores [macros_of $block fakeram7_128x64]
if {[llength $channel_stores] != 4 || [llength $state_stores] != 1} {
  utl::error FLW 921 "Expected four channel stores and one state store, found $channel_stores $state_stores"
}

# A macro's y is a multiple of 2.16 um (8 rows, 45 M4 tracks), so its M4 pins sit on tracks.
set macro_grid 2.16
set site_width 0.054
proc on_grid {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set channel_width 16.72
set channel_height 42.0
set east_x [expr {floor(($core_right - $channel_width) / $site_width + 1e-6) * $site_width}]

# West column, mirrored so that the pins face east, with the state store on top
set y [on_grid $core_bottom $macro_grid]
foreach name [lrange $channel_stores 0 1] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  set y [on_grid [expr {$y + $channel_height}] $macro_grid]
}
place_macro -macro_name [lindex $state_stores 0] -location [list $core_left $y] -orientation MY -exact

# East column in R0, pins facing west
set y [on_grid $core_bottom $macro_grid]
foreach name [lrange $channel_stores 2 3] {
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  set y [on_grid [expr {$y + $channel_height}] $macro_grid]
}

foreach name [concat $channel_stores $state_stores] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Half-density bands in front of the pin edges keep room for the hold buffers of the SRAM inputs.
# They start past the row halo and its end caps, which the detailed placer refuses under a blockage.
set band_start [expr {round(2.5 * $micron)}]
set band_end [expr {round(8.5 * $micron)}]
foreach name [concat $channel_stores $state_stores] {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $band_start}]
    set x2 [expr {[$box xMax] + $band_end}]
  } else {
    set x1 [expr {[$box xMin] - $band_end}]
    set x2 [expr {[$box xMin] - $band_start}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity 50
}
