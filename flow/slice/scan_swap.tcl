# Scan swap: every flop of the top becomes its scan twin, SE on scan_en

# ASAP7's scan flop SDFHx1 to x4 has the footprint class of DFFHQNx1 to x3
# with two more pins and only QN, as the plain flops of synthesis have.
# odb can't swap masters with other pins, so each flop is made anew under
# its own name and wired as before. SI stays open until the stitch.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive threshold]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_${threshold}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match SDF* $master] && ![string match ICG* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan swap: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# kept cells
# The reset block's scan bypass cells stay as synthesis left them: timing
# repair at placement had merged the core reset's bypass into the gates
# behind it (an OAI21 that also takes the reset pin), and the pin then
# reached every register of the core reset in functional mode.
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_reset.u_*_bypass.u_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 10} {
  error "kept cells: $kept bypass cells found in the reset block, 10 expected"
}
puts "kept cells: $kept"
