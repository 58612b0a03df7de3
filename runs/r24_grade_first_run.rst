r24: the 128 MHz grade's first run
==================================

Run r24 of 25 December 2026 built the grade's two levels, ``rdc_channel_fast``
and ``rdc_top_fast``, with release 1.3's flow settings and sclk at 7.8125 ns
(commits 02e6e8f to 1023084; the settings did not change in between). It is
the baseline of the grade's closure. Both levels went on to the route and to
sign-off with the same settings, since no class of path failed after the
tree stage.

The partition
-------------

Synthesis at the grade's period gave 16,383 cells (2,877 registers) and
275,259 um2, against release 1.3's 16,300 cells and 274,763 um2 at 8.68 ns.
The starting utilization at the kept outline is 0.581 (317,105 of 545,953
um2). At placement the worst path missed by 0.016 ns (TNS -0.030 ns), in the
canceller. The worst setup path into each unit (``make unit-paths-LEVEL``;
placement estimate, ideal clocks, func, slow corner; logic levels without the
buffers, which are counted apart):

.. code-block:: text

   unit            slack  logic buffers  startpoint -> endpoint
   viterbi_acs     0.420     19      14  u_viterbi.metric[1][0] -> u_viterbi.metric[3][2]
   prelim_acs      0.662     19       6  u_prelim.metric[4][1] -> u_prelim.metric[0][2]
   canceller      -0.016     29      10  u_canceller.align_delay[18][0] -> u_canceller.sum_correction[9]
   gain_loop       0.593     28       3  u_timing.slice_level[2] -> u_gain.acc[8]
   timing_loop     0.727     24       6  u_equalizer.out_sample[2] -> u_timing.proportional_step[4]
   interpolator    0.585     27       4  u_timing.accumulator[15] -> u_interp.product2[14]
   equalizer       0.276     25       1  u_equalizer.history[10] -> u_equalizer.product[2][17]
   resets          0.708      0      15  sclk_rst_n -> u_viterbi.survivor[2][24] (recovery)
   inputs          1.598      0       1  nbr_s_in_dec -> nbr_s_dec
   outputs         1.120      0       1  nbr_n_out_delay[0] -> nbr_n_out_delay[0]

Release 1.3's partition at its placement, at 8.68 ns, had the Viterbi
detector's recursion at +1.030 ns, the preliminary detector's at +0.400 ns,
the canceller at +0.476 ns and the gain loop at +1.201 ns, with the same
logic levels within two.

.. image:: r24_rdc_channel_fast_placed_paths.png
   :width: 800

The picture shows the six worst paths on the placed partition: the canceller
(red, 39 cells over 259 by 257 um, 927 um from cell to cell), the Viterbi
detector's add-compare-select (yellow, 232 by 223 um, 941 um), the
preliminary detector's (green), the gain loop (blue), the equalizer
(magenta) and the timing loop (orange). The two detectors' and the
canceller's recursions are spread over most of the strip's height.

The tree stage's repair met the period (+0.504 ns at the slow corner, hold
+0.082 ns at the fast one), with 590 timing repair cells (5,137 um2) against
release 1.3's 306 (2,742 um2). The global route read +0.396 ns, the route
+0.638 ns on the flow's extraction, and the final layout +0.498 ns (setup)
and +0.076 ns (hold); the hold stage found every scene at 0.055 ns or more
and added nothing. At the end the worst paths by unit were the canceller at
+0.498 ns (47 cells, 14 of them buffers), the timing loop at +0.508 ns, the
equalizer at +0.562 ns, the gain loop at +0.705 ns and the detectors'
recursions at +0.876 ns (preliminary) and +1.085 ns (Viterbi). Sign-off read
+0.589 ns and +0.085 ns.

The top
-------

The top's placement is timed with ideal clocks, before the trunk and the
budgets against the trees, so its figures there (-4.090 ns, TNS -211.5 ns,
the packers' overflow counters behind 39 of the global placement's buffers)
say little; release 1.3's top read -4.772 ns at the same stage. After the
trees the top read +1.177 ns (hold +0.080 ns), at the global route +0.579
ns, after the route and its ECO stage +0.757 ns, and at the end +0.753 ns
(hold +0.088 ns on the flow's extraction). The regional gates' enables kept
+4.723 ns after the trees and +4.393 ns at the end, against the plan's
budget of about 5.0 ns for the enable path. The worst paths at the end were
the sclk reset's recovery into the burst controller (+0.753 ns), the
packers (+1.656 ns), the head switch input (+1.116 ns) and the ring node
(+2.418 ns).

What was and was not changed
----------------------------

The plan's levers were synthesis at the grade's period, placement that keeps
each recursion together where the picture shows it spread, sizing, and the
trunk's enable paths. Synthesis already ran at the grade's period in this
run, since the grade's constraints set it. The repair of the tree stage sized
the canceller's and the loops' paths to the period, and no path class failed
from the tree stage on, so no placement constraint, sizing setting or trunk
change was added, and no path went to the three-attempts rule. The spread
recursions stay a lever should a later change of the grade need margin.

Not run here: the release run's checks on a clean checkout (run r25).
