Slice abstract and the M7 reservation
=====================================

``make slice-abstract`` writes the routed base revision's LEF abstract
(``flow/slice/write_abstract.tcl``) and holds it to the M7 reservation
(``flow/slice/check_abstract.py``): every third M7 track, counted from the
DEF's first M7 track at the west edge, must be free of obstructions in the
abstract, so that the chip router can use it. The writer keeps each layer's
real shapes as obstructions, with no bloat, and the session leaves out the
reservation's own routing blockages before it writes, since the writer
would turn them into obstructions on exactly the reserved tracks.

Run on the routed base revision of commit ``a6dbf21`` (the layout signed
off by the clean-checkout run), and on two bad abstracts written from the
same database by hand:

.. list-table::
   :header-rows: 1

   * - abstract
     - M7 obstructions
     - result
   * - ``make slice-abstract``
     - 6,870
     - PASS, 4,050 of 4,050 reserved tracks free
   * - same writer, reservation blockages kept
     - 10,920
     - FAIL, 4,050 of 4,050 blocked, the first at x = 0.144 um
   * - layers in use blocked over the die (``-bloat_occupied_layers``)
     - 1
     - FAIL, 4,050 of 4,050 blocked
   * - a LEF with no M7 obstruction
     - 0
     - FAIL, nothing read where the straps must appear

Not done yet: the ceded revision's abstract, which has no database yet, and
the abstract's place in the hand-off folder. The abstract keeps every shape
of M1 to M9, so it is large (125 MB).
