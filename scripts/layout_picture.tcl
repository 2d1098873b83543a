# Picture of a placed or routed DEF: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_UM_PER_PIXEL from the environment
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps cover every cell at this scale, so they leave the picture (the DEF stays as it is).
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE_PNG)
