r16: release 1.1, the read port as a functional ECO
===================================================

r16 took a fresh clone of commit 744d3a3 beside the locked specification, with an empty build folder. ``make -j3 signoff`` synthesized, placed and routed both levels of release 1.0, built the ECO on the released top's route, ran the sign-off command whole on the partition, on release 1.0's top and on the ECO configuration, and then the project's own checks on both tops, in 47 minutes. ``make handoff`` then wrote the hand-off from the ECO layout in 11 minutes (37 files, the top's Liberty views of ``shift`` among them, with 334 arcs of ``tck`` in the slow one), and ``signoff run ... --release`` ran on ``rdc_channel`` and on ``rdc_top_eco``, each with its own output folder.

.. code-block:: text

   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rdc_top_eco: 32 passed; not applicable: rebuilt, faults
   handoff: 37 files written, and every report passes
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS rdc_top_eco: 32 passed; not applicable: rebuilt, faults   (--release)

The lock check passed at every level (the locked RTL, testbench and limits are unchanged), and the record check found every figure within its tolerance of ``runs/signoff.csv``. Release 1.0's top was rebuilt by the released scripts and gave its r14 figures again (setup +1.549 ns, hold +0.106 ns, trunk and idle power as in r15).

The patch
---------

The patched synthesis has 9,898 cells and 2,336 registers (release 1.0: 9,397 and 2,204). ``scripts/eco_cones.py`` found 175 new registers (the four buffer words, the pointers and the count), 43 removed (the skid word and its valid bit) and 129 pins of kept registers with a new cone. It kept 1,450 pins whose cones synthesis had built anew with the same function, and it copies 1,078 cells. A first version compared by cone structure and even random patterns alone and missed two rare differences (``u_read_port.active``, whose cone changes only when the in-flight count is 3 or 4 at the last issue, and ``u_packer_1.word_count[7]``). The sign-off equivalence check failed on both, and patterns biased towards 0 and 1 (probabilities from 1/64 to 63/64) now find them.

The frozen check, against ``build/rdc_top/5_2_route.def``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 547 changes
         note: clock_tree: frozen.except allows 240 changes
   cells_added=1239 cells_removed=547 cells_resized=0 cells_moved=0 nets_rerouted=2617

The patch step's own report lists 533 removed cells; the check counts 547 removals, and every one of them matches a name on that list.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r14, r16)
     - Release 1.1 (r16)
   * - read rate, ``FIGURE read_words_per_cycle``
     - 0.5997 (same bench, released read port)
     - 0.9966
   * - top setup, hold (sign-off, worst scene)
     - +1.549 ns, +0.106 ns
     - +0.816 ns, +0.106 ns
   * - flat timing, worst setup and hold
     - met, hold +0.107 ns
     - met, setup +0.877 ns (dclk), hold +0.107 ns
   * - dclk skew
     - 0.049 ns
     - 0.176 ns
   * - sclk insertion, skew
     - 2.745 ns, 0.262 ns
     - 2.746 ns, 0.247 ns
   * - top cell area
     - 262,353 um2 (67.1%)
     - 276,342 um2 (70.7%)
   * - static IR drop
     - 0.089%
     - 0.091%
   * - idle power
     - 11.0%
     - 11.8% (12.13 mW against 103.00 mW)
   * - chain 9
     - 634 registers
     - 766 registers
   * - mutants
     - 27 of 30, control 20 of 20
     - 27 of 30, control 20 of 20

The worst setup path of the ECO runs from ``rd_ready`` through the new multiplexers to ``out_word``. Before the repair stage brought setup to a margin of 1 ns where new cells allow it, the path read +0.567 ns at sign-off: a new ``nand4`` drove the port register over a long wire, because the new cells spread along the east logic channel where the released layout had room. Electrical limits on the scan enable's taps failed at sign-off on the first layout (18 pins over the slew limit), because both modes hold ``scan_en`` constant and the flow saw no slew. The repairs now run with its case analysis let go.

Not run or open: the stricter antenna deck was not run on release 1.1's GDS, the kit's density rules were not run, and the release runs skipped the kit's extra DRC rules above 10,000 cells, as in r15.

r17: the queued-segment case made to queue
------------------------------------------

A review of the testbench patch after r16 found that the queued-segment case of the bursts run never had two segments of head 0 queued: with up to five words in flight, each short segment was issued whole while ``rd_ready`` was low, before the next one closed. A read port that picks the finishing buffer when both of a head's buffers are ready passed all twelve runs. The case now puts a 6-word segment of head 1 ahead of each pair, which keeps every place in flight taken, so both of head 0's segments are taken before either is issued, and that mutant fails the bursts run. The gap case now counts the stalls of 5 cycles or more that end in two transfers in a row (52, at least 20 required), and the rate case counts from the first edge with ``rd_ready`` at 1 to the last transfer (4,096 words in 4,110 cycles).

r17 ran the ECO configuration whole on the same layout with the new bench (commit 3a2d8ec), which changes neither synthesis nor layout:

.. code-block:: text

   SIGNOFF PASS rdc_top_eco: 32 passed; not applicable: rebuilt, faults
   bench_read_words_per_cycle=0.9966 rtl_simulation_s=13.448 mutants 27 of 30 (the same three survivors), record 19 of 19

The release runs of r16 (``make handoff`` and ``--release``) were not repeated with the new bench.
