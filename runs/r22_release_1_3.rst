r22: release 1.3, the second release run
========================================

Run of 25 December 2026. The first release run of release 1.3 (r21,
``r20_r21_release_1_3.rst``) gave SIGNOFF PASS at both levels but left
three of the project's own checks of the top over their limits: dclk skew
0.581 ns (limit 0.5), sclk skew with the 5% derate 0.685 ns (limit 0.6)
and the routed floorplan check's starting utilization 0.541 (band 0.52
within 0.02). Four commits changed the top's flow and one check, and r22
built both levels again from a clean checkout with an empty build folder.
Figures are the sign-off command's unless a line says otherwise.

The changes
-----------

* 85367f3: the trunk report fails on sclk skew with the derate too, not
  only on the nominal skew; its case expects both findings.
* 8ccc89f: the SRAMs' tie cells take up to eight neighbouring pins of one
  polarity within 55 um of the pin edge (312 tie cells), where r21 had
  four pins a cell everywhere (529).
* e4209b0: each SRAM read data bit's capture register is placed at its
  ``B_DOUT`` pin before global placement and held there (256 registers).
* 6286f94: the read port's twelve word gates hang on feed buffers of their
  own on dclk's root, grouped by their latency inside; the SRAM write
  clocks lead their leaves by at most 0.2 ns and never more.

Found on the way, in the working build (``build/`` under /var/cache, made
by ``make`` from the working tree; the states below were never committed):

* With the tie change and the lead cap alone, the trunk report on the
  flow's extraction gave sclk 0.261 ns (0.429 ns derated) but dclk
  0.683 ns. The placement had changed with the tie cells, and two capture
  words (0 and 4) now had half their registers in the die's west margin,
  x = 5 to 140 um, 2 mm from their SRAMs (whose pins stand at about
  x = 2,000 um): global placement put them there (``3_1_gpl``), in its
  routability mode, which took the target density to 0.869. Two more
  capture words stood in the second logic channel, 500 um from their
  SRAM. Their gated trees had 22 and 23 cells, 7 and 8 levels deep, and
  the registers' latency after the gate was 1.14 to 1.22 ns against 0.58
  to 0.67 ns for the others.
* Moving each word gate up its branch to a net with room (as in r21), then
  a twin of the driver of a full net, then repeated passes over the gates:
  each gate's move changed the arrival on the nets that the others chose
  from, and the passes ended with two capture words at 1.98 and 2.07 ns
  against a target of 1.35 ns. The feed buffers replaced this.
* The first placement of the capture registers stood inside the SRAM
  halos' hard blockages, and the registers by facing SRAMs shared one row's
  free end (DPL-0004, 256 cells; DPL-0005, 128 overlaps). The placement now
  starts past the halo and keeps each side of a row apart.

r22: the release run
--------------------

A clean clone of 6286f94 in a folder of its own beside the locked
specification, ``build/`` linked to an empty folder, an empty home folder,
and ``make signoff SIGNOFF_RECORD=--record`` (3,588 s for both levels from
synthesis, sign-off and the project's checks). Then, side by side, ``make
test-layout-checks-bad``, ``make handoff``, and ``signoff run ... --release``
on each level with an ``--out`` of its own. The working build of the same
commit gave the same databases byte for byte (``6_final.odb`` of both
levels), and the partition's layout is the same as r21's.

Verdicts:

.. code-block:: text

   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release:
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults

Clock trees at the top (the tree stage's report, placement's wires; then
the trunk report on sign-off's slow parasitics, the partitions through
flat timing):

.. code-block:: text

   dclk: 12 gates on 2 feeds, ungated registers 0.999 ns, latest feed's registers 1.379 ns
   dclk: 4 pads in front of the tree: ungated registers 1.342 ns
   dclk_gate_feed_1 (buffer words 0 to 3, capture words 3 and 7): 2 pads, registers 1.334 ns
   dclk_gate_feed_2 (capture words 0, 1, 2, 4, 5, 6):             0 pads, registers 1.335 ns
   SRAM write clocks: u_sram_3_1 and u_sram_2_1 0.2 ns ahead of their leaves; the other six on
   their leaves (no net of the leaf's polarity with room within 150 um)

   region            gate  sinks   first    mean    last  spread  derated
   u_channel_0      1.230   2342   2.522   2.557   2.640   0.118    0.196
   u_channel_1      1.285   2342   2.593   2.626   2.709   0.116    0.194
   u_channel_2      1.285   2342   2.588   2.622   2.704   0.116    0.194
   u_channel_3      1.219   2342   2.515   2.550   2.633   0.118    0.196
   write            1.291    712   2.399   2.595   2.773   0.375    0.419
   ungated              -    535   2.584   2.620   2.759   0.175    0.405
   sclk                 -  10615   2.399   2.595   2.773   0.375    0.498
   dclk                 -    774   1.178   1.281   1.395   0.217    0.292
   rclk                 -   2471   1.727   1.774   2.077   0.351    0.483
   sclk insertion 2.773 ns (limit 4.6), skew 0.375 ns (limit 0.6), between the regions' means 0.076 ns

   r21 for comparison: sclk 2.263 / 2.748 ns, skew 0.485 ns (0.685 ns derated); dclk 0.581 ns

Hold before and after, by stage (worst of each level at the fast corner;
the hold stage's figures are on sign-off's parasitics of the route and of
its own layout, ``reports/5_3_hold.txt``):

.. code-block:: text

   level        route (sign-off's parasitics)                    after the hold stage                         sign-off
   rdc_channel  func +0.090, shift -0.212, capture +0.088       func +0.093, shift +0.080, capture +0.104    func +0.095, shift +0.104, capture +0.104
   rdc_top      +0.002 in every mode (u_sram_2_0 A_DIN[25])      +0.080 in every mode (u_sram_3_1 B_REN)     +0.080 in every mode

   hold cells by the stage that added them (scripts/hold_pairs.tcl)
   level        4_1_cts          5_1_grt         5_3_hold        total
   rdc_channel  553 / 8,325 um2  6 / 44          154 / 1,477     713 / 9,845
   rdc_top      415 / 5,732      351 / 2,976     526 / 4,048     1,292 / 12,755

   by the mode and clock pair of the path that needs each most
   rdc_channel  func rclk 20 (145 um2), func sclk 2 (15), shift tck 691 (9,685), capture 0
   rdc_top      func sclk 568 (6,463), func dclk 64 (764), shift tck 655 (5,492),
                capture tck 5 (36): all five start at scan_en, the only paths that capture alone times

The hold stage added 528 cells at the top in its one round; the electrical
repair after it left 526. The partition's figures are r21's, since its
layout is the same. At the top the worst end before the stage is an SRAM
write data input (+0.002 ns), and after it a read port enable at an SRAM
(+0.080 ns).

Capture's scan-enable tree (``scripts/scan_enable_slack.tcl``, sign-off's
parasitics), worst setup and hold at a scan flip-flop's SCE and a clock
gate's test enable:

.. code-block:: text

   rdc_channel  slow  SCE setup +26.878 hold +0.398   gate TE setup +27.116 hold +0.792
                fast  SCE setup +29.236 hold +0.146   gate TE setup +29.347 hold +0.306
   rdc_top      slow  SCE setup +24.927 hold +0.635   gate TE setup +25.176 hold +2.518
                fast  SCE setup +28.692 hold +0.218   gate TE setup +28.533 hold +0.968

The flow's extraction against sign-off's on r22's layouts
(``make compare-extraction-LEVEL``, sign-off's twenty worst hold checks at
the fast corner in func):

.. code-block:: text

   level        flow - sign-off slack       flow's timer on sign-off's wires   wires of these paths
   rdc_top      -0.1 to +4.9 ps (mean +2.1)  -0.1 to +0.3 ps                    R x0.996, C x1.031
   rdc_channel  -1.5 to +0.1 ps (mean -0.9)  -1.0 to -0.9 ps                    R x0.996, C x1.048

Spares (``scripts/spare_report.py`` on each level's routed DEF):

.. code-block:: text

   level        groups  cells   um2      farthest row point   within reach of two
   rdc_channel  60      1,080   16,221   97.7 um              85.3%
   rdc_top      54      1,010   13,691   97.7 um              59.8%   (50 on the grid, 16 of them
                                                                       strips without flip-flops; 4 at the gates)

   groups within 100 um (inverters, NAND2, NOR2 two a group; a22oi, o21ai, XOR, mux, buf_4 one;
   flip-flops two a full group; delay cells two a channel group)
   rdc_top      read port 34 groups (68 flip-flops, 68 delay cells), burst controller 28 (52, 44),
                ring node 21 (34, 34), u_sclk_gate_0 to _3 1, 2, 2 and 1 groups, write gate 1 (with delay cells)
   rdc_channel  ring node 32, equalizer 20, Viterbi detector 18, canceller 32

The rows under the top's soft blockage (the gaps between the partitions,
59,416 um2) carry the trunk and take no grid; their farthest point lies
663.7 um from a group, and the report gives them on a line of their own.

Area of the top by class (routed, cells / um2, ``scripts/growth_report.py``):

.. code-block:: text

   class                  release 1.2 (r19)   release 1.3 (r22)   change (um2)   r21
   synthesized             8258 / 200829       8314 / 201569        +740         8304 / 201500
   scan (hop buffers)         3 / 22              2 / 15              -7            3 / 22
   tie cells                272 / 1974          313 / 2272          +298          529 / 3839
   spares                     - / -            1010 / 13691       +13691         1010 / 13691
   port buffers             149 / 1626          156 / 2050          +424          157 / 1742
   electrical repair       3588 / 30515        2832 / 24770        -5745         4023 / 35172
   timing repair            704 / 4913          660 / 4656          -257          755 / 5946
   trunk and test clock      70 / 1911           64 / 1785          -126           67 / 1856
   clock trees              525 / 8653          592 / 9393          +740          512 / 9506
   hold cells              1001 / 11010        1292 / 12755        +1745         1272 / 13004
   antenna cells            324 / 1764          302 / 1644          -120          352 / 1916
   total                  14894 / 263215      15537 / 274600      +11385        16984 / 288194
   total less spares      14894 / 263215      14527 / 260909       -2306 (-0.9%)  15974 / 274502

The cells other than spares take 2,306 um2 less than in release 1.2.
Electrical repair fell by 5,745 um2 (2,832 cells against 3,588), most of
it the global placement's buffers. The placement changes of r22 are the
capture registers held at their pins and the tie cells; which of them
gave the fall was not isolated by a trial. Hold
cells grew by 1,745 um2 (the hold stage's 526 cells, 4,048 um2, on top of
fewer at the tree and global-route stages). The clock trees grew by 740 um2
with the SRAM clock pins' own and strong leaf drivers and dclk's two gate
feeds and their two pads. The tie cells take 298 um2 more than release 1.2's
eight pins a cell without a bound on the span. The spares take 13,691 um2
against the plan's estimate of about 11,000 um2, for the reasons given with
r21. The top's cells fill 70.3% of its free core (67.3% in r19).

Other figures of r22: top power 94.64 mW (goal 95.33), partition 20.36 mW;
setup +0.811 ns (partition) and +1.484 ns (top); IR drop 0.018% and
0.073%; mutants 28 of 30 and 20 of 20 (partition), 27 of 30 and 20 of 20
(top); read rate 0.9966. Project checks on r22's layouts, all passing:

.. code-block:: text

   floorplan check, routed top   starting utilization 0.537 of the free core (209,701 of 390,850 um2;
                                 target 0.52 within 0.02); 12 macros, 172 pins, chains 8, 9, 10
   scan shift                    all eleven chains at 2,342 and 535 (each partition), 1,239, 766, 331
   four-state reset              clean at both levels
   idle power                    9.963 mW against 100.796 mW, 9.9% (limit 15%)
   flat timing                   three modes at both corners: worst setup +0.708 ns (sclk, slow),
                                 worst hold +0.081 ns (dclk and tck, fast); margin 0.05 ns
   outline against r19           top die, 172 pins and 12 macros equal (scripts/compare_floorplan.py);
                                 the partition's die and 101 pins equal
   bad cases                     every check that reads a layout failed on its case (149 s)
   stricter antenna deck         no marker on the top's merged GDS (534 s)
   hand-off                      make handoff wrote its 48 files and SHA256SUMS with every report
                                 passing (726 s); --release took 673 s (top) and 964 s (partition)

Pictures: ``r22_rdc_top_routed.png`` (the routed top), ``r22_rdc_top_spares.png``
and ``r22_rdc_channel_spares.png`` (the spare groups in magenta on each level's
rows).

Not done: the kit's density rules (no fill).
