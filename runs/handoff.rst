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
folder's files time together. In the functional mode it was +35.9 ps of
setup at SS and +11.3 ps of hold at FF (the whole sign-off run read +37.9
and +15.6 on the same layout). In shift it was +166.9 ps and +11.3 ps.
These figures and the insertion delays above rest on the router's own
extraction, which the hand-off no longer uses (see "Parasitics against
sign-off" below).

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

The router's extraction was not sign-off's. Over the 50,673 nets that both
SPEF files of the slice name, its capacitance was 14% higher at the median
and its resistance 1.5% lower. The next section finds the cause and
records the fix.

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

Parasitics against sign-off
===========================

The hand-off SPEF of the slice had 14% more capacitance at the median than
sign-off's extraction of the same layout. We found the cause in the
extractor itself, not in what it read, and the hand-off now extracts with
sign-off's extractor and settings. Both revisions' folders were rebuilt and
read back, and their SPEF files now equal sign-off's past the header.

The runs behind this section used the layouts of the release 1.0 build
(commit ``fb4348f``, final folders ``build/slice/final``,
``build/eco/final`` and ``build/lane/final``). Sign-off's timing ran as
``signoff run signoff/slice.toml --only timing -j 4 --out
build/spef-signoff-base`` and ``signoff run signoff/slice_ceded.toml --only
timing -j 4 --out build/spef-signoff-ceded`` (8 groups passed in each). The
fixed folders were written by ``make handoff`` at commit ``2399f12``.

Cause
-----

Sign-off reads the routed DEF with the kit's LEF files into a fresh
OpenROAD session, sets the cut layers to the kit's via resistances (V1 to
V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3), and runs OpenRCX with
``rcx_patterns.rules``, model 0, and the default coupling threshold
(0.1 fF), coupling reach and context. The hand-off read the router's own
database, whose via resistances are the same, and ran the router's
``extract_parasitics`` with the same rules file and model. Units are the
same in both files (1 PF, 1 OHM).

We ruled out the inputs one at a time on the same layout:

.. list-table:: Router's extraction against sign-off's, base slice, 50,673 common nets
   :header-rows: 1

   * - trial
     - C median
     - C 5% to 95%
     - R median
   * - router, its own database (the hand-off until now)
     - 1.139
     - 1.021 to 1.449
     - 0.985
   * - router, the DEF and LEF files that sign-off reads, sign-off's via
       resistances set the same way
     - 1.139
     - 1.021 to 1.449
     - 0.985
   * - router, an older engine version, sign-off's coupling threshold,
       reach and context given explicitly
     - 1.091
     - 1.019 to 1.320
     - 0.990
   * - OpenROAD, the same DEF, LEF files and via resistances
     - 1.000
     - 1.000 to 1.000
     - 1.000

The database and the DEF gave the same SPEF to the last digit, and the
settings moved the figures only a little. On the lane (33,560 nets) the
router read 1.10 to 1.15 at the median against OpenROAD on the same files,
depending on its engine version. The router's extractor is its own engine,
not OpenRCX. On the lane it grounded every coupling capacitance (the median
net has none in its file, against 41% of its capacitance as coupling in
OpenROAD's), and it gives short nets the most extra capacitance. A few nets of each class,
router over sign-off, capacitance in fF:

.. list-table::
   :header-rows: 1

   * - net
     - class
     - router
     - sign-off
     - ratio
   * - ``clk_core_root_net``
     - clock trunk
     - 26.1
     - 29.4
     - 0.889
   * - ``clk_core_spine_0_net``
     - clock trunk
     - 30.4
     - 32.2
     - 0.945
   * - ``clknet_leaf_3__15075_``
     - clock leaf
     - 1.28
     - 0.98
     - 1.304
   * - ``net17818``
     - long (top level)
     - 22.0
     - 19.1
     - 1.156
   * - ``_15703_``
     - lane pin
     - 1.44
     - 1.13
     - 1.277
   * - ``net1006``
     - beside a supply strap
     - 2.16
     - 1.59
     - 1.360
   * - ``net15298``
     - short, other
     - 0.031
     - 0.021
     - 1.467

The DEF holds no metal fill, so no net lies near fill. The clock trunks
are the exception to the rule. The router gave them less capacitance, and
with it the slice's ``clk_core`` arrived 20 ps earlier at SS than sign-off
finds (mean 664.5 against 684.8 ps). The stand-alone SDC counted port
budgets from that mean.

Sign-off's extraction is the one that the slice was signed off on, and the
chip will be timed against the same rules and engine, so we take it as the
reference. Nothing here shows which of the two is nearer the silicon.

Fix
---

``flow/handoff/extract.tcl`` now runs in OpenROAD and reads the routed DEF
with the kit's technology, cell and SRAM LEF files and, for the slice, the
lane's abstract. It takes the via resistances from the platform's wire
script, in ohms, and fails if it finds fewer than eight (seen to fail,
with exit status 1 and no SPEF, on a copy of the platform whose wire script
had its via lines taken out). It then extracts
with the same rules and model as sign-off. The netlist is written from the
router's database by ``flow/handoff/netlist.tcl`` as before. The lane's
hand-off SPEF is extracted the same way from its own DEF.

``make handoff-compare-REVISION HANDOFF_SIGNOFF=OUT`` prints the ratios
below for a folder against a sign-off run. It fails on a SPEF file that
ends inside a net, and on files of different designs (seen with a SPEF cut
at 20 MB, and with the lane's SPEF against the slice's).

.. list-table:: Hand-off SPEF over sign-off's, median (5% to 95% of nets)
   :header-rows: 1

   * - class
     - nets (base)
     - C, router
     - R, router
     - C and R, now
   * - clock
     - 1,803
     - 1.126 (0.997 to 1.304)
     - 0.981 (0.968 to 0.991)
     - 1.000 (1.000 to 1.000)
   * - lane pin
     - 2,040
     - 1.120 (0.996 to 1.277)
     - 0.978 (0.961 to 0.993)
     - 1.000 (1.000 to 1.000)
   * - long, over 100 um
     - 374
     - 1.046 (0.966 to 1.156)
     - 0.993 (0.987 to 0.997)
     - 1.000 (1.000 to 1.000)
   * - beside a supply wire, M3 and above
     - 2,698
     - 1.136 (1.043 to 1.360)
     - 0.984 (0.974 to 0.993)
     - 1.000 (1.000 to 1.000)
   * - other
     - 43,758
     - 1.142 (1.026 to 1.467)
     - 0.985 (0.974 to 0.995)
     - 1.000 (1.000 to 1.000)
   * - all, base
     - 50,673
     - 1.139 (1.021 to 1.449)
     - 0.985 (0.972 to 0.995)
     - 1.000 (1.000 to 1.000)
   * - all, ceded
     - 50,686
     - 1.135 (1.023 to 1.429)
     - 0.984 (0.973 to 0.994)
     - 1.000 (1.000 to 1.000)
   * - all, lane
     - 33,560
     - 1.154 (1.050 to 1.442)
     - 0.980 (0.970 to 0.990)
     - 1.000 (1.000 to 1.000)

A net takes the first class that fits it. The lane's row compares with
``signoff run signoff/lane.toml --only parasitics -j 4 --out
build/spef-signoff-lane``, and its router figures are those of the lane's
views' SPEF, which the old hand-off script reproduced to the sixth digit.
The ceded revision's router figures come from the router's extraction of its database, run the way the
old script ran it, since no ceded folder had been built with it. The fixed
SPEF files of both revisions and of the lane differ from sign-off's only in
the date line.

Since the models are written on the folder's SPEF, they moved with it. The
slice's ``clk_core`` insertion delay in the functional models is now 610.3
to 689.7 ps at SS and 366.5 to 464.0 ps at FF (before 588.5 to 662.8 and
350.0 to 435.8), and the stand-alone SDC's mean arrival (SS 684.8, TT
516.7, FF 418.9 ps) equals sign-off's at SS and FF. The lane's Liberty views are the
lane flow's own, written on the router's extraction of the lane, which
reads 15% more capacitance at the median than the lane's hand-off SPEF now
does. They are left as they are, because sign-off of the slice reads them.

``make handoff-lane-views-compare`` measures what that costs. It writes the
lane's SS and FF views again in the same way, on the lane's hand-off SPEF,
and compares them arc by arc with the lane's own views at the first table
entry (smallest slew and load). Run on the release 1.1 build, views on
sign-off's extraction minus the lane's own, in ps:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS, median (range)
     - FF, median (range)
   * - clock to output, 72 outputs
     - -3.0 (-5.2 to -0.1)
     - -0.6 (-1.6 to +0.8)
   * - setup, 182 inputs
     - +0.2 (-2.0 to +3.9)
     - -0.3 (-1.3 to +1.7)
   * - hold, 182 inputs
     - +0.1 (-3.7 to +1.9)
     - +0.4 (-1.7 to +1.2)
   * - clock tree path, latest
     - +0.2
     - +1.1

So the lane's own views are pessimistic for setup at SS by up to 5 ps at
its outputs, and at FF they differ by less than 2 ps on every arc, in
either direction. The slice's hold at the lane's pins keeps more than that
(flat timing across the hierarchy, ``flat-timing.rst``). The comparison was
seen to fail on an empty file and on a view cut short.

``make handoff`` passed with the new scripts: both folders, 218 PASS lines
and no FAIL over the 18 read-back sessions.

Slack of the folder against sign-off
------------------------------------

The read-back prints the worst setup and hold slack of the folder's files
read together (netlist, lane model, SPEF and stand-alone SDC). Sign-off's
figures are the worst over every register and port path of the mode and
corner, from ``report.json`` and ``sta.tsv`` of the runs above. Slack in ps:

.. list-table::
   :header-rows: 1

   * - revision
     - mode
     - check
     - hand-off
     - sign-off
     - difference
     - worst path in both
   * - base
     - func
     - setup, SS
     - +37.7
     - +37.9
     - -0.2
     - ``res_ready`` to ``u_results_queue.count[3]``
   * - base
     - func
     - hold, FF
     - +7.2
     - +15.6
     - -8.4
     - hand-off: output ``stat_lane_busy[5]``; sign-off: ``g_tap[1].u_tap.second_row[83]``
   * - base
     - shift
     - setup, SS
     - +168.2
     - +167.9
     - +0.3
     - ``rst_ing_n`` to ``g_tap[1].u_tap.head_mask[6]``
   * - base
     - shift
     - hold, FF
     - +7.2
     - +15.6
     - -8.4
     - as in func
   * - ceded
     - func
     - setup, SS
     - +36.1
     - +36.6
     - -0.5
     - ``res_ready`` to ``u_results_queue.count[3]``
   * - ceded
     - func
     - hold, FF
     - +15.3
     - +15.2
     - +0.1
     - ``committed[3]`` to ``u_clear_masks.previous[51][3]``
   * - ceded
     - shift
     - setup, SS
     - +167.5
     - +167.2
     - +0.3
     - ``rst_ing_n`` to ``g_tap[1].u_tap.head_mask[6]``
   * - ceded
     - shift
     - hold, FF
     - +11.5
     - +11.5
     - 0.0
     - ``scan_in[37]`` to ``g_tap[6].u_tap.waiting[129]``

The small differences come from the port budgets. The stand-alone SDC
counts every budget of a clock from one register that lies near the mean
arrival at all three corners, while sign-off picks the register nearest the
mean at each corner.

The base revision's hold at FF differs by 8.4 ps, on the output
``stat_lane_busy[5]``. The register paths agree: the read-back's timer gives
+15.6 ps to ``g_tap[1].u_tap.second_row[83]``, as sign-off does. At the
port the two timers read the reference pin of an output delay differently
in a hold check. The router's timer takes the reference register's late
clock arrival (446.6 ps, with the 5% late derate) and OpenSTA its early one
(390.2 ps). From the same folder files, OpenSTA reads +54.3 ps at that port
and sign-off +53.1 ps. So the read-back is pessimistic here by about
46 ps, and how much of that the chip sees depends on its timer. In the ceded
folder the same port reads +26.7 ps in the router's timer and +73.8 ps in
OpenSTA and in sign-off, so it is not the worst path there.

With the router's extraction, the same base folder read +35.9 ps of setup
at SS and +11.3 ps of hold at FF in both modes (``make handoff-read-back``
on a copy of the old folder, ``build/handoff-router-base``).

Release 1.1 layouts
-------------------

After the base revision was laid out again with its core one row below
the north edge and the ceded revision made again from it (commit
``ab261f5``, ``die-check.rst``), ``make handoff`` built and read back both
folders with 222 PASS lines and no FAIL, both abstracts inside their boxes.
Sign-off's figures come from its timing groups on the same layouts
(``signoff run ... --only timing``). Slack in ps:

.. list-table::
   :header-rows: 1

   * - revision
     - mode
     - setup at SS, hand-off / sign-off
     - hold at FF, hand-off / sign-off
   * - base
     - func
     - +16.5 / +16.7
     - +10.6 / +10.6
   * - base
     - shift
     - +173.5 / +173.3
     - +10.6 / +10.6
   * - ceded
     - func
     - +16.6 / +16.7
     - +9.8 / +9.7
   * - ceded
     - shift
     - +157.6 / +157.8
     - +9.8 / +9.7

Every pair agrees within 0.2 ps. The worst hold path in all four is an
ingress data input into ``u_ingress.capture_beat`` (``ing_data[39]``), an
input path whose budget both timers read alike, so the status output's
difference described above is not the worst path in either folder.

Not checked
-----------

Only the parasitics group of the lane's sign-off ran here, not its timing.
The functional models still carry the ``scan_out`` arcs noted above.
The chip's own timer was not run on the folders.
