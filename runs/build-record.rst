Build record of release 1.2
===========================

Releases 1.0 and 1.1 did not build again on this machine. Their commits
gave other hold-buffer counts and other setup slack here than in their
release runs (``runs/setup-loss.rst``), and neither run had kept the
machine, the tool versions or a digest of any stage, so nothing showed
where the two builds parted. ``make signoff`` now ends with a build record
(``runs/make-signoff.rst``, "Build record"). Release 1.2's release run came
before that step, so its record was written afterwards from the run's build
folder and is kept as ``tools/release-1.2-build-record.txt``. Its digests
are summed up at the end of this page.

The machine of the 1.2 release run
----------------------------------

The 1.2 release run was made on the machine that wrote this record. Each
of the 8,878 files of its build folder was created on this machine's own
disk between 05:10 and 07:28 UTC on 24 December 2026, inside the machine's
present boot (02:49 UTC), and the folder lies on no shared file system, so
no file was brought in from another machine. Each of the run's 39
sessions of the flow reports 4 threads in its log, as the flow pins them.
Its outputs carry the versions of the tools that the record reads now: the
header of the synthesized netlist, the router's DEF, LEF and Liberty headers, the
equivalence checker's report, sign-off's reports (1.6d), the SPEF header
(OpenROAD 26Q2) and the bench's build log (Verilator 5.046). The simulator
stamps no output, so its version at the time of the run is not known from
the folder.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2's run and this record
   * - CPU
     - AMD EPYC, under KVM
   * - logical cores
     - 15
   * - memory
     - 47.2 GiB
   * - kernel, OS
     - 7.3.0-fc-v793, Debian GNU/Linux 13 (trixie)
   * - threads a tool session
     - 4 (tools, slice, extraction, scan)
   * - the platform's files
     - 197 files, sha256 ``0cb69e1d5045bef0``

Since the machine is the same, no stage can be named at which another
machine first differs. The builds below were all made here, so they test
whether a build repeats on one machine, not across machines.

Dates in the outputs
--------------------

The router's databases carry no date. Every lane database, from the
floorplan to the final one, of a build made at 02:52 and of the release run
at 05:11 is the same byte for byte, and so are the DEF, the netlists, the
Liberty views and the LEF wherever their inputs agree. Three outputs do
carry the time of writing, and the record digests them with it cleared:

- GDS, in the BGNLIB and BGNSTR records. The lane's GDS of those two
  builds differs in its raw sha256 (``b20b62d05599`` and ``7f57dded8e54``)
  and agrees once the dates are cleared (``d3c474cefecc``).
- SPEF, in its ``*DATE`` line. In the release run the lane was extracted at
  05:28 for the flow and again at 07:24 for the hand-off, the base slice at
  05:40 and 07:24, and the ceded revision at 06:38 and 07:26. Each pair
  agrees with the date cleared.
- The flat timing reports, which name the clone's absolute path to its
  SPEF. The record writes that path as ``build/``.

The release run against the working build
-----------------------------------------

The working build on this machine was made at 02:51 to 03:01 UTC from the
main checkout. Its content stamps hold the digests of release 1.1's scripts
(commit ``3d4dbf9``) for every input, except the slice's tool include in
the global route and route stamps, which is 1.2's. That file differs from
1.1's only by the hand-off's extraction command and its comment, which
neither stage uses. So the working build is 1.1's flow, earlier than 1.2,
and not a later commit.

``make build-record-compare BUILD_RECORD_A=tools/release-1.2-build-record.txt
BUILD_RECORD_B=`` the working build folder gave::

    lane.synthesis: same
    ...
    lane.route: same
    lane.final: 1 of 5 files missing in B
    lane.views: differs
      lane/views/tpmi_lane_ss.lib: A 2171d731e814, B 056efd12ea1a
    slice.synthesis: differs
      slice/synth/tpmi_slice.v: A 07aed24bdb4d, B d0eadb1ffe5f
    ...
    FAIL first stage that differs: lane.views; 14 of 33 stages differ: lane.views slice.synthesis slice.floorplan slice.global_placement slice.placement slice.clock_tree slice.global_route slice.route slice.final ceded.outline ceded.global_route ceded.route ceded.repair ceded.final
    FAIL first stage with an output missing on one side: lane.global_placement; 15 such stages: lane.global_placement lane.final lane.scan slice.final slice.scan slice.flat_timing ceded.floorplan ceded.final ceded.scan ceded.flat_timing handoff.lane slice.views handoff.base ceded.views handoff.ceded

The lane's layout is the same from synthesis to the final DEF and GDS,
because it has not changed since 1.0. The first stage that differs is the
lane's Liberty views: 1.2 writes them on sign-off's parasitics, where 1.1
wrote them on the router's own extraction. The top's synthesis reads the
lane's slow view, so every slice and ceded stage differs after it. The
outputs missing in the working build are those that 1.1's flow did not
write (the lane's and the revisions' sign-off SPEF in their final folders,
which 1.1 extracted elsewhere) and the steps that the working build did not
run (the placed lane's DEF for the early checks, scan shift, flat timing,
the ceded floorplan of the target check, and the hand-off folders).

Rebuilds on this machine
------------------------

Two later rebuilds of 1.2's scripts, both with every content stamp equal to
the release run's, were compared with the release record.

.. list-table::
   :header-rows: 1

   * - rebuild
     - stages compared
     - result
   * - lane from synthesis to its final views, 08:06 to 08:07 UTC
     - ``lane``
     - every stage that it wrote is the same; the placed DEF and scan shift
       were not run
   * - base slice from synthesis to its final SPEF, 08:06 to 08:14 UTC,
       with the release run's lane files
     - ``lane``, ``slice``
     - every slice stage from synthesis to the final database, DEF, GDS,
       SPEF and netlist is the same; scan shift, flat timing and the
       hand-off views were not run

The ceded revision was not rebuilt.

The comparison failing
----------------------

The comparison was run on a copy of the release run's build folder, made
of links to its files except for the ones changed.

.. list-table::
   :header-rows: 1

   * - change in the copy
     - result
   * - one cell moved in the placed lane's DEF (``_29737_`` from x = 59551 to 19872)
     - ``FAIL first stage that differs: lane.global_placement; 1 of 33 stages differ``, exit 1
   * - the lane's GDS with the year of its BGNLIB and first BGNSTR record changed
     - ``PASS``, exit 0
   * - the same GDS with one bit flipped halfway through
     - ``FAIL first stage that differs: lane.final``, exit 1
   * - the lane's SPEF with another ``*DATE``
     - ``PASS``, exit 0
   * - the lane's scan shift log removed, then the record written
     - ``FAIL build-record: 1 stage outputs missing``, exit 1
   * - one digest of the slice's route edited in a copy of the record
     - ``FAIL first stage that differs: slice.route``, exit 1

Digests of release 1.2
----------------------

The main output of each stage, in flow order, with the first 16 digits of
its sha256. The stage databases lie in the flow's results folder of their
level and revision. The full record, with every file, is
``tools/release-1.2-build-record.txt``.

======================  ====================================  =====  =====  ================
stage                   main output                           form   files  sha256, first 16
======================  ====================================  =====  =====  ================
lane.synthesis          lane/synth/tpmi_lane.v                raw    1      01397d3e3be47452
lane.floorplan          2_floorplan.odb                       raw    1      f4383a394db89b19
lane.global_placement   3_3_place_gp.odb                      raw    2      dbd03a12e5e2782d
lane.placement          3_place.odb                           raw    1      eb226afe1980709f
lane.clock_tree         4_cts.odb                             raw    1      ee1375f99226b285
lane.global_route       5_1_grt.odb                           raw    1      8ee7ab0d9c57616a
lane.route              5_route.odb                           raw    1      79c79aa24cc0d3e1
lane.final              lane/final/tpmi_lane.def              raw    5      158a0e8732f35667
lane.views              lane/views/tpmi_lane_ss.lib           raw    4      2171d731e8147f0a
lane.scan               scan/lane/shift.log                   raw    2      267eaef8957fd3e5
slice.synthesis         slice/synth/tpmi_slice.v              raw    1      07aed24bdb4d9293
slice.floorplan         2_floorplan.odb                       raw    1      ef3ea13fd13cebb8
slice.global_placement  3_3_place_gp.odb                      raw    1      e2fc5f2cd4a35f70
slice.placement         3_place.odb                           raw    1      a6975f39ccb80c3b
slice.clock_tree        4_cts.odb                             raw    1      da1779694feff4e5
slice.global_route      5_1_grt.odb                           raw    1      a057387c56a1d181
slice.route             5_route.odb                           raw    1      d928f6ceea9242f2
slice.final             slice/final/tpmi_slice.def            raw    5      5c23aa72c90dc977
slice.scan              scan/slice/shift.log                  raw    2      273371bb2895738a
slice.flat_timing       flat-timing/func_SS.txt               paths  4      006ebaae8a1c2985
ceded.floorplan         2_floorplan.odb                       raw    1      be00113190455f5f
ceded.outline           eco/1_outline.odb                     raw    1      1bee260867c62d7c
ceded.global_route      eco/2_global_route.odb                raw    1      51a470ba96844402
ceded.route             eco/3_route.odb                       raw    1      1efa524de596b8fe
ceded.repair            eco/4_repair.odb                      raw    1      c11fe9f510c83f52
ceded.final             eco/final/tpmi_slice.def              raw    5      e8f8ed9824e25d14
ceded.scan              scan-ceded/slice/shift.log            raw    2      273371bb2895738a
ceded.flat_timing       flat-timing-ceded/func_SS.txt         paths  4      989d91077843d0d7
handoff.lane            handoff/lane/tpmi_lane.spef           spef   2      6028d88ee76bcfb4
slice.views             handoff/base/tpmi_slice_func_ss.lib   raw    7      987ecaad5d664754
handoff.base            handoff/base/tpmi_slice.gds           gds    16     9d6948da22d9baf8
ceded.views             handoff/ceded/tpmi_slice_func_ss.lib  raw    7      b5429d038937418d
handoff.ceded           handoff/ceded/tpmi_slice.gds          gds    16     b6938d5a58472d3e
======================  ====================================  =====  =====  ================

Release 1.3's record
--------------------

The release run of 1.3 (commit ``82da187``, ``make-signoff.rst``) ended
with the build record step, which passed (37 stages, 106 files, none absent on purpose, 25 s). Its record is kept
as ``tools/release-1.3-build-record.txt``. The run was made on the same
machine as 1.2's (same CPU model, 15 logical cores, 47.2 GiB, kernel and
platform digest), so again no stage can be named at which another machine
first differs.

``make build-record-compare`` of release 1.2's record against 1.3's gives
the lane's synthesis, floorplan, global placement, placement, clock tree,
global route and route as the same: the lane change starts from 1.2's
lane, rebuilt equal. The first stage that differs is ``lane.final``, the
change's own, and every later stage differs with it. The four stages of
the change (its synthesis, patch, repair and netlist of record) are missing
in 1.2's record, which had none. The record of the first clean run of 1.3 (commit ``524de65``, with the read-back fix applied afterwards) and the release run's have the same digests at every one of the 37 stages: the build repeated exactly on this machine.

Release 1.4's record
--------------------

The release run of 1.4 (commit ``09e8ecc``, ``make-signoff.rst``) ended
with the build record step, which passed (28 s). Its record is kept as
``tools/release-1.4-build-record.txt``. The run was made on the same
machine as 1.3's: the CPU model, 15 logical cores, 47.2 GiB, kernel, OS,
the platform's digest and every tool's version are equal in the two
records, so no stage can be named at which another machine first differs.

``make build-record-compare`` of release 1.3's record against 1.4's build
names ``lane.synthesis`` as the first stage that differs, and 33 of 37
stages differ. That stage is not alike in the two: 1.3's lane was release
1.2's lane rebuilt from a copy of 1.2's RTL, with the change made on it,
while 1.4's lane is laid out from 1.3's RTL. 1.4's ``lane.synthesis`` has
the digest of 1.3's ``lane.change_synthesis`` (``a12361c3...``), the
synthesis of the same RTL, which repeated exactly. Every later stage
differs, since 1.3's lane layout was 1.2's and 1.4's is new with its
spares; the slice's synthesis differs too, since it reads the lane's new
timing views. The four stages of 1.3's change are missing in 1.4's record,
and the two spare lists of each hand-off folder are missing in 1.3's.

The build that recorded the figures before the release (``build/`` of
the runs without ``--release``) has the release run's digests at every
stage from the lane's synthesis to the ceded revision's scan, the lane's
hand-off and the base revision's hand-off; it differs only in the ceded
revision's flat timing and hand-off, which that build had not made again
after the last repair's change.

What was not run
----------------

No build on another machine was compared.
