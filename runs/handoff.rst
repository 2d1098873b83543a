Hand-off folder of the base revision
====================================

``make handoff-base`` writes ``build/handoff/base/`` from the routed base
revision and reads it back, and ``make handoff-ceded`` does the same for the
ceded revision from ``build/eco/final``. The run below used the signed-off
layouts of the clean-checkout build at commit ``a6dbf21`` (lane and slice
final files and the lane's routed views). It took 68 s on four threads.

.. list-table:: Files of a revision's folder
   :header-rows: 1

   * - file
     - contents
   * - ``tpmi_slice.gds``
     - the revision's merged GDS, lanes included
   * - ``tpmi_slice.lef``
     - abstract with pins and the real shapes of every layer as obstructions,
       without the M7 reservation's blockages
   * - ``tpmi_slice.v``, ``tpmi_lane.v``
     - netlists without taps, fillers and decaps
   * - ``tpmi_slice_{ss,tt,ff}.spef``, ``tpmi_lane_{ss,tt,ff}.spef``
     - parasitics of each level
   * - ``tpmi_slice_func.sdc``, ``tpmi_slice_shift.sdc``
     - stand-alone constraints of each mode
   * - ``tpmi_slice_func_{ss,tt,ff}.lib``, ``tpmi_slice_shift_{ss,tt,ff}.lib``
     - timing models of the slice
   * - ``tpmi_lane.lef``, ``tpmi_lane_{ss,tt,ff}.lib``, ``tpmi_lane.gds``
     - the lane's own routed views, the same files in both revisions
   * - ``SHA256SUMS``
     - checksums of the files above

Each model is written in a session with one corner loaded, from the
folder's own SDC without ``set_driving_cell``, on the folder's SPEF. The
kit has one set of extraction rules, which sign-off uses at every corner, so
the three SPEF files of a level are one extraction. The plan asks for shift
models at SS and FF, and TT is written as well, so that the read-back covers
both modes at every corner (RF-03).

Results
-------

The abstract check passed as in ``slice-abstract.rst`` (6,870 M7
obstructions, all 4,050 reserved tracks free). The read-back ran nine
sessions (the slice in two modes at three corners, the lane at three
corners) and printed 109 PASS lines and no FAIL, for example::

    PASS slice shift SS link: tpmi_slice.v, 49768 cells, every one with a timing view
    PASS slice shift SS SPEF: tpmi_slice_ss.spef on every loaded driver (1 outputs drive nothing)
    PASS slice shift SS constraints: tpmi_slice_shift.sdc constrains setup and hold paths
    PASS slice shift SS abstract tpmi_slice.lef: the same 386 pins and directions as the netlist
    PASS slice shift SS model tpmi_slice_shift_ss.lib: the same 386 pins and directions as the netlist
    PASS slice shift SS model tpmi_slice_shift_ss.lib: every one of 82 scan pins has an arc
    PASS slice shift SS messages: no warning or error
    PASS lane TT link: tpmi_lane.v, 30630 cells, every one with a timing view

.. list-table:: Insertion delay in the models, earliest to latest clock tree path at 0 ps input transition (ps)
   :header-rows: 1

   * - clock pin
     - SS
     - TT
     - FF
   * - slice ``clk_core``
     - 588.5 to 662.8
     - 440.6 to 511.0
     - 350.0 to 435.8
   * - slice ``clk_ing``
     - 270.6 to 313.2
     - 213.4 to 257.0
     - 178.3 to 225.5
   * - lane ``clk_core``
     - 217.1 to 261.3
     - 152.5 to 186.3
     - 115.0 to 143.7

The shift models give the same figures as the functional ones. The worst
slack that the read-back prints is not judged there, but it shows that the
folder's files time together. In the functional mode it is +35.9 ps of
setup at SS and +11.3 ps of hold at FF (the whole sign-off run read +37.9
and +15.6 on the same layout). In shift it is +166.9 ps and +11.3 ps.

Port budgets
------------

The stand-alone SDC keeps the project's constraints line by line, with
their comments and reasons. The sign-off helper is no longer sourced, and
each call of it becomes the words that it returns, which name the clock and
the clock pin of one register. The helper picks the register nearest the
mean arrival at all three corners, loaded together in one session. A comment above each gives the
mean at each corner, for example for ``clk_core``: SS 664.5, TT 497.6, FF
401.5 ps, with the chosen pin within 0.4 ps of it (``clk_ing``: 332.6,
260.4 and 221.1 ps, within 0.8 ps). The flow's own branch on
``SLICE_SCAN_FREE`` is resolved to what sign-off reads. As a check that the
file needs nothing else, OpenSTA read the functional SDC with the folder's
netlist, lane model and SPEF at SS without a warning of its own and gave the
same worst setup slack, +35.89 ps.

Findings on the way
-------------------

Shift models written with ``scan_en`` and ``scan_mode`` held by case
analysis had no arc on either pin, so the chip could not time them (46 pins
without an arc, against the 4 reserved tag bits). The model session now
leaves both free in shift mode, and the read-back fails a shift model on
any scan pin without an arc.

The first read-back failed every session on drivers without parasitics (1
in the slice, 30 in the lane). All were full-adder carry outputs that drive
nothing and so have no wire. The check now fails only a driver whose net
has a load.

A trial extraction in a session that sourced the platform's wire script
before any Liberty had set the via resistances a thousandfold too low (V1
at 0.0172 in place of 17.2 ohm). The extraction script leaves the wire
script out, since the database holds the kit's values.

The router's extraction is not sign-off's. Over the 50,673 nets that both
SPEF files of the slice name, its capacitance is 14% higher at the median
and its resistance 1.5% lower. The lane's SPEF equals the one that its
Liberty views were written from to the sixth digit.

Seen to fail
------------

The read-back was run on two copies of the folder, each with one bad file,
for the slice in the functional mode at SS:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``sym_strobe`` renamed ``sym_strobe_n`` in ``tpmi_slice_func.sdc``
     - FAIL constraints, 2 warnings, the first that port ``sym_strobe_n`` is not found
   * - ``tpmi_slice_ss.spef`` cut at 50 MB of 103
     - FAIL SPEF, a syntax error at the end of the file, and the session stops

::

    FAIL slice func SS constraints: warnings or errors printed (2), the first: [...]
    FAIL slice func SS SPEF: warnings or errors printed (1), the first: [...]

The truncated SPEF also gave a second FAIL line with the error that stopped
the session. The router's own lines, left out here, are in
``tools/handoff_log_excerpts.rst``. Each time ``make`` ended with exit
status 2.

Not done
--------

The ceded folder is not built, because the engineering change has not
written ``build/eco/final`` yet, and ``make handoff-ceded`` stops on the
missing database. Its rule ran once with the base revision's files in place
of the ceded ones, in a scratch folder, only to try the parameter. It
passed, and that run is no result of the ceded revision. The models leave
out path exceptions with ``-through`` or ``-to``, so the functional models
carry arcs on ``scan_out`` that the functional SDC false-paths, which is
pessimistic only. No chip netlist instantiating the slice was linked. The
read-back compares the model's and the abstract's pins with the netlist's
ports instead. The GDS is copied as signed off and is not checked again
here.
