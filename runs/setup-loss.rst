Setup loss of the base revision, 1.0 against 1.1
================================================

Release 1.1 (commit ``3d4dbf9``) lays the base revision out on a core one
row lower than release 1.0 (commit ``f3c84dc``), and its sign-off record
reads +16.7 ps of setup at SS against 1.0's +37.9 ps. We built both again
and timed them the same way to find out why. Neither build reproduces its
release record, and the row is not the cause: 1.0 rebuilt from its own
commit, 325 rows, reads +3.1 ps, and the 1.1 layout, 324 rows, reads
+6.0 ps. In both the ten worst setup paths start at ``res_ready``, and in
both they carry one to five hold buffers that cost 32 to 200 ps at SS.

Cause
-----

``res_ready`` drives the results queue's count, pointers and entry gates
through the count adder. Its input delay counts from a reference register
near the top's mean clock arrival, 500 ps for setup and 0 for hold. The
count flops sit on the free branch of region 7 and land on that mean to
within a picosecond in 1.0 (15 ps early at SS in 1.1). The reference and
the capture registers share only the ``clk_core`` root, so the 5% OCV
derate applies to the whole 600 to 700 ps of both clock paths. At SS the
port launches from the reference's late arrival and the flop captures on
its early one, 87 ps apart in 1.0 and 102 ps in 1.1. At FF the hold
check sees the same pair the other way round, 53 and 57 ps apart.

The short path from the pin to a count bit (buffer, OR2, AND2, inverter,
one or two adder cells) takes about 84 ps at FF. Without its buffers,
1.0's ``count[3]`` would hold +18 ps at FF and 1.1's ``count[2]`` about
+8 ps, so these endpoints need one buffer at most. The flow repairs hold
to a 20 ps margin, so it pads them. The tree stage's repair adds one or two buffers, and the
global route stage's repair adds more, because the global route's wire
estimate puts the top's mean arrival at 773 ps at SS against 657 ps
routed and the east capture registers up to 93 ps behind the reference at
FF against 56 ps routed. Most buffers land at the flop's D pin, where the
short and the long path meet, so each is paid again on the setup path at
SS (30 to 45 ps). After routing the same endpoints hold +42 to +46 ps at
FF.

How many buffers a run leaves on these paths, and which bits take them,
changes from one placement to the next: 3, 2 and 1 on count bits 2 to 4
in 1.0, and 4, 2, 4 and 3 on bits 0 to 3 in 1.1. This is what moves the
worst slack between layouts, so one row more or less of core can move it
by tens of picoseconds either way. The region skew above the 40 ps aim has
a different cause, gated branches that end later than the free flops of
their region (tap head and waiting gates, the router's bus gate, the
queue's entry gates), which the balancing pass cannot make earlier. The
count and pointer flops are on free branches. The entry gates' enable
paths (ranks 2 to 5 of 1.0) are checked at the gates' own clock pins,
about 70 ps before their flops, and carry one buffer each.

What was run
------------

Release 1.0 was built again from a clean checkout of ``f3c84dc`` with
``make lane-final-views lane-views slice-final``. The 1.1 layout is a build
of ``3d4dbf9``. Both builds have the same lane (equal DEF, LEF and Liberty
views) and the same synthesized top (32,706 cells, equal netlists), but
neither equals its release: the 1.0 build has 3,891 hold buffers in the
top against 4,730 recorded, and the 1.1 build 3,531 against 3,327. The
difference between the two releases' records is therefore not a figure
that either commit reproduces today.

``make setup-loss SETUP_LOSS_LAYOUTS="1.0=FOLDER 1.1=FOLDER"``
(``flow/analysis/``) extracts each routed DEF as the hand-off folder does,
times it at SS and FF in separate sessions on that SPEF with the slow or
fast Liberty, the functional constraints after the tree and propagated
clocks, and then times each stage database of the flow at the same
endpoints, on estimated wires before routing and on the router's own
extraction after it. The placement stage is timed with ideal clocks, as
its repair saw it. The router's timer and OpenSTA agree on the 1.0 build
within 1.5 ps for setup and 0.5 ps for hold on ``res_ready``. The sign-off
command's slack group (``signoff run signoff/slice.toml --only slack``,
36 of 36 items passed on each) gives the same worst figures to the
hundredth of a picosecond::

    1.0 build: figures: period_ns=1 setup_slack_ns=0.003149 hold_slack_ns=0.015325
    1.1 build: figures: period_ns=1 setup_slack_ns=0.006032 hold_slack_ns=0.016873

Worst paths at SS
-----------------

Launch clock is the reference register's late arrival (``res_ready``
counts from it), capture clock the capture register's early arrival, data
the delay from the port's data time to the endpoint, and the last column
the cell delay of the hold buffers on the path (ps).

1.0 (``f3c84dc``, 325 rows)

====  =====  =============  ================================================  ============  =============  =====  =====  ============  ===========
rank  slack  start          end                                               launch clock  capture clock  data   cells  hold buffers  their delay
====  =====  =============  ================================================  ============  =============  =====  =====  ============  ===========
1     +3.1   ``res_ready``  ``u_results_queue.count[2]$_SDFF_PP0_/D``         702.1         614.8          360.0  13     3             97.0
2     +4.7   ``res_ready``  ``u_results_queue.g_entry[7].u_gate.u_icg/ENA``   702.1         545.4          237.0  8      1             45.0
3     +5.9   ``res_ready``  ``u_results_queue.g_entry[11].u_gate.u_icg/ENA``  702.1         547.7          237.0  8      1             45.0
4     +7.1   ``res_ready``  ``u_results_queue.g_entry[13].u_gate.u_icg/ENA``  702.1         544.4          233.0  8      1             45.0
5     +8.0   ``res_ready``  ``u_results_queue.g_entry[3].u_gate.u_icg/ENA``   702.1         547.1          236.0  8      1             45.0
6     +8.6   ``res_ready``  ``u_results_queue.count[3]$_SDFF_PP0_/D``         702.1         614.9          343.0  13     2             60.0
7     +10.8  ``res_ready``  ``u_results_queue.count[4]$_SDFF_PP0_/D``         702.1         614.8          352.0  13     1             40.0
8     +16.6  ``res_ready``  ``u_results_queue.g_entry[1].u_gate.u_icg/ENA``   702.1         544.4          225.0  8      1             45.0
9     +17.1  ``res_ready``  ``u_results_queue.g_entry[5].u_gate.u_icg/ENA``   702.1         547.8          227.0  8      1             45.0
10    +17.4  ``res_ready``  ``u_results_queue.g_entry[9].u_gate.u_icg/ENA``   702.1         547.6          226.0  8      1             45.0
====  =====  =============  ================================================  ============  =============  =====  =====  ============  ===========

============================================  ====================  =====  =====  ====================
instance                                      cell                  x      y      paths
============================================  ====================  =====  =====  ====================
``input214``                                  BUFx6f_ASAP7_75t_SL   776.8  248.0  1,2,3,4,5,6,7,8,9,10
``_34703_``                                   OR2x6_ASAP7_75t_SL    769.1  248.0  1,2,3,4,5,6,7,8,9,10
``rebuffer8404``                              BUFx3_ASAP7_75t_SL    733.3  248.8  1,6,7
``_34705_``                                   AND2x4_ASAP7_75t_SL   733.2  249.1  1,6,7
``_34706_``                                   INVx4_ASAP7_75t_SL    730.6  249.3  1,6,7
``_50627_``                                   FAx1_ASAP7_75t_L      729.9  249.1  1,6,7
``_50630_``                                   FAx1_ASAP7_75t_SL     729.9  249.3  1,6,7
``_50632_``                                   FAx1_ASAP7_75t_SL     729.1  249.3  1,6,7
``_50633_``                                   AND2x2_ASAP7_75t_L    729.2  249.6  1
``hold8488``                                  BUFx2_ASAP7_75t_R     727.2  246.4  1
``hold8489``                                  BUFx2_ASAP7_75t_R     726.9  246.4  1
``hold16261``                                 BUFx4_ASAP7_75t_R     727.1  246.1  1
``u_results_queue.count[2]$_SDFF_PP0_``       SDFHx1_ASAP7_75t_R    727.3  246.9  1
``_34720_``                                   AO21x2_ASAP7_75t_SL   733.1  248.8  2,3,4,5,8,9,10
``hold16256``                                 BUFx4_ASAP7_75t_R     732.0  248.8  2,3,4,5,8,9,10
``_34724_``                                   NOR2x1_ASAP7_75t_SL   731.9  249.1  2,3,4,5,8,9,10
``_34730_``                                   AND2x2_ASAP7_75t_SL   731.3  248.5  2,3,5
``_34737_``                                   AO21x1_ASAP7_75t_L    731.5  247.7  2
``u_results_queue.g_entry[7].u_gate.u_icg``   ICGx8DC_ASAP7_75t_SL  747.2  235.6  2
``_34744_``                                   AO21x1_ASAP7_75t_L    731.1  247.7  3
``u_results_queue.g_entry[11].u_gate.u_icg``  ICGx8DC_ASAP7_75t_SL  749.6  236.9  3
``_34725_``                                   AND2x2_ASAP7_75t_SL   731.9  248.5  4,8,9,10
``_34761_``                                   AO21x1_ASAP7_75t_L    732.2  247.7  4
``u_results_queue.g_entry[13].u_gate.u_icg``  ICGx8DC_ASAP7_75t_SL  749.6  235.8  4
``_34731_``                                   AO21x1_ASAP7_75t_L    730.5  247.7  5
``u_results_queue.g_entry[3].u_gate.u_icg``   ICGx8DC_ASAP7_75t_SL  748.2  234.6  5
``_50635_``                                   FAx1_ASAP7_75t_SL     728.4  249.4  6,7
``_50636_``                                   NOR2x1_ASAP7_75t_SL   728.4  249.1  6
``hold8496``                                  BUFx3_ASAP7_75t_R     727.5  246.4  6
``hold16249``                                 BUFx4_ASAP7_75t_R     727.8  246.1  6
``u_results_queue.count[3]$_SDFF_PP0_``       SDFHx1_ASAP7_75t_R    727.9  246.7  6
``_50638_``                                   XNOR2x2_ASAP7_75t_L   728.2  248.8  7
``_50639_``                                   AND2x2_ASAP7_75t_SL   727.8  248.5  7
``hold8466``                                  BUFx4_ASAP7_75t_R     728.1  246.4  7
``u_results_queue.count[4]$_SDFF_PP0_``       SDFHx1_ASAP7_75t_R    728.0  246.9  7
``_34726_``                                   AO21x2_ASAP7_75t_L    733.2  248.3  8
``u_results_queue.g_entry[1].u_gate.u_icg``   ICGx8DC_ASAP7_75t_SL  746.7  236.3  8
``_34735_``                                   AO21x2_ASAP7_75t_L    732.7  248.0  9
``u_results_queue.g_entry[5].u_gate.u_icg``   ICGx8DC_ASAP7_75t_SL  750.4  236.2  9
``_34742_``                                   AO21x2_ASAP7_75t_L    732.3  248.0  10
``u_results_queue.g_entry[9].u_gate.u_icg``   ICGx8DC_ASAP7_75t_SL  750.0  237.4  10
============================================  ====================  =====  =====  ====================

1.1 (``3d4dbf9``, 324 rows)

====  =====  =============  ===================================================  ============  =============  =====  =====  ============  ===========
rank  slack  start          end                                                  launch clock  capture clock  data   cells  hold buffers  their delay
====  =====  =============  ===================================================  ============  =============  =====  =====  ============  ===========
1     +6.0   ``res_ready``  ``u_results_queue.count[1]$_SDFF_PP0_/D``            707.3         604.8          327.0  12     4             105.0
2     +8.5   ``res_ready``  ``u_results_queue.count[3]$_SDFF_PP0_/D``            707.3         604.7          325.0  12     2             54.0
3     +9.8   ``res_ready``  ``u_results_queue.count[0]$_SDFF_PP0_/D``            707.3         604.8          334.0  11     4             138.0
4     +11.3  ``res_ready``  ``u_results_queue.count[2]$_SDFF_PP0_/D``            707.3         604.8          334.0  12     3             85.0
5     +17.3  ``res_ready``  ``u_results_queue.read_pointer[3]$_SDFFE_PP0P_/D``   707.3         602.5          318.0  13     2             71.0
6     +18.6  ``res_ready``  ``u_results_queue.count[4]$_SDFF_PP0_/D``            707.3         604.8          314.0  12     1             32.0
7     +21.1  ``res_ready``  ``u_results_queue.write_pointer[1]$_SDFFE_PP0P_/D``  707.3         607.4          324.0  9      5             201.0
8     +28.7  ``res_ready``  ``u_results_queue.write_pointer[3]$_SDFFE_PP0P_/D``  707.3         604.9          304.0  12     5             140.0
9     +32.4  ``res_ready``  ``u_results_queue.read_pointer[2]$_SDFFE_PP0P_/D``   707.3         618.8          313.0  13     2             71.0
10    +41.5  ``res_ready``  ``u_results_queue.write_pointer[0]$_SDFFE_PP0P_/D``  707.3         601.0          292.0  9      5             198.0
====  =====  =============  ===================================================  ============  =============  =====  =====  ============  ===========

=================================================  ====================  =====  =====  ====================
instance                                           cell                  x      y      paths
=================================================  ====================  =====  =====  ====================
``input214``                                       BUFx6f_ASAP7_75t_SL   717.5  247.7  1,2,3,4,5,6,7,8,9,10
``_34703_``                                        OR2x6_ASAP7_75t_SL    715.6  248.3  1,2,3,4,5,6,9
``_34705_``                                        AND2x4_ASAP7_75t_SL   715.2  249.0  1,2,3,4,5,6,9
``_34706_``                                        INVx6_ASAP7_75t_SL    708.6  249.3  1,2,3,4,6
``_50627_``                                        FAx1_ASAP7_75t_SL     709.1  249.4  1,2,3,4,6
``_50630_``                                        FAx1_ASAP7_75t_SL     707.8  249.3  1,2,4,6
``_50631_``                                        NOR2x1_ASAP7_75t_R    707.9  248.3  1
``hold7837``                                       BUFx2_ASAP7_75t_R     707.5  246.4  1
``hold7838``                                       BUFx2_ASAP7_75t_R     707.0  246.4  1
``hold15114``                                      BUFx2_ASAP7_75t_R     707.3  246.4  1
``hold15115``                                      BUFx2_ASAP7_75t_R     707.3  246.1  1
``u_results_queue.count[1]$_SDFF_PP0_``            SDFHx1_ASAP7_75t_R    707.3  246.7  1
``_50632_``                                        FAx1_ASAP7_75t_SL     707.9  249.1  2,4,6
``_50635_``                                        FAx1_ASAP7_75t_SL     707.2  249.1  2,6
``_50636_``                                        NOR2x1_ASAP7_75t_SL   707.2  248.3  2
``hold15108``                                      BUFx2_ASAP7_75t_R     705.9  246.6  2
``hold15109``                                      BUFx2_ASAP7_75t_R     706.1  246.6  2
``u_results_queue.count[3]$_SDFF_PP0_``            SDFHx1_ASAP7_75t_R    706.6  246.9  2
``_50628_``                                        AND2x2_ASAP7_75t_R    708.9  248.8  3
``hold15374``                                      BUFx4_ASAP7_75t_R     709.0  246.4  3
``hold15375``                                      BUFx2_ASAP7_75t_R     708.7  246.4  3
``hold7882``                                       BUFx2_ASAP7_75t_R     708.4  246.9  3
``hold7883``                                       BUFx4_ASAP7_75t_R     709.4  246.4  3
``u_results_queue.count[0]$_SDFF_PP0_``            SDFHx1_ASAP7_75t_R    708.7  246.7  3
``_50633_``                                        AND2x2_ASAP7_75t_SL   708.1  248.8  4
``hold15388``                                      BUFx2_ASAP7_75t_R     707.8  246.4  4
``hold15383``                                      BUFx2_ASAP7_75t_R     708.1  246.4  4
``hold7860``                                       BUFx2_ASAP7_75t_R     708.5  246.4  4
``u_results_queue.count[2]$_SDFF_PP0_``            SDFHx1_ASAP7_75t_R    707.9  246.9  4
``hold15372``                                      BUFx2_ASAP7_75t_R     716.9  250.4  5,9
``hold15373``                                      BUFx2_ASAP7_75t_R     716.9  251.0  5,9
``_36068_``                                        AND2x2_ASAP7_75t_L    717.3  250.7  5,9
``_36069_``                                        INVx1_ASAP7_75t_SL    717.6  250.7  5,9
``_36071_``                                        OR2x2_ASAP7_75t_SL    717.7  251.0  5,9
``_36073_``                                        INVx1_ASAP7_75t_SL    717.9  251.8  5,9
``_36074_``                                        AND2x2_ASAP7_75t_L    718.1  252.3  5,9
``_36075_``                                        INVx1_ASAP7_75t_SL    717.9  252.3  5,9
``_36077_``                                        AO33x2_ASAP7_75t_L    717.5  252.3  5
``u_results_queue.read_pointer[3]$_SDFFE_PP0P_``   SDFHx1_ASAP7_75t_R    716.6  246.1  5
``remap7647``                                      XOR2x2_ASAP7_75t_SL   707.2  249.4  6
``_50639_``                                        AND2x4_ASAP7_75t_SL   707.8  248.9  6
``hold15376``                                      BUFx4_ASAP7_75t_R     704.9  246.9  6
``u_results_queue.count[4]$_SDFF_PP0_``            SDFHx1_ASAP7_75t_R    706.0  246.4  6
``remap6993``                                      AOI21x1_ASAP7_75t_SL  710.8  248.8  7,8,10
``hold7872``                                       BUFx4_ASAP7_75t_R     709.5  249.1  7,10
``hold7873``                                       BUFx4_ASAP7_75t_R     710.1  249.3  7,10
``hold7874``                                       BUFx4_ASAP7_75t_R     709.5  248.8  7,10
``hold15386``                                      BUFx2_ASAP7_75t_R     710.0  249.6  7
``hold15387``                                      BUFx4_ASAP7_75t_R     709.1  249.1  7
``_49263_``                                        OA211x2_ASAP7_75t_R   710.0  249.1  7
``u_results_queue.write_pointer[1]$_SDFFE_PP0P_``  SDFHx1_ASAP7_75t_R    710.1  244.5  7
``hold7884``                                       BUFx2_ASAP7_75t_L     710.5  249.3  8
``hold7885``                                       BUFx2_ASAP7_75t_R     710.4  249.6  8
``_34730_``                                        AND2x2_ASAP7_75t_SL   710.5  249.1  8
``hold15370``                                      BUFx2_ASAP7_75t_R     709.4  249.6  8
``hold15371``                                      BUFx4_ASAP7_75t_R     709.4  249.9  8
``_49262_``                                        INVx1_ASAP7_75t_R     710.1  249.3  8
``_49265_``                                        AO221x1_ASAP7_75t_L   709.7  248.3  8
``_49266_``                                        INVx1_ASAP7_75t_R     709.3  248.3  8
``hold7851``                                       BUFx2_ASAP7_75t_R     709.8  246.6  8
``u_results_queue.write_pointer[3]$_SDFFE_PP0P_``  SDFHx1_ASAP7_75t_R    709.2  245.8  8
``_36076_``                                        OA211x2_ASAP7_75t_L   717.9  252.0  9
``u_results_queue.read_pointer[2]$_SDFFE_PP0P_``   SDFHx1_ASAP7_75t_R    718.3  246.9  9
``_49261_``                                        AOI211x1_ASAP7_75t_R  710.0  248.8  10
``hold15381``                                      BUFx2_ASAP7_75t_R     709.1  246.6  10
``hold15382``                                      BUFx4_ASAP7_75t_R     709.4  246.6  10
``u_results_queue.write_pointer[0]$_SDFFE_PP0P_``  SDFHx1_ASAP7_75t_R    709.0  246.9  10
=================================================  ====================  =====  =====  ====================

Stage by stage
--------------

Each endpoint's worst setup path at SS, as slack / capture clock arrival
(ps), with the hold buffers on it in brackets. The placement stage has
ideal clocks. The global route stage is timed on a fresh global route of
the stage database, as the flow's stage report does, so it reads worse
than what detailed routing gets.

===================================================  ============  ===================  ==================  ==================  ==================  ============  ==================  ==================  ==================  ==================
endpoint                                             1.0 place     1.0 cts              1.0 grt             1.0 route           1.0 final           1.1 place     1.1 cts             1.1 grt             1.1 route           1.1 final
===================================================  ============  ===================  ==================  ==================  ==================  ============  ==================  ==================  ==================  ==================
``u_results_queue.count[2]$_SDFF_PP0_/D``            +106.9 / 0.0  +13.7 / 650.3 (2h)   -17.8 / 730.0 (3h)  -1.9 / 591.7 (3h)   +3.1 / 614.8 (3h)   +128.5 / 0.0  +36.0 / 644.5 (1h)  -6.0 / 716.2 (3h)   +8.9 / 588.2 (3h)   +11.3 / 604.8 (3h)
``u_results_queue.g_entry[7].u_gate.u_icg/ENA``      +227.4 / 0.0  +50.4 / 581.8        -18.7 / 665.3 (1h)  -5.3 / 520.7 (1h)   +4.7 / 545.4 (1h)   +254.6 / 0.0  +18.8 / 593.8 (2h)  +35.9 / 666.5 (2h)  +65.1 / 541.6 (2h)  +69.9 / 560.1 (2h)
``u_results_queue.g_entry[11].u_gate.u_icg/ENA``     +227.2 / 0.0  +50.1 / 583.6        -12.9 / 670.7 (1h)  -2.7 / 522.8 (1h)   +5.9 / 547.7 (1h)   +258.3 / 0.0  +19.0 / 596.3 (2h)  +39.5 / 668.9 (2h)  +65.6 / 544.0 (2h)  +70.7 / 562.5 (2h)
``u_results_queue.g_entry[13].u_gate.u_icg/ENA``     +230.0 / 0.0  +51.1 / 580.8        -8.2 / 672.6 (1h)   -2.1 / 519.7 (1h)   +7.1 / 544.4 (1h)   +253.4 / 0.0  +72.4 / 593.5       +78.0 / 668.8       +99.9 / 541.7       +104.6 / 560.2
``u_results_queue.g_entry[3].u_gate.u_icg/ENA``      +227.3 / 0.0  +50.4 / 583.6        -18.1 / 663.9 (1h)  -0.8 / 522.2 (1h)   +8.0 / 547.1 (1h)   +257.4 / 0.0  +83.3 / 578.7       +78.7 / 647.2       +98.0 / 522.4       +101.6 / 539.7
``u_results_queue.count[3]$_SDFF_PP0_/D``            +85.1 / 0.0   +2.0 / 650.3 (1h)    -30.1 / 730.1 (2h)  +3.6 / 591.7 (2h)   +8.6 / 614.9 (2h)   +112.3 / 0.0  +33.5 / 644.4       -9.6 / 716.1 (2h)   +5.2 / 588.1 (2h)   +8.5 / 604.7 (2h)
``u_results_queue.count[4]$_SDFF_PP0_/D``            +58.3 / 0.0   +0.9 / 650.3 (1h)    -2.7 / 730.0 (1h)   +6.1 / 591.7 (1h)   +10.8 / 614.8 (1h)  +107.8 / 0.0  +29.2 / 644.6       +1.5 / 716.0 (1h)   +15.9 / 588.2 (1h)  +18.6 / 604.8 (1h)
``u_results_queue.g_entry[1].u_gate.u_icg/ENA``      +230.3 / 0.0  +47.3 / 580.2        -8.6 / 658.5 (1h)   +9.6 / 519.9 (1h)   +16.6 / 544.4 (1h)  +250.8 / 0.0  +78.1 / 596.5       +86.8 / 669.8       +99.7 / 544.3       +106.1 / 562.8
``u_results_queue.g_entry[5].u_gate.u_icg/ENA``      +231.1 / 0.0  +46.9 / 583.6        -1.3 / 670.9 (1h)   +9.3 / 522.8 (1h)   +17.1 / 547.8 (1h)  +252.0 / 0.0  +80.8 / 593.5       +88.5 / 668.5       +107.3 / 541.7      +113.3 / 560.1
``u_results_queue.g_entry[9].u_gate.u_icg/ENA``      +231.3 / 0.0  +47.6 / 583.5        -0.0 / 670.5 (1h)   +10.0 / 522.7 (1h)  +17.4 / 547.6 (1h)  +252.1 / 0.0  +78.7 / 596.3       +84.4 / 669.2       +104.1 / 544.1      +110.0 / 562.7
``u_results_queue.count[1]$_SDFF_PP0_/D``            +159.7 / 0.0  +34.3 / 650.3 (2h)   -0.5 / 730.1 (3h)   +15.9 / 591.7 (3h)  +21.1 / 614.9 (3h)  +170.6 / 0.0  +29.8 / 644.5 (2h)  -10.4 / 716.2 (4h)  +2.7 / 588.2 (4h)   +6.0 / 604.8 (4h)
``u_results_queue.count[0]$_SDFF_PP0_/D``            +188.1 / 0.0  +50.4 / 650.8 (2h)   +8.6 / 729.8 (3h)   +21.8 / 590.4 (3h)  +27.2 / 613.9 (3h)  +192.6 / 0.0  +47.0 / 644.5 (2h)  -5.8 / 716.3 (4h)   +6.6 / 588.2 (4h)   +9.8 / 604.8 (4h)
``u_results_queue.read_pointer[3]$_SDFFE_PP0P_/D``   +143.1 / 0.0  +63.5 / 650.3        +31.9 / 730.2 (1h)  +46.6 / 591.8 (1h)  +52.4 / 614.9 (1h)  +141.8 / 0.0  +69.0 / 643.3       +0.8 / 715.0 (2h)   +15.2 / 587.1 (2h)  +17.3 / 602.5 (2h)
``u_results_queue.write_pointer[1]$_SDFFE_PP0P_/D``  +215.1 / 0.0  +70.4 / 651.0 (2h)   +16.1 / 730.0 (3h)  +31.0 / 590.6 (3h)  +36.9 / 614.1 (3h)  +226.3 / 0.0  +85.4 / 651.4 (3h)  +27.1 / 732.0 (5h)  +17.2 / 590.0 (5h)  +21.1 / 607.4 (5h)
``u_results_queue.write_pointer[3]$_SDFFE_PP0P_/D``  +181.6 / 0.0  +77.8 / 650.4 (1h)   +35.5 / 730.2 (2h)  +51.7 / 591.8 (2h)  +58.2 / 614.9 (2h)  +211.5 / 0.0  +51.7 / 644.5 (3h)  -15.5 / 716.3 (5h)  +24.5 / 588.2 (5h)  +28.7 / 604.9 (5h)
``u_results_queue.read_pointer[2]$_SDFFE_PP0P_/D``   +147.4 / 0.0  +67.9 / 650.3        +36.5 / 730.2 (1h)  +51.3 / 591.8 (1h)  +56.5 / 614.9 (1h)  +148.2 / 0.0  +84.1 / 659.1       +16.5 / 731.7 (2h)  +28.8 / 602.5 (2h)  +32.4 / 618.8 (2h)
``u_results_queue.write_pointer[0]$_SDFFE_PP0P_/D``  +266.5 / 0.0  +100.0 / 650.9 (3h)  +6.3 / 729.9 (5h)   +19.6 / 590.5 (5h)  +25.2 / 614.0 (5h)  +283.4 / 0.0  +88.9 / 644.0 (3h)  +30.6 / 715.8 (5h)  +39.8 / 585.3 (5h)  +41.5 / 601.0 (5h)
===================================================  ============  ===================  ==================  ==================  ==================  ============  ==================  ==================  ==================  ==================

========================  =============  ============  ================  ================  =============  ============  ================  ================
stage                     1.0 setup WNS  1.0 hold WNS  1.0 mean arrival  1.0 hold buffers  1.1 setup WNS  1.1 hold WNS  1.1 mean arrival  1.1 hold buffers
========================  =============  ============  ================  ================  =============  ============  ================  ================
placement, ideal clocks   +51.9          -             0.0               0                 +92.6          -             0.0               1
tree, balance and repair  +0.9           +11.4         695.6             1590              +18.7          +12.6         695.1             1312
global route and repair   -78.5          -39.4         772.7             3546              -33.4          -29.1         772.7             3530
routed and repaired       -5.3           +16.5         638.0             3891              +2.7           +7.3          648.5             3531
final, sign-off's SPEF    +3.1           +15.3         657.4             3891              +6.0           +16.9         662.1             3531
========================  =============  ============  ================  ================  =============  ============  ================  ================

The hold buffers first appear on these paths at the tree stage (the hold
repair behind the tree) in both layouts, and the global route stage adds
one to three more on each count and pointer bit. Placement and the tree
itself do not set the loss. At placement the worst of these endpoints has
+58 ps (1.0) and +108 ps (1.1), and after the tree the count flops' early
arrival at SS differs by 6 ps between the layouts.

res_ready
---------

The capture registers of the worst ``res_ready`` paths. Arrival and mean
are midway between early and late, as the constraints count them, and
the region column gives the least and greatest such arrival in the
register's region (ps).

======  ======  ===================================================  ======  ======  ===========================================  =======  =====  ============  ==============  ======================  ====================
layout  corner  endpoint                                             region  branch  leaf driver                                  arrival  mean   against mean  region          reference early / late  capture early / late
======  ======  ===================================================  ======  ======  ===========================================  =======  =====  ============  ==============  ======================  ====================
1.0     SS      ``u_results_queue.count[2]$_SDFF_PP0_/D``            7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  658.0    657.4  +0.6          640.2 to 684.6  612.7 / 702.1           614.8 / 701.3
1.0     SS      ``u_results_queue.count[3]$_SDFF_PP0_/D``            7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  658.1    657.4  +0.7          640.2 to 684.6  612.7 / 702.1           614.9 / 701.4
1.0     SS      ``u_results_queue.count[4]$_SDFF_PP0_/D``            7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  658.1    657.4  +0.6          640.2 to 684.6  612.7 / 702.1           614.8 / 701.3
1.0     SS      ``u_results_queue.write_pointer[3]$_SDFFE_PP0P_/D``  7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  658.2    657.4  +0.8          640.2 to 684.6  612.7 / 702.1           614.9 / 701.5
1.0     FF      ``u_results_queue.count[2]$_SDFF_PP0_/D``            7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  404.0    404.2  -0.1          403.1 to 434.9  377.3 / 431.0           377.8 / 430.2
1.0     FF      ``u_results_queue.count[3]$_SDFF_PP0_/D``            7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  404.1    404.2  -0.0          403.1 to 434.9  377.3 / 431.0           377.9 / 430.3
1.0     FF      ``u_results_queue.count[4]$_SDFF_PP0_/D``            7       free    ``clkbuf_leaf_17_clk_core_spine_1_1_1_net``  404.0    404.2  -0.1          403.1 to 434.9  377.3 / 431.0           377.9 / 430.2
1.0     FF      ``u_results_queue.res_valid$_SDFFE_PP0P_/D``         7       free    ``clkbuf_leaf_16_clk_core_spine_1_1_1_net``  403.5    404.2  -0.7          403.1 to 434.9  377.3 / 431.0           377.5 / 429.5
1.0     FF      ``u_results_queue.write_pointer[0]$_SDFFE_PP0P_/D``  7       free    ``clkbuf_leaf_16_clk_core_spine_1_1_1_net``  403.3    404.2  -0.9          403.1 to 434.9  377.3 / 431.0           377.3 / 429.3
1.1     SS      ``u_results_queue.count[0]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          647.3    662.1  -14.8         638.4 to 681.0  616.8 / 707.3           604.8 / 689.7
1.1     SS      ``u_results_queue.count[1]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          647.2    662.1  -14.9         638.4 to 681.0  616.8 / 707.3           604.8 / 689.6
1.1     SS      ``u_results_queue.count[2]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          647.2    662.1  -14.9         638.4 to 681.0  616.8 / 707.3           604.8 / 689.6
1.1     SS      ``u_results_queue.count[3]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          647.1    662.1  -15.0         638.4 to 681.0  616.8 / 707.3           604.7 / 689.5
1.1     FF      ``u_results_queue.count[1]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          409.6    406.9  +2.7          401.4 to 433.1  379.2 / 434.5           383.2 / 435.9
1.1     FF      ``u_results_queue.count[2]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          409.6    406.9  +2.7          401.4 to 433.1  379.2 / 434.5           383.3 / 435.9
1.1     FF      ``u_results_queue.count[3]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          409.5    406.9  +2.6          401.4 to 433.1  379.2 / 434.5           383.2 / 435.8
1.1     FF      ``u_results_queue.count[4]$_SDFF_PP0_/D``            7       free    ``clk_balance7194``                          409.6    406.9  +2.7          401.4 to 433.1  379.2 / 434.5           383.3 / 435.9
1.1     FF      ``u_results_queue.read_pointer[0]$_SDFFE_PP0P_/D``   7       free    ``clk_balance7195``                          413.5    406.9  +6.7          401.4 to 433.1  379.2 / 434.5           386.8 / 440.3
1.1     FF      ``u_results_queue.write_pointer[3]$_SDFFE_PP0P_/D``  7       free    ``clk_balance7194``                          409.7    406.9  +2.8          401.4 to 433.1  379.2 / 434.5           383.4 / 436.0
======  ======  ===================================================  ======  ======  ===========================================  =======  =====  ============  ==============  ======================  ====================
The worst ``res_ready`` path at each stage, setup at SS and hold at FF.

======  =====  ======  =====  ===================================================  ======  ============  =============  =====  ============  ===========
layout  stage  corner  check  worst endpoint                                       slack   port data at  capture clock  data   hold buffers  their delay
======  =====  ======  =====  ===================================================  ======  ============  =============  =====  ============  ===========
1.0     place  SS      setup  ``u_results_queue.count[4]$_SDFF_PP0_/D``            +58.3   509.6         0.0            361.0  0             0.0
1.0     cts    SS      setup  ``u_results_queue.count[4]$_SDFF_PP0_/D``            +0.9    1251.0        650.3          337.0  1             34.0
1.0     cts    FF      hold   ``u_results_queue.count[3]$_SDFF_PP0_/D``            +29.9   395.2         446.0          93.3   1             17.1
1.0     grt    SS      setup  ``u_results_queue.count[3]$_SDFF_PP0_/D``            -30.1   1335.0        730.1          365.0  2             73.0
1.0     grt    FF      hold   ``u_results_queue.u_output_gate.u_icg/ENA``          +34.6   456.7         502.9          78.8   1             15.7
1.0     route  SS      setup  ``u_results_queue.g_entry[7].u_gate.u_icg/ENA``      -5.3    1192.0        520.7          232.0  1             45.0
1.0     route  FF      hold   ``u_results_queue.count[3]$_SDFF_PP0_/D``            +52.8   365.0         408.0          109.0  2             27.5
1.0     final  SS      setup  ``u_results_queue.count[2]$_SDFF_PP0_/D``            +3.1    1202.0        614.8          360.0  3             97.0
1.0     final  FF      hold   ``u_results_queue.count[3]$_SDFF_PP0_/D``            +46.0   377.3         430.3          111.8  2             27.4
1.1     place  SS      setup  ``u_results_queue.count[4]$_SDFF_PP0_/D``            +107.8  521.0         0.0            311.1  0             0.0
1.1     cts    SS      setup  ``u_results_queue.g_entry[7].u_gate.u_icg/ENA``      +18.8   1263.0        593.8          212.0  2             61.0
1.1     cts    FF      hold   ``u_results_queue.count[3]$_SDFF_PP0_/D``            +14.2   399.3         454.7          72.1   0             0.0
1.1     grt    SS      setup  ``u_results_queue.write_pointer[3]$_SDFFE_PP0P_/D``  -15.5   1345.0        716.3          332.0  5             186.0
1.1     grt    FF      hold   ``u_results_queue.write_pointer[1]$_SDFFE_PP0P_/D``  +25.7   456.7         550.0          134.3  4             55.9
1.1     route  SS      setup  ``u_results_queue.count[1]$_SDFF_PP0_/D``            +2.7    1211.0        588.2          310.0  4             105.0
1.1     route  FF      hold   ``u_results_queue.count[2]$_SDFF_PP0_/D``            +46.7   373.2         418.5          102.3  3             34.2
1.1     final  SS      setup  ``u_results_queue.count[1]$_SDFF_PP0_/D``            +6.0    1207.0        604.8          327.0  4             105.0
1.1     final  FF      hold   ``u_results_queue.count[2]$_SDFF_PP0_/D``            +42.0   379.2         435.9          108.8  3             33.9
======  =====  ======  =====  ===================================================  ======  ============  =============  =====  ============  ===========

Region skew
-----------

Skew among the top's registers in each region, from the flow's clock
reports of each build's final database (late arrivals, ps).

======  ======  ======  ======  ======
region  1.0 SS  1.1 SS  1.0 FF  1.1 FF
======  ======  ======  ======  ======
0       35.6    25.2    47.6    49.3
1       43.7    68.2    49.1    67.8
2       42.6    32.5    52.0    35.2
3       37.2    42.3    28.2    31.2
4       27.6    36.3    28.5    22.8
5       14.4    29.7    23.9    25.0
6       5.2     13.7    20.8    24.5
7       53.4    51.1    31.4    34.2
======  ======  ======  ======  ======
The worst two regions of each build on sign-off's SPEF, with the branches
that end earliest and latest (ps, late arrival).

======  ======  ======  ====  ===================================================================  =============================================================  =========
layout  corner  region  skew  earliest branch (min)                                                latest branch (max)                                            free mean
======  ======  ======  ====  ===================================================================  =============================================================  =========
1.0     SS      7       47.3  ``g_tap[7].u_tap.u_waiting_gate.u_icg`` (684.0, 213 regs)            ``u_results_queue.g_entry[2].u_gate.u_icg`` (731.3, 64 regs)   702.1
1.0     SS      2       46.3  ``free`` (681.0, 792 regs)                                           ``u_router.u_bus_gate.u_icg`` (727.3, 170 regs)                688.2
1.0     FF      2       59.7  ``free`` (411.8, 792 regs)                                           ``u_router.u_bus_gate.u_icg`` (471.5, 170 regs)                418.2
1.0     FF      1       58.3  ``g_beat_stage[1].u_beat_stage.u_beat_gate.u_icg`` (425.6, 12 regs)  ``g_tap[1].u_tap.u_waiting_gate.u_icg`` (483.9, 213 regs)      442.2
1.1     SS      1       69.7  ``g_tap[1].u_tap.u_second_gate.u_icg`` (705.8, 97 regs)              ``g_tap[1].u_tap.u_head_gate.u_icg`` (775.5, 125 regs)         722.7
1.1     SS      7       44.7  ``g_tap[7].u_tap.u_waiting_gate.u_icg`` (681.7, 213 regs)            ``u_results_queue.g_entry[15].u_gate.u_icg`` (726.3, 64 regs)  700.8
1.1     FF      1       79.7  ``g_beat_stage[1].u_beat_stage.u_beat_gate.u_icg`` (436.8, 16 regs)  ``g_tap[1].u_tap.u_head_gate.u_icg`` (516.5, 125 regs)         454.8
1.1     FF      0       59.2  ``free`` (413.2, 34 regs)                                            ``u_ingress.u_beat_gate.u_icg`` (472.4, 47 regs)               428.2
======  ======  ======  ====  ===================================================================  =============================================================  =========

What 1.2 changes, and the core a row lower
------------------------------------------

Three changes of the flow act on these paths, each tried on the base
revision built from 1.1's commit with sign-off's extraction in the flow
(``runs/flow-timing.rst``), each routed and timed on sign-off's parasitics:

.. list-table:: Setup at SS on sign-off's parasitics, base revision
   :header-rows: 1

   * - flow
     - setup at SS
     - hold at FF
     - hold buffers in the top
   * - 1.1's scripts, sign-off's extraction in the flow
     - +12.4 ps
     - +13.2 ps
     - 5,176
   * - hold repaired behind the tree at 10 ps and on extracted wires, not
       at global route
     - +15.1 ps
     - +12.4 ps
     - 2,667
   * - and a repair on sign-off's parasitics to 40 ps of setup
     - +25.7 ps
     - +12.4 ps
     - 2,672
   * - and hold buffers taken off the ends under 40 ps before hold is
       repaired again (not kept; the flow's own check on sign-off's
       parasitics)
     - +11.4 ps
     - +12.4 ps
     -
   * - and the tree balanced at both corners to the latest lane (release)
     - +38.8 ps
     - +12.1 ps
     - 1,983

Taking the hold at global route out stopped the worst padding, but the
tree stage still padded the count bits, and the routed repairs need those
buffers: with them taken off, hold at FF fell to -4.4 ps, and repairing it
again put them back at the D pins. What moved the worst path most was the
clock: balanced to the latest lane, the top's insertion at SS fell from 746
to 699 ps at the mean (the 1.1 balance in the same flow padded everything
up to one late gated branch), and the 5% derate on the clock paths that the
reference and capture registers do not share costs every port path about a
tenth of that insertion. The worst setup path of the release is still ``res_ready`` into
the results queue (``count[2]``, +38.8 ps), ahead of the router's bus
(``u_router.bus_beat``) at about +39 ps.

With the same flow and the core one row lower (``SLICE_CORE_SPARE_ROWS=2``,
two empty rows at the top, 323 rows), the base revision read:

.. list-table:: Base revision, 1.2's flow, on sign-off's parasitics
   :header-rows: 1

   * - core
     - setup at SS
     - hold at FF
     - hold buffers
     - worst skew in a region, SS / FF
   * - 324 rows (release)
     - +38.8 ps
     - +12.1 ps
     - 1,983
     - 42.8 / 59.9 ps
   * - 323 rows, one row lower
     - +45.2 ps
     - +12.4 ps
     - 1,926
     - 42.9 / 68.1 ps

The setup spread over one row is 6.4 ps, where 1.0 to 1.1 recorded 21.2 ps
(+37.9 and +16.7), and both layouts meet the aim of +37.9 ps. In the layout
a row lower the worst path is also a ``res_ready`` path. The lower layout
was built by ``make slice-final SLICE_CORE_SPARE_ROWS=2`` in a build folder
of its own and timed by the flow's final report (one corner a session, on
sign-off's parasitics); the sign-off command was not run on it.

Not checked
-----------

The release layouts of 1.0 and 1.1 themselves were not available, so the
+37.9 and +16.7 ps of their records could not be traced path by path. The
core a row higher than the release's (no empty row) was not laid out,
because it puts the top row's rails past the die.
