r28: release 1.6 development, the three fixes and the first layouts
====================================================================

Run r28 of 26 December 2026 developed release 1.6 in a working checkout,
with the build folder kept between steps. It showed each of the three faults
with a test that fails on release 1.5's RTL and passes on the fixed RTL,
built all five levels from the fixed sources, and found and mended four
faults of the flow that the new layouts exposed. The release run r29 built
the final commit from a clean clone (``runs/r29_release_1_6.rst``).

The faults, before and after
----------------------------

The bench runs below are the simulator on the top's testbench with the
tests of ``fix/``, on two copies of the sources: release 1.5's RTL (the
locked RTL with ``eco/`` and ``fast/``, the derivative's with ``1k/`` as
well) and the fixed RTL (``build/src``, ``build/1k/src``). Each run is the
chained run of the bench (``+test=reset_sclk +seed=7
+then=reset_sclk_config``, ``+test=phase +seed=12
+then=crosstalk_phase``).

.. code-block:: text

   release 1.5, rdc_top: reset_sclk then reset_sclk_config
   BENCH FAIL reset_sclk_config: head 0: the window of sclk reset 1 opened before channel 0 had its configuration back, and its segment of 320 decisions carries 28 wrong decisions in 288
   ... six such lines, heads 0 and 1 after each of three resets, 21 to 33 wrong decisions in 288

   fixed, rdc_top: reset_sclk then reset_sclk_config
   sclk reset 1: configuration of channels back 865 870 874 833 cycles after the release, window from 254
   BENCH PASS

   release 1.5, rdc_top: phase then crosstalk_phase
   head 1 canceller taps n/s after 6 windows: -2 0 0 0 -7 55 -1 2 / 0 0 0 0 0 0 0 0
   head 0 k read 980 times: k 1 in 552, k 2 in 428, 501 changes
   BENCH FAIL crosstalk_phase: head 1: 2930 wrong decisions in 95648 after learning, with head 0's k changing 501 times in 980 reads

   fixed, rdc_top: phase then crosstalk_phase
   head 1 canceller taps n/s after 6 windows: 1 1 0 -1 48 0 0 1 / 0 0 0 0 0 0 0 0
   compared windows: head 0 0 wrong in 95648, head 1 0 wrong in 95648
   BENCH PASS

The derivative's copies give the same lines: release 1.5's ``rdc_top_1k``
fails both tests with the same counts, and the fixed one passes both. The
grade's bench at 7.8125 ns passes both on the fixed RTL.

The third fault cannot show in a simulation. The reset-domain crossing check
(``scripts/reset_crossing.tcl``) on release 1.3.1's synthesized top (commit
4741cfa, ``build/rdc_top_metal/synth.v``) with its partition's netlist:

.. code-block:: text

   13855 registers, 11758 cleared or set by a reset, 2089 without
   FAIL: reset crossing: u_ring_node.copy_index[0]$_DFFE_PP0P_ (clock rclk, reset rclk_rst_n via u_rclk_rst_sync.stage2$_DFF_PN0_) reaches 136 register(s) on sclk, e.g. u_ring_node.head_enable[0]$_DFFE_PP0P_
   ... 20 such lines: copy_index[3:0] and copy_data[15:0]
   exit 1

On the fixed RTL it lists nothing at the partition (2,594 registers with a
reset) or at the top, and exits 0.

Sign-off's mutants of the first bench with the tests found one gap: mutant
91 of the top, head 2's ``pending_seen`` taking the inverted flag, survived,
because with the reset 240 cycles ahead of its edge the top's own copies of
heads 2 and 3 came back after that edge and only heads 0 and 1 opened a
window in the wait. The test's third reset now comes 520 cycles ahead of
its edge. On that mutant, made by hand in a copy of the sources, the bench
fails (``head 2: the window of sclk reset 3 opened before channel 2 had its
configuration back``); release 1.5's RTL fails for heads 0 and 1 after each
reset and for head 2 after the third; the fixed RTL passes.

The model
---------

The reference model takes the new alignment rule, its harness drives 7-bit
neighbour phases, and the comparison now checks the port's phase in every
cycle. On the fixed partition 8 of 8 cases passed, and on release 1.5's
partition none did (the neighbour ports differ from the first valid
decision, cycle 58). The case ``phase_offsets`` was added because the old
cases were weak for the rule: of eight faults put into a copy of the
model's rule (halves rounded down, truncation, k alone, the own phase a
cycle early or late, delta not registered, a limit of 2, the neighbour's
phase a cycle late), the old cases caught one and the new case all eight.
With it, 9 of 9 cases pass on the fixed partition.

Layouts
-------

The partition, derived again from the fixed RTL, came out 6.24 um narrower
(1,702.56 um), which would have moved the tops' floorplans; it keeps
release 1.3's 1,708.8 um, where its cells plan to 0.578. Its 2,845
registers were 32 fewer than release 1.3's 2,877 (2,843 with the later
3-bit offset).

.. list-table::
   :header-rows: 1

   * - Level (flow's extraction, slow corner)
     - Setup, first layout
     - Hold, fast
   * - ``rdc_channel``
     - +0.620 ns
     - +0.055 ns
   * - ``rdc_top``
     - +1.527 ns
     - +0.081 ns
   * - ``rdc_channel_fast``
     - +0.591 ns
     - +0.090 ns
   * - ``rdc_top_fast``
     - +0.517 ns
     - +0.089 ns
   * - ``rdc_top_1k``
     - +1.331 ns
     - +0.090 ns

Sign-off of the first ``rdc_channel`` and ``rdc_top`` passed every check
but the record (the layouts are new) and, at the top, the levels check,
which read the partition's failed record: power 20.21 mW a partition and
94.18 mW at the top, hold +0.063 and +0.080 ns.

The project's checks on the first layouts found four faults of the flow,
each mended in the commit that names it:

* The trunk report of ``rdc_top`` failed: sclk skew 0.488 ns nominal and
  0.722 ns derated. ``u_channel_1``'s region stayed 0.27 ns early, because
  its pads were placed at the partition's centre, half way between the
  channels, and the nearest free row lay in the channel away from its gate:
  every pad tried gave 5.8 to 7.1 ns against a target of 2.789 ns. Pads
  now start at the load's pin.
* With the regions balanced, the skew was 0.552 ns nominal and 0.697 ns
  derated: the repairs' cell moves had carried u_burst's pending
  synchronizer stages up to 285 um from their leaf, an inverter of size 1,
  0.28 ns after the other ungated leaves. A leaf that stands far from a
  synchronizer's stage after the repair now takes the strong driver. Two
  other ways were tried and dropped: holding the stages FIRM left nets over
  the fan-out limit in the later repairs (``rdc_top_1k`` at the tree stage,
  ``rdc_top_fast`` at the route), and a repair of limits behind the tree
  stage's timing repair overflowed global routing in ``rdc_top``'s upper
  channel (319 nets across 216 tracks).
* Then 0.412 ns nominal and 0.642 ns derated: the SRAM write clocks' lead
  of 0.2 ns with the regions' means 0.13 ns apart. The lead is now 0.1 ns,
  and the three tops read 0.251/0.490, 0.247/0.505 and 0.173/0.395 ns
  (nominal/derated, flow's extraction).
* Global routing of ``rdc_top_fast`` left one antenna (``ring_in_addr[0]``,
  Metal3 ratio 263 against 200) after the incremental route that follows
  the repair, and its antenna cells beside the partitions' inputs put nine
  pins on a scan-enable net. The repair now repeats while a violation is
  left, and a buffer takes the partitions' pins of such a net.

The first release run (r29's first pass, commit ccb858b) found two more,
mended before the pass that r29 records:

* ``rdc_top_fast`` failed its tree stage (setup -0.716 ns): four pads of
  ``u_channel_2`` at the middle channel's two free rows by the gates were
  pushed 355 um into the next channel. Pads for a partition's pin now start
  30 um east of it.
* That build's ``rdc_channel_fast`` differed from the development build's:
  the partition's tree stage sources ``flow/trunk_lib.tcl`` without naming
  it in its stamp, so the development build had kept a tree from before the
  pads moved to the pin. The stage now depends on the file.

CI on that commit found the equivalence of the placed partition without a
proof (exit 2): the canceller's 4-bit offset register let the reference
read up to index 22 of the 14 history entries. The offset is 3 bits and
each side's entries gain a zero at index 14; the proof then passes and the
model comparison is unchanged. The ``read_hold`` hosts case behind
``crosstalk`` now expects the host test's own failure on the new golden
files.

Not run here: ``--release``, the hand-off and the stricter antenna deck.
