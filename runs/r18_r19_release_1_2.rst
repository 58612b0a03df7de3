r18: release 1.2, the top respun with the read-port change
==========================================================

Runs of 24 December 2026 in the working build (``build/`` under
/var/cache), on the commits named in each section. Every layout was built by
``make`` from the committed scripts of its commit; the trial builds named
"trial" were made in copies of the working tree with one setting changed and
are not in the flow. No release run from a clean checkout was made for
release 1.2 (see the end).

Baseline: the rolled-in RTL through the released flow
------------------------------------------------------

Commit c85363a's RTL and flow with the read port as release 1.1 patched it
(no clock gates), the outline and pins of release 1.0 kept. (A first baseline
without the kept pins moved 47 pins of the east edge and overflowed at global
route in the partition stack; the pins are now held.) Growth by class on each
stage's DEF (``scripts/growth_report.py``; cells / um2; the global
placement's buffers counted as electrical repair):

.. code-block:: text

   class                       placed              cts                grt               routed
   synthesized           9193  211165     9048  207642     9048  207642     9048  207642
   tie cells              272    1974      272    1974      272    1974      272    1974
   port buffers           158    2293      157    1794      157    2028      157    2028
   electrical repair     8824   90228     3803   30879     4007   33603     4026   34111
   timing repair            0       0      735    5412      735    5416      735    5416
   trunk and test clock     0       0       66    1816       66    1816       66    1816
   clock trees              0       0      538    7804      538    7804      538    7804
   hold cells               0       0      538    7223      711    8615     1338   14849
   antenna cells            0       0        0       0        0       0      347    1889
   total (no fill)      18447  305661    15157  264545    15534  268898    16527  277529
   utilization                  78.2%            67.7%             68.8%             71.0%

The sign-off command on the baseline (``--only slack,electrical,power,placement,goals``):
cell area 277,530 um2, power on the workload 96.42 mW, setup +1.159 ns, hold
+0.110 ns; the area and power goals failed. The plan expected about 273,700
um2.

Sizing of the repair classes (``flow/sizing.tcl`` on the baseline)
-----------------------------------------------------------------

Each repair buffer taken out alone, in a trial that is undone; "can go" means
the slack at its net's driver stays at or above 0 (or does not fall where it
was under it) and no slew, capacitance or fan-out limit is newly broken.
"untimed" buffers lie on paths that neither mode times (the test inputs'
trees). At placement (ideal clocks, func):

.. code-block:: text

   class       verdict              cells      um2
   electrical  can go                6791    69240
   electrical  holds: fanout          701     6391
   electrical  holds: untimed        1110    11089
   electrical  holds: path, slew, cap, length (together)   222   3411
   electrical: of those that can go, slack through them above 0.5 / 1 / 2 ns: 6503 / 6317 / 5996

At global route (both modes, both corners):

.. code-block:: text

   class       verdict              cells      um2
   electrical  can go                2709    22397
   electrical  holds: fanout          602     4445
   electrical  holds: untimed         563     5193
   electrical  holds: slew, cap, length, path   133   1597
   timing      can go                  64      615
   timing      holds: (limits, untimed)  53     479
   timing      not a buffer (rebuilt logic)  618   4321

Of the electrical class at global route, 2,530 cells (22,000 um2) are the
global placement's own buffers, which carry timing repair's names
(``rebuffer``); the sizing shows them as the placer's electrical repair on
long and loaded nets, and the growth report counts them so. Each buffer that
can go was tried alone: the verdicts say nothing of any set of them taken out
together (see the trial below).

Hold cells by the end class of their worst hold path and the stage that added
them, on the routed baseline:

.. code-block:: text

   end class                        4_1_cts        5_1_grt        routed
   SRAM write inputs               274 / 3653     34 / 279     141 / 1060
   SRAM read inputs                 43 / 602      14 / 109      59 / 445
   registers, one clock             91 / 1189     51 / 456     344 / 3779
   output ports                     79 / 1199     60 / 454       9 / 82
   partition inputs                 26 / 305       1 / 7        56 / 534
   registers, from input ports       8 / 102       3 / 31        4 / 29
   crossings in shift (tck):
     dclk to sclk                    8 / 131       4 / 36
     rclk to sclk                    9 / 143                     1 / 15
     sclk to dclk                                  6 / 65       13 / 149

Crossings timed under tck in ``shift`` carry 41 cells (539 um2): the
released pads of tck into the dclk and rclk muxes already brought those
registers to the sclk registers' arrival. The SRAM write inputs (449 cells)
keep their hold cells with the 0.3 ns lead kept (design review, G2).

Recovery, step by step
----------------------

Each step was judged at global route and on the routed top; the steps that
landed are in the flow in this order (commits a8b0a24 to 396aa8f).

.. list-table::
   :header-rows: 1

   * - Step
     - Routed top, cells / um2 (total, by class where it moved)
     - Sign-off figures (``--only slack,electrical,power,placement``)
   * - baseline (rolled-in RTL, released flow, kept outline and pins)
     - 16,527 / 277,529; synthesized 207,642, electrical 34,111, timing 5,416, hold 14,849
     - area 277,530 um2, power 96.42 mW, setup +1.159 ns, hold +0.110 ns
   * - read port: a clock gate for each capture word and each buffer word; the gated nets given to the tree builder; a synchronizer's stages on one leaf
     - 14,923 / 265,122; synthesized 201,137 (-6,505), electrical 35,916 (timing and electrical together 35,916 against 39,527), hold 12,024, clock trees 8,548 (+744)
     - area 265,120 um2, power 94.20 mW, setup +0.933 ns, hold +0.022 ns
   * - dclk and rclk muxes at the centre of their loads (tck at the dclk and rclk registers 1.1 and 0.8 ns late before: flat timing missed hold in shift by 0.46 ns); a buffer on a scan hop from a synchronizer's held net; the gated dclk branches balanced (dclk skew 0.798 ns before, against 0.5)
     - 14,894 / 263,215; synthesized 200,829, electrical 30,515, timing 4,913, hold 11,010, clock trees 8,653, trunk and test clock 1,911
     - see the release figures below

Trials that were measured and are not in the flow (each in a copy of the
working tree, from the gated build's placement or floorplan):

* the timing-driven placement keeping none of its buffers
  (``-keep_resize_below_overflow 0``): at the tree stage 254,468 um2 and
  setup +2.27 ns, but global route overflowed in the channel between the
  first two partitions (230 nets across 181 tracks);
* its buffers taken out once it had placed the cells, and the placement's
  repair buffering again on the legal places: timing and electrical repair
  26,766 um2 against 35,916, but hold cells 20,149 um2 against 12,024 (SRAM
  write inputs 586 cells against 292, output ports 176 against 62: the
  dropped buffers had carried their hold delay); routed 265,791 um2, power
  93.81 mW, setup +0.645 ns, hold +0.115 ns;
* setup repair that spends slack on area at placement and the trees
  (the layout tool's own setting): hold missed at the tree stage by 0.104 ns;
* repair that gives spare slack to power and area at the tree stage: no cell
  changed;
* the placement's repair planning every net anew (``-pre_placement``):
  270,814 um2 at global route against 263,337;
* clock gates in the ring node's delay, length and snapshot words (216
  flip-flops, nine gates): the bench passed, but global route overflowed in
  the partition stack (295 nets across 204 tracks); the RTL change was
  taken back.

Release 1.2's layout (r18, commit 396aa8f's scripts)
----------------------------------------------------

.. code-block:: text

   class                       placed              cts                grt               routed
   synthesized           8432  205044     8258  200827     8258  200827     8258  200829
   scan (hop buffers)       0       0        3      22        3      22        3      22
   tie cells              272    1974      272    1974      272    1974      272    1974
   port buffers           149    2163      149    1597      149    1626      149    1626
   electrical repair     8680   90729     3455   28862     3586   30462     3588   30515
   timing repair            0       0      704    4915      704    4913      704    4913
   trunk and test clock     0       0       70    1911       70    1911       70    1911
   clock trees              0       0      525    8653      525    8653      525    8653
   hold cells               0       0      575    7063     1001   11010     1001   11010
   antenna cells            0       0        0       0        1       5      324    1764
   total (no fill)      17533  299909    14011  255823    14569  261402    14894  263215
   utilization                  76.7%            65.5%             66.9%             67.3%

Hold cells by end class, routed (cells / um2; none were added after routing):

.. code-block:: text

   SRAM write inputs        294 / 3793     SRAM read inputs          66 / 909
   registers, one clock     511 / 5054     output ports              50 / 379
   partition inputs          31 / 269      registers, from inputs    20 / 247
   crossings in shift (tck): dclk to sclk 14 / 163, sclk to dclk 9 / 129,
                             rclk to sclk 3 / 39, sclk to rclk 3 / 31

The tree stage's notes: synchronizer stages moved onto one leaf 9, left apart
2 (their leaves full or far); scan hops from a synchronizer's stage given a
buffer 3 (``u_read_port.older[2]``, ``u_ring_node.first_addr[4]``, one in the
burst controller); tck at the ungated sclk, dclk and rclk registers 2.851,
2.805 and 2.824 ns; dclk's ungated registers padded from 1.145 to 1.457 ns,
the twelve gates' registers at 1.440 to 1.621 ns.

What limits each class further:

* synthesized cells: 1,044 enabled flip-flops of the ring node, the burst
  controller, the read port's control and the segment controllers keep their
  multiplexers (``scripts/enable_report.py``); synthesis infers no gate behind
  the synchronized resets. Gating the ring node's widest words was tried and
  taken back (global route overflow).
* electrical repair: 2,530 of the baseline's electrical cells at global route
  are the global placement's buffers; taken out, the placement's repair and
  the hold repair put back as much (the trial above), and kept out of the
  placement itself the route overflowed.
* timing repair: 704 cells (4,913 um2), all from the repair at the trees.
* hold cells: the SRAM write inputs (294) with the 0.3 ns write-clock lead
  kept, and same-clock registers (511); the crossings in ``shift`` are 29
  cells (362 um2), against 41 (539 um2) in the baseline.
* clock trees: 8,653 um2, 849 um2 more than the baseline for the gated
  branches and the pads that balance them.

r19: the release run
--------------------

A fresh clone of commit b417210 beside the locked specification, with an
empty build folder and an empty home folder for the run. ``make -j3 signoff``
synthesized, placed and routed both levels and ran the sign-off command whole
on each, in 2,081 s; its routed top equals r18's (``6_final.def`` byte for
byte). It stopped before the project's checks because the top's record check
failed on the figures recorded for release 1.0. The sign-off command then ran
whole on the top with ``--record``, which wrote ``runs/signoff.csv``; the
project's checks ran by their own targets; the hand-off step's fix
(b99187c) was pulled into the same clone before ``make handoff``; then
``signoff run ... --release`` ran on each level.

.. code-block:: text

   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL rdc_top (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN rdc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record   (--record)
         fail cell_area_um2: 263,215 um2 (at most 262,353), open in signoff/pending

Sign-off figures of the top: cell area 263,215 um2, power on the workload
94.79 mW (goal 95.33), setup +1.249 ns (slow), hold +0.008 ns at the fast
corner in ``func`` and ``shift`` (``u_packer_2.sram_wr_data[0]`` to
``u_sram_2_1`` ``A_DIN[0]``; +0.106 ns at the slow corner), read rate 0.9966,
IR drop 0.069% (VDD) and 0.073% (VSS), DRC clean (862 rules), LVS clean
(30,089 instances), mutants 27 of 30 and 20 of 20 in control.

The project's checks on r19's layout:

.. code-block:: text

   trunk report   sclk insertion 2.857 ns (limit 4.6), skew 0.340 ns, derated 0.540 ns (limit 0.6),
                  between the regions' means 0.095 ns; dclk skew 0.374 ns (limit 0.5)
   scan shift     all eleven chains at their stitched lengths (8: 1,239, 9: 766, 10: 331)
   four-state     no unknown output after each domain's reset and after all
   idle power     9.650 mW against 100.829 mW, 9.6% (limit 15%)
   flat timing    met in both modes at both corners: worst setup +0.913 ns (sclk, slow),
                  worst hold +0.005 ns (sclk and tck, fast)
   floorplan      the routed top's pins, outline, macros and gates: PASS (0 findings)
   floorplan comparison with release 1.0's (r18, same layout): die, 172 pins, 12 macros equal

``make handoff`` (after the fix was pulled) wrote 37 files in 843 s, with
``SHA256SUMS``: the partition's views as before and the top's from release
1.2's layout, with Liberty views of ``func`` and ``shift`` at the three
corners; both abstract checks passed.

``signoff run ... --release`` on each level, each with its own output
folder (pending rows do not count there):

.. code-block:: text

   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL rdc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top's release run fails on the area goal alone (263,215 um2 against
262,353); the record check passed against the figures that ``--record`` wrote.

The stricter antenna deck (``signoff help closing``, "ihp-sg13g2") on r18's
merged GDS of the top: no marker, in about 12 minutes.

CI (``.ci/run``) on a clean clone of b417210 with an empty home folder: 9 of
9 parts passed in 921 s.

Not done: the kit's density rules (the block has no fill).
