# The slice's LEF abstract for the chip: pins, and the real shapes of each layer as obstructions

read_db $::env(SLICE_DATABASE)
set block [ord::get_db_block]

# The M7 reservation is a routing blockage over every third track, which
# the abstract writer would turn into obstructions on the very tracks that
# are kept for the chip. They are dropped from this session's copy, so the
# abstract's M7 obstructions are the real M7 shapes only.
set m7 [[ord::get_db_tech] findLayer M7]
set dropped 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "reserved-track blockages left out: $dropped"

write_abstract_lef -bloat_factor 0 $::env(SLICE_ABSTRACT)
