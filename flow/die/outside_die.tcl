# Shapes of a routed layout that lie outside its die

set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "die %.3f %.3f %.3f %.3f" [expr {$die_left / double($units)}] [expr {$die_bottom / double($units)}] \
  [expr {$die_right / double($units)}] [expr {$die_top / double($units)}]]

# Each kind of object keeps its count, its shapes outside and the furthest overhang.
set ::kinds {}
proc count {kind} {
  if {![dict exists $::kinds $kind]} {
    dict set ::kinds $kind [dict create seen 0 outside {} overhang 0]
  }
  dict with ::kinds $kind {
    incr seen
  }
}

proc judge {kind name left bottom right top} {
  global die_left die_bottom die_right die_top report units
  count $kind
  set beyond [expr {max($die_left - $left, $die_bottom - $bottom, $right - $die_right, $top - $die_top)}]
  if {$beyond <= 0} {
    return
  }
  dict with ::kinds $kind {
    lappend outside $name
    set overhang [expr {max($overhang, $beyond)}]
  }
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {$left / double($units)}] [expr {$bottom / double($units)}] \
    [expr {$right / double($units)}] [expr {$top / double($units)}]]
}

# instances
# A cell's rails and pins can reach past its placement box, so each master's
# shapes give its extent beyond that box, turned with the instance.
set reach [dict create]
proc master_reach {master} {
  set left 0
  set bottom 0
  set right [$master getWidth]
  set top [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  list [expr {-$left}] [expr {-$bottom}] [expr {$right - [$master getWidth]}] [expr {$top - [$master getHeight]}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $reach $master_name]} {
    dict set reach $master_name [master_reach $master]
  }
  lassign [dict get $reach $master_name] west south east north
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list $north $south] south north}
    MY {lassign [list $east $west] west east}
    R180 {lassign [list $east $west $north $south] west east south north}
    default {
      count instance
      dict with ::kinds instance {
        lappend outside "[$inst getName] in [$inst getOrient]"
      }
      puts $report "instance [$inst getName] orientation [$inst getOrient] not handled"
      continue
    }
  }
  set box [$inst getBBox]
  judge instance [$inst getName] [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]
}

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      judge pin "[$bterm getName] [[$box getTechLayer] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# special wires and their vias
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          judge special_via "[$net getName] [[$shape getTechLayer] getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        judge special_wire "[$net getName] [[$box getTechLayer] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# routed wires and vias of signal and clock nets
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  judge routed_net [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# fill, obstructions and placement blockages
foreach fill [$block getFills] {
  set rect [$fill getRect]
  judge fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  judge obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  judge blockage placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# rows and regions, which later placement would use
foreach row [$block getRows] {
  set box [$row getBBox]
  judge row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    judge region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
close $report

set failed 0
foreach kind {instance pin special_wire special_via routed_net fill obstruction blockage row region} {
  if {![dict exists $::kinds $kind]} {
    count $kind
    dict with ::kinds $kind {
      set seen 0
    }
  }
  dict with ::kinds $kind {
    if {[llength $outside]} {
      incr failed
      puts [format "FAIL die/%s: %d of %d outside the die, up to %.3f um, for example %s" $kind [llength $outside] $seen \
        [expr {$overhang / double($units)}] [join [lrange $outside 0 2] {, }]]
    } else {
      puts "PASS die/$kind: $seen inside the die"
    }
  }
}

# Objects that a routed layout must have: a DEF that lost a section is no pass.
set empty {}
foreach kind {instance pin special_wire special_via routed_net row} {
  if {[dict get $::kinds $kind seen] == 0} {
    lappend empty $kind
  }
}
if {[llength $empty]} {
  incr failed
  puts "FAIL die/read: none of [join $empty {, }] in $layout"
}
if {$failed} {
  exit 1
}
