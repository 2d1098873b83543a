# Spare-cell modules, placed at the points of a level's plan after global placement

# One module: its cells by role, in the order in which they are laid along two rows
set ::spare_module {
  tielo TIELOx1 tiehi TIEHIx1
  flop_0 SDFHx1 flop_1 SDFHx1 icg ICGx1 clkbuf BUFx4
  buf_0 BUFx2 buf_1 BUFx2 inv_0 INVx1 inv_1 INVx1 inv_2 INVx1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nand2_2 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 nor2_2 NOR2x1
  aoi21_0 AOI21x1 aoi21_1 AOI21x1 oai21_0 OAI21x1 oai21_1 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x1 xnor2 XNOR2x1
}

# The top's module has one cell of each kind and no XNOR2, AOI22 or OAI22, so that a module can
# stand within 25 um of every cell of its long strip for under 2% of the strip's cell area.
set ::spare_module_top {
  tielo TIELOx1 tiehi TIEHIx1
  flop_0 SDFHx1 icg ICGx1 clkbuf BUFx4 buf_0 BUFx2 inv_0 INVx1 inv_1 INVx1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 aoi21_0 AOI21x1 oai21_0 OAI21x1 xor2 XOR2x1
}

# Every input goes to the module's tie-low net, except the flops' clocks, which join the level's
# clock so that the tree builder serves them now and a later change needs no clock wiring. Gates
# are don't-touch so that no repair removes or resizes them. The flops must stay free, because the
# tree builder stops on a don't-touch sink.
proc insert_spares {points clock_name {module ""}} {
  if {$module eq ""} { set module $::spare_module }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $micron)}]
  set clock [$block findNet $clock_name]
  if {$clock eq "NULL"} {
    utl::error FLW 961 "Spares: no clock net $clock_name"
  }

  set number 0
  set created 0
  foreach {x y} $points {
    set tag [format %02d $number]
    set low [odb::dbNet_create $block spare_${tag}_lo]

    # two rows of about half the module's width each, centred on the point
    set cells {}
    set width 0
    foreach {role cell} $module {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      if {$master eq "NULL"} {
        utl::error FLW 962 "Spares: no master ${cell}_ASAP7_75t_R"
      }
      lappend cells $role $master
      set width [expr {$width + [$master getWidth]}]
    }
    set left [expr {round($x * $micron) - $width / 4}]
    set bottom [expr {round($y * $micron)}]
    set cursor $left
    set row 0
    set module_insts {}
    foreach {role master} $cells {
      if {$row == 0 && $cursor - $left > $width / 2} {
        set row 1
        set cursor $left
      }
      set inst [odb::dbInst_create $block $master spare_${tag}_$role]
      $inst setLocation $cursor [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      incr created

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[string match SDFH* [$master getName]] && [$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
      if {$role eq "tielo"} {
        [$inst findITerm L] connect $low
      }
      if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      lappend module_insts $inst
    }

    # A module whose centre lies in a placement region joins that region's group, since the
    # legalizer keeps every other cell out of a region.
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach box [$region getBoundaries] {
        if {[$box xMin] <= round($x * $micron) && round($x * $micron) < [$box xMax]
            && [$box yMin] <= $bottom && $bottom < [$box yMax]} {
          foreach inst $module_insts { $group addInst $inst }
        }
      }
    }
    $low setDoNotTouch 1
    incr number
  }
  global_connect
  utl::info FLW 963 "Spares: $number modules, $created cells"
}
