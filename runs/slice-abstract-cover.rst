Slice abstract: cover obstructions
==================================

Up to release 1.4 the slice's LEF abstract carried the real shapes of every
layer as obstructions (``write_abstract_lef -bloat_factor 0``), and its
check looked only at the reserved M7 tracks. Every gap between the top's
wires on M1 to M7, and between the M8 and M9 straps, was then free routing
space for a chip router that reads the LEF, although the integration notes
("Routing over the slice") allow the chip only the reserved M7 tracks. A
chip wire there would load the beat bus, the row feeds or the results path,
which sign-off, the hand-off parasitics and the timing models never saw.

Fix
---

``flow/slice/cover_abstract.py`` replaces the writer's obstructions with
covers: on each of M1 to M9 the whole die, less each pin shape of that layer
grown by the layer's spacing from the technology LEF, and on M7 less each
reserved track with its spacing on either side (a gap of 0.096 um centred
on the track). The pins are the signal pins on M4 and M5 and the supply
shapes that the writer gives as pins. ``flow/slice/check_abstract.py`` now
fails a LEF on any free space on M1 to M9 outside those openings, on an
obstruction over a pin shape and, as before, over a reserved track. Both
``make slice-abstract`` and the hand-off folders of both revisions run the
two scripts.

Runs
----

On the base revision routed from release 1.5's lane and release 1.4's top
RTL (``make slice-final slice-abstract`` at commit ``c7b2e1c``, a layout
made to try the scripts before the top's RTL change), the covered abstract
passed every item::

    abstract: 777.6 x 267.3 um, 7624 pin shapes on M1 to M9, 4050 reserved M7 tracks
    PASS abstract/cover_M1: covered but for pins and reserved tracks (653 obstructions)
    PASS abstract/cover_M7: covered but for pins and reserved tracks (4050 obstructions)
    PASS abstract/cover_M9: covered but for pins and reserved tracks (313 obstructions)
    PASS abstract/pins_open: 0 pin shapes under an obstruction
    PASS abstract/m7_reserved: all 4050 reserved tracks free of obstructions

The check was seen to fail on three bad inputs from the same layout, none
committed:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the abstract as release 1.4's script writes it (real shapes, 120 MB)
     - FAIL on every layer M1 to M9 (on M7, 9,716 free strips) and on 7,620
       pin shapes under an obstruction; the reserved tracks themselves
       passed, as they did in 1.4
   * - the covered abstract less its one M3 rectangle
     - FAIL ``abstract/cover_M3``, the whole die free
   * - the covered abstract with a 0.02 um obstruction over the reserved track
       at x = 96.144 um
     - FAIL ``abstract/m7_reserved`` (1 of 4,050 tracks) and
       ``abstract/pins_open``

The check of the 120 MB abstract took 5 minutes 40 seconds; the covered one
is read in seconds. The figures of the released layouts are in the hand-off
checks of their run.
