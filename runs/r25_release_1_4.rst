r25: release 1.4, the 128 MHz grade
====================================

Run r25 of 25 December 2026 built commit d7ff01c from a clean clone with an
empty build folder and an empty home folder: ``make signoff
SIGNOFF_RECORD=--record`` (6,382 s), then ``make test-layout-checks-bad``,
``make handoff`` and ``signoff run ... --release`` on all five
configurations, and the ``read_hold`` hosts of both configurations that run
the test. The commits after d7ff01c change no layout, setting or check
(the grade's floorplan case moved from ``tests/cases/floorplan_fast_bad`` to ``tests/cases/footprint_fast_bad`` after the run, out of the floorplan check's own set, with its files unchanged).

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record
   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rdc_top_metal: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rdc_channel_fast: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top_fast: 31 passed; not applicable: rebuilt, faults, record
   digests: PASS (0 differ or missing)

   signoff run ... --release
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rdc_top_metal: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rdc_channel_fast: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top_fast: 32 passed; not applicable: rebuilt, faults

The record check was left to ``--record``, which wrote the grade's rows into
``runs/signoff.csv`` and wrote release 1.3's and 1.3.1's rows unchanged. The
digest check found release 1.3's two final DEFs and release 1.3.1's equal to
run r23's, after the grade's changes to the shared constraints, the
floorplan stage, the sign-off settings and the make rules. Goals met:
``rdc_top_fast`` power 105.48 mW (at most 107.1), read rate 0.9966 (at least
0.99), hold +0.083 ns (at least 0.05); ``rdc_channel_fast`` hold +0.085 ns.

From the baseline to the final
------------------------------

The baseline is run r24's placement at release 1.3's settings
(``runs/r24_grade_first_run.rst``). The closure changed no setting, so r25's
stages are those of the same flow; release 1.3's column is r25's rebuild of
it, equal to r22.

.. code-block:: text

   rdc_channel_fast          placed (baseline)   tree      global route   final (flow)   sign-off   release 1.3 sign-off
   setup WNS (ns)            -0.016              +0.504    +0.396         +0.498         +0.589     +0.811
   setup TNS (ns)            -0.030              0         0              0              0          0
   hold WNS (ns)             -                   +0.082    +0.081         +0.076         +0.085     +0.095
   cell area (um2)           347,946             364,333   365,796        365,796        365,796    366,413
   utilization               63.7%               66.7%     67.0%          67.0%                     67.1%

   rdc_top_fast              placed (baseline)   tree      global route   final (flow)   sign-off   release 1.3 sign-off
   setup WNS (ns)            -4.090 (ideal)      +1.177    +0.579         +0.753         +0.865     +1.484
   setup TNS (ns)            -211.5 (ideal)      0         0              0              0          0
   hold WNS (ns)             -                   +0.080    +0.081         +0.088         +0.083     +0.080
   cell area (um2)           307,403             267,187   272,606        278,989        278,989    274,600
   utilization               78.6%               68.4%     69.7%          71.4%                     70.3%

The top's placement is timed with ideal clocks and holds the global
placement's repair buffers, which the tree stage replaces; release 1.3's top
read -4.772 ns there. Cells by class of the routed levels, against release
1.3 (``scripts/growth_report.py``):

.. code-block:: text

   class                  partition 1.3     partition 1.4     top 1.3           top 1.4
   synthesized            15664 / 311591    15659 / 311215     8314 / 201569     8320 / 201963
   scan (hop buffers)         - / -             - / -             2 / 15            2 / 15
   tie cells                  2 / 15            3 / 22          313 / 2272        313 / 2272
   spares                  1080 / 16221      1080 / 16221      1010 / 13691      1010 / 13691
   port buffers              96 / 1116         96 / 1221        156 / 2050        152 / 2188
   electrical repair       2278 / 16145      2040 / 14747      2832 / 24770      3091 / 26904
   timing repair            306 / 2742        590 / 5137        660 / 4656        712 / 5115
   trunk and test clock       - / -             - / -            64 / 1785         68 / 1880
   clock trees              498 / 8740        636 / 8898        592 / 9393        507 / 10427
   hold cells               713 / 9845        542 / 8335       1292 / 12755      1264 / 12510
   antenna cells              - / -             - / -           302 / 1644        372 / 2025
   total                  20637 / 366413    20646 / 365796    15537 / 274600    15811 / 278989

Worst paths at the end
----------------------

Worst setup path into each unit on the final layouts (``make unit-paths-LEVEL
UNIT_STAGE=6_final``; the flow's slow extraction, func):

.. code-block:: text

   rdc_channel_fast   slack  logic buffers  startpoint -> endpoint
   canceller          0.498     33      14  nbr_s_valid -> u_canceller.sum_correction[9]
   timing_loop        0.508     29      11  u_timing.integral[0] -> u_timing.accumulator[3]
   equalizer          0.562     22       9  u_equalizer.history[3] -> u_equalizer.product[1][16]
   gain_loop          0.705     28       8  u_timing.slice_level[2] -> u_gain.acc[8]
   interpolator       0.792     28       9  u_timing.accumulator[14] -> u_interp.product2[13]
   prelim_acs         0.876     20      13  u_prelim.metric[7][0] -> u_prelim.metric[6][0]
   viterbi_acs        1.085     18      13  u_viterbi.metric[4][1] -> u_viterbi.metric[1][7]
   resets             0.538      0      17  sclk_rst_n -> u_prelim.metric[3][6] (recovery)

   rdc_top_fast       slack  logic buffers  startpoint -> endpoint
   resets             0.753      2      45  u_sclk_rst_sync.stage2 -> u_burst.g_head[3].drain_count[0] (recovery)
   burst, inputs      1.116      0       3  head_switch -> u_burst.switch_now
   packers            1.656     12      24  u_segment_1_0.full -> u_packer_1.word[1]
   read_port          2.185      6       8  rd_ready -> u_read_port.out_word[28]
   ring_node          2.418      3      28  u_ring_node.snapshot_ack -> u_ring_node.held_drum[0]
   gate_enables       4.393      1      14  u_burst.enable_partition[0] -> u_sclk_gate_0.u_cell/GATE

The head switch keeps 2.98 ns inside the block after its 4.6 ns budget and
uses 1.86 ns of it. The regional gates' enables keep 4.39 ns of slack.

Power
-----

Sign-off's power on the workload at the typical corner, each level's own
figure (the configurations set no ``[power]`` corner, and each report.json's
``power`` item reads "corner typ_1p20V_25C"; an earlier text of this record
called it the slow corner's), against release 1.3.1's (r23) scaled by 128 / 115.2:

.. code-block:: text

   level                          release 1.3.1   scaled to 128 MHz   release 1.4   difference
   rdc_channel (one copy)         20.355 mW       22.617 mW           22.572 mW     -0.045 mW (-0.2%)
   rdc_top less four partitions   13.234 mW       14.705 mW           15.198 mW     +0.493 mW (+3.4%)
   rdc_top with the partitions    94.655 mW       105.172 mW          105.484 mW    +0.312 mW (+0.3%)

The closure's sizing added 2,395 um2 of timing repair in the partition, and
its electrical repair and hold cells took 2,908 um2 less, so the partition's
power per sample fell slightly. The top's own power rose by 0.49 mW: its
electrical repair (+2,134 um2), clock trees (+1,034 um2, 85 cells fewer and
larger), timing repair (+459 um2) and the read hold's synthesized logic
against release 1.3.1's spare cells. The grade's goal of 107.1 mW leaves
1.62 mW. Idle power at 128 MHz, on the typical corner's standard cells
(``scripts/idle_power``, at the bench's +period_ns of 7.8125 ns): 10.595 mW
against 112.776 mW, 9.4% (limit 15%); release 1.3.1: 9.976 against 100.809
mW, 9.9%.

The project's checks
--------------------

On the grade's layouts, in ``make signoff``:

.. code-block:: text

   trunk report      sclk insertion 2.797 ns (limit 4.6), skew 0.232 ns (0.464 ns derated; limit 0.6),
                     dclk skew 0.281 ns over 776 sinks (limit 0.5)
   idle power        idle 10.595 mW, full load 112.776 mW, ratio 9.4% (limit 15%)
   flat timing       met in func, shift and capture at both corners; worst setup +0.498 ns (sclk, slow),
                     worst hold +0.088 ns (sclk and tck, fast)
   scan shift        all eleven chains at their stitched lengths (2,342 and 535 a partition; 1,239, 768, 332)
   four-state reset  clean at both levels
   floorplan check   PASS at both levels; die, 101 and 172 signal pins, 12 macros and 12 keep-outs equal to
                     release 1.3's final DEFs; starting utilization 0.581 (partition), 0.537 (top)
   spare report      PASS at both levels (farthest row point 97.7 um from a group at each)
   scan-enable       worst hold in capture +0.153 ns (partition), +0.198 ns (top), fast corner

``make test-layout-checks-bad`` failed every case as it should, release
1.3.1's and the grade's, 21 in all: with release 1.3.1's layouts the mask report, trunk report,
scan shift, four-state reset, idle power, flat timing (slow path and hold
margin), scan-enable slack, hold pairs, spare report and digest cases, and
with the grade's the trunk report, scan shift, four-state reset, idle power,
flat timing (both), scan-enable slack, hold pairs, floorplan (footprint) and
abstract footprint cases. The spare report's case is its own DEF and
runs once. ``make handoff`` wrote release 1.3.1's 50 files into
``build/handoff/`` and the grade's 50 into ``build/handoff_fast/``,
every report passing, the grade's abstracts equal to release 1.3.1's in
class, size and every pin. ``read_hold`` behind every other test of the bench
(``make read-hold-hosts-rdc_top_fast`` and ``-rdc_top_metal``): 12 of 12 hosts
pass on the grade (resume 79.3 ns after the clear behind each), 9 of 12 on
release 1.3.1's bench, which fails behind ``crosstalk`` (122 decision errors
in 292), ``ring`` (125) and ``phase`` (87), as ``runs/read_hold_hosts.rst``
records.

The stricter antenna deck (``signoff help closing``) on the grade's merged
top GDS found no marker (470 s, on the same GDS as r25's, byte for byte, built in
r24's build folder).

Pictures
--------

.. image:: r25_rdc_top_fast.png
   :width: 800

.. image:: r25_rdc_channel_fast.png
   :width: 800

Not run
-------

The kit's density rules, as before (the block has no fill). The grade's
flat timing and idle power read the flow's extraction, as release 1.3.1's
do; sign-off times each level on its own extraction.
