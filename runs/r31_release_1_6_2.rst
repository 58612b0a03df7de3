r31: release 1.6.2, the partition's tree aimed at the slew limit
================================================================

Release 1.6 had measured ``rdc_top`` at 95.975 mW on the workload against
its goal of 95.33 mW, and the goal had then been raised to 96.42 mW. The
goal is 95.33 mW again (commit f525af7). Run r31 of 26 and 27 December 2026
found the cause in the partition's clock tree, mended the tree stage in a
development build, and built release 1.6.2 from a clean clone of commit
aeb43f7 with an empty build folder.

Development
-----------

Of release 1.6's 95.98 mW, the four partitions drew 4 x 20.52 mW and the
SRAMs 0.08 mW. In each partition, by sign-off's table of instances, the
flip-flops drew 12.13 mW and the 619 cells of the clock tree 3.90 mW;
sign-off's clock power figure was 4.09 mW.
The tree's leaves aimed at the slew that the tree builder takes from the
libraries, 84 ps at the slow corner: of the 391 leaves (the tree's cells
that drive flip-flop clock pins), 299 were buf_4 or inv_4, 60 buf_8 or
inv_8. With the new aim 314 of the 439 leaves are buf_2 or inv_2, and 103
of size 4.

Each trial ran the partition's tree stage (``flow/cts.tcl``, with the tree
settings below) on release 1.6.1's
``3_4_scan_order.odb``, then read the stage's DEF in OpenROAD at the
typical corner with placement parasitics and the activity of release
1.6.1's sign-off workload run, and summed the instances' power. The trial
scripts stood outside the repository and are not kept; the figures were
copied from their output. The first row repeats release 1.6.1's stage byte
for byte.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Tree cells
     - Largest slew at a register, slow
     - Setup after the stage's repair
     - Tree power
     - Partition power
   * - release 1.6.1's: leaves aimed at the libraries' pace, sink limit 0.15 ns
     - 619
     - 87 ps
     - +0.534 ns
     - 4.246 mW
     - 21.193 mW
   * - the same, buffers alone (no inverters)
     - 454
     - 85 ps
     - +0.522 ns
     - 3.978 mW
     - 20.942 mW
   * - leaves aimed at 0.12 ns
     - 671
     - 120 ps
     - +0.941 ns
     - 3.711 mW
     - 20.687 mW
   * - leaves aimed at 0.12 ns, buffers alone
     - 536
     - 123 ps
     - +0.409 ns
     - 3.677 mW
     - 20.590 mW
   * - leaves aimed at 0.14 ns, sink limit 0.175 ns
     - 577
     - 140 ps
     - +0.396 ns
     - 3.366 mW
     - 20.224 mW
   * - leaves aimed at 0.14 ns, sink limit 0.175 ns, buffers alone
     - 449
     - 143 ps
     - +0.512 ns
     - 3.320 mW
     - 20.189 mW

The cell count follows the inverters, and the power the leaves' slew aim.
The flow holds the tree to a sink slew of 0.15 ns at the slow corner, which
keeps a margin under sign-off's 150 ps at typical, and the tree builder aims
at most at 4/5 of that limit: 0.12 ns. That aim was kept
(``cfg(cts_max_slew)`` in ``flow/rdc_channel.tcl``, commit aeb43f7). An aim
of 0.14 ns needs the limit raised to 0.175 ns and was not taken; a tree of
buffers alone gave no more power and was not taken either. The
grade's partition unsets the aim and keeps its released layout.

The development build then routed the partition and both tops built around
it and ran the sign-off command on each: ``rdc_channel`` 20.01 mW, and
``rdc_top`` 93.53 mW with its goals passing, its ``record`` check failing
on the new figures and ``levels`` on the partition's report, whose own
record check had failed the same way.

Release run
-----------

The release run cloned commit aeb43f7 into a fresh folder with an empty
build folder, and ran:

.. code-block:: text

   make -j3 route-rdc_channel route-rdc_channel_fast route-rdc_top route-rdc_top_fast route-rdc_top_1k \
       fast-sources d1k-sources build/rdc_top_1k/released_interface.def
   signoff run signoff/LEVEL.toml --record --out build/signoff/LEVEL -j 6     (rdc_channel, rdc_top, rdc_top_1k)
   signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL -j 6    (rdc_channel_fast, rdc_top_fast)
   signoff run signoff/LEVEL.toml --release --out build/release/LEVEL -j 6    (rdc_channel, rdc_top, rdc_top_1k)
   make -k -j2 -o signoff-LEVEL ... signoff     (the project's checks, each sign-off run held back)
   make -k -o signoff-LEVEL ... test-layout-checks-bad
   make -k -o signoff-LEVEL ... handoff
   make -k read-hold-hosts-rdc_top read-hold-hosts-rdc_top_fast read-hold-hosts-rdc_top_1k

The layouts took 5.5 minutes. Their final DEFs have the SHA-256 that the
development build gave: ``rdc_channel`` 9cc78ca59ad6..., ``rdc_top``
e16540db89fe... and ``rdc_top_1k`` c93390705085... (new), and
``rdc_channel_fast`` 81b8159e5667... and ``rdc_top_fast`` 8a94230f7a58...
(r30's).

.. code-block:: text

   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record   (--record)
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record                       (--record)
   SIGNOFF PASS rdc_top_1k: 31 passed; not applicable: rebuilt, faults, record                            (--record)
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_channel_fast: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rdc_top_fast: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rdc_top_1k: 32 passed; not applicable: rebuilt, faults

Every verdict but the three marked ``--record`` is of ``--release``, with
the record check comparing each level with ``runs/signoff.csv``; the
project has no fault entries, so ``faults`` had nothing to judge. The
``--record`` runs wrote the new figures of ``rdc_channel``, ``rdc_top`` and
``rdc_top_1k`` into ``runs/signoff.csv`` (cell area, hold and setup slack,
power, wire length); the grade's rows stayed as r30 wrote them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rdc_channel`` (r30)
     - ``rdc_top`` (r30)
     - ``rdc_top_1k`` (r30)
   * - setup, slow corner
     - +0.977 ns (+0.649)
     - +1.924 ns (+2.016)
     - +1.301 ns (+1.315)
   * - hold, worst mode and corner (goal 0.05 ns)
     - +0.093 ns (+0.061)
     - +0.083 ns (+0.080)
     - +0.088 ns (+0.095)
   * - power on the workload, typical corner
     - 20.01 mW (20.52)
     - 93.53 mW (95.98; goal 95.33)
     - 92.23 mW (94.97; goal 96.8)
   * - partitions and SRAMs
     - 
     - 80.12 mW (82.15)
     - 80.13 mW (82.16)
   * - clock power
     - 3.58 mW (4.09)
     - 4.77 mW (5.23)
     - 3.90 mW
   * - clock-pin slew at typical (limit 150 ps)
     - 76.8 ps (55.5)
     - 82.8 ps
     - 52.2 ps
   * - cell area, routed
     - 362,512 um2 (364,032)
     - 280,038 um2 (279,287)
     - 264,100 um2 (269,271)
   * - wire length
     - 767,608 um (775,508)
     - 1,592,283 um (1,555,786)
     - 839,255 um (847,581)
   * - static IR drop
     - 0.019% (0.018%)
     - 0.078% (0.086%)
     - 0.061% (0.078%)
   * - mutants caught (all; control)
     - 27 of 30; 20 of 20
     - 27 of 30; 20 of 20
     - 26 of 30; 20 of 20

``rdc_top`` meets its goal of 95.33 mW by 1.80 mW. The partition's tree
gives 0.51 mW a partition, 2.02 mW over four, and the top's own cells draw
13.41 mW where they drew 13.83 mW; the top's clock power is 4.77 mW against
5.23 mW. The partition's sclk latency at sign-off is 0.907 ns against
0.988 ns, and the top's sclk insertion 2.794 ns against 2.916 ns; the top's
tree stage was not compared with r30's in detail. The survivors of the mutants are
r30's: 12, 30 and 31 at the partition, 11, 19 and 24 at the top, and 11,
19, 20 and 25 at the derivative.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``rdc_top`` (r30)
     - ``rdc_top_fast``
     - ``rdc_top_1k`` (r30)
   * - trunk, on sign-off's slow SPEF: sclk insertion; skew nominal (derated); dclk skew
     - 2.794 ns; 0.257 (0.430) ns; 0.291 ns (2.916; 0.240 (0.483); 0.270)
     - 3.076 ns; 0.268 (0.525) ns; 0.312 ns
     - 2.693 ns; 0.126 (0.354) ns; 0.198 ns (2.890; 0.175 (0.421); 0.221)
   * - idle power against full load
     - 10.0% (9.99 of 99.76 mW)
     - 10.1% (11.39 of 113.20 mW)
     - 9.4% (9.30 of 98.46 mW)
   * - flat timing, worst setup; worst hold
     - +0.911 ns; +0.082 ns (+0.522; +0.081)
     - +0.118 ns; +0.080 ns
     - +0.911 ns; +0.089 ns (+0.522; +0.091)
   * - scan shift, top chains 8, 9, 10
     - 1,247, 768, 332
     - 1,247, 768, 332
     - 1,251, 772, 332
   * - reset-domain crossings
     - none (11,610 registers with a reset)
     - none (11,610)
     - none (11,610)
   * - hold cells (project's count)
     - 1,264 (1,394)
     - 1,320
     - 1,191 (1,434)

The 115.2 MHz top's trunk report by region (slow corner, ns):

.. code-block:: text

   region            gate  sinks   first    mean    last  spread  derated
   u_channel_0      1.251   2308   2.654   2.683   2.736   0.083    0.161
   u_channel_1      1.288   2308   2.653   2.683   2.736   0.083    0.161
   u_channel_2      1.287   2308   2.640   2.670   2.723   0.083    0.161
   u_channel_3      1.235   2308   2.656   2.686   2.739   0.083    0.161
   write            1.292    712   2.672   2.699   2.794   0.122    0.216
   ungated              -    543   2.536   2.597   2.719   0.183    0.340
   sclk                 -  10487   2.536   2.669   2.794   0.257    0.430
   dclk                 -    776   1.324   1.413   1.615   0.291    0.401

The partitions: scan shift through chains of 2,308 and 535 registers at
both grades, the four-state reset clean, the floorplan checks with no
finding, the spare reports (farthest row point 97.7 um from a group) and the
scan-enable slack passing, reset-domain crossings none (2,592 registers
with a reset), 565 hold cells in ``rdc_channel`` (573 in r30) and 991 in
``rdc_channel_fast``.

Every check that reads a layout failed on its case: 11 with the 115.2 MHz
layouts, 10 with the grade's and 10 with the derivative's
(``make test-layout-checks-bad``).

Hand-off: ``build/handoff/`` 48 files, ``build/handoff_fast/`` 50 files and
``build/handoff_1k/`` 29 files, every report passing.

``read_hold`` behind each other test of the bench: 14 of 14 hosts at each
of the three tops, each resuming 79.3 ns after the clear.

CI (``make ci``) on a clean clone of f408e67 with an empty home folder
passed in 1,311 s, while the layouts were built again beside it.

Not run: the stricter antenna deck and the kit's density rules.

.. image:: r31_rdc_top.png
   :width: 600

``build/rdc_top/final.png`` of the release run.
