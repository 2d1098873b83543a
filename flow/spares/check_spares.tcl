# Spare modules against the plan: complete, tied and near every standard cell of the logic

# Returns a list of results, each {name ok detail}, for the caller's own verdicts.
proc check_spares {block modules radius clock_name {module ""}} {
  if {$module eq ""} { set module $::spare_module }
  set micron [$block getDbUnitsPerMicron]
  set results {}
  set roles [dict create {*}$module]
  set found [dict create]
  set wrong {}
  set loose {}
  set spare_area 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> tag role]} {
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend found $tag $inst
    if {![dict exists $roles $role] || [$master getName] ne "[dict get $roles $role]_ASAP7_75t_R"} {
      lappend wrong [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {[string match flop_* $role] && [[$iterm getMTerm] getName] eq "CLK"} {
        # the clock net, or a leaf of its tree once that is built
        set ok [expr {$net ne "NULL" && ([$net getName] eq $clock_name || [$net getSigType] eq "CLOCK")}]
      } else {
        set ok [expr {$net ne "NULL" && [$net getName] eq "spare_${tag}_lo"}]
      }
      if {!$ok} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  set per_module [expr {[llength $module] / 2}]
  set complete 0
  set centres {}
  dict for {tag insts} $found {
    if {[llength $insts] == $per_module} { incr complete }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  }
  lappend results [list spare_modules [expr {$complete == $modules && [dict size $found] == $modules && [llength $wrong] == 0}] \
    [format "%d of %d modules complete, %d cells, %.1f um2 (%.2f%% of the other standard cells' %.1f um2), %d of wrong master %s" \
      $complete $modules [expr {$spare_area > 0 ? [llength [concat {*}[dict values $found]]] : 0}] $spare_area \
      [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] $cell_area [llength $wrong] [lrange $wrong 0 4]]]
  lappend results [list spare_ties [expr {[llength $loose] == 0}] "[llength $loose] spare inputs off their tie net or clock [lrange $loose 0 4]"]

  # farthest standard cell of the logic from a module centre, Manhattan
  set farthest 0
  set farthest_name ""
  if {[llength $centres]} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
      if {[string match spare_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set nearest inf
      foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
      }
    }
  }
  set farthest_um [expr {double($farthest) / $micron}]
  lappend results [list spare_reach [expr {[llength $centres] > 0 && $farthest_um <= $radius}] \
    [format "farthest standard cell %.1f um from a module centre (%s), at most %s" $farthest_um $farthest_name $radius]]
  return $results
}
