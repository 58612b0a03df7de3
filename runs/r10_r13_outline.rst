r10 to r13: both levels at the starting utilization
===================================================

The outline of r09 was sized with allowances for growth (1.15 in the partition, 1.45 at the top), so the partition started at about 50% and the top at 27.6% of its free core. From commit 616c4f2 the floorplan takes the synthesized cells with their scan flip-flops at 58% and 52% and nothing more, and the floorplan check holds the start within 2 points. The derivation is in the specification's Outline section.

r10: the partition at 58%
-------------------------

The partition shrank from 1,963.68 to 1,708.8 um. Metal3 is its only free horizontal signal layer, so the outline was judged at global route first: one gcell edge exceeded its adjusted capacity by one track, with free tracks beside it, and the congestion map showed no hot spot. Detailed routing ended with no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (50% start)
     - r10 (58% start)
   * - die (um)
     - 1,963.68 x 330
     - 1,708.8 x 330
   * - start
     - 50.4%
     - 57.99%
   * - routed cells (um2), of the core
     - 340,523, 54.2%
     - 347,536, 63.7%
   * - setup, hold (flow, extracted)
     - +1.130, +0.088
     - +1.083, +0.087

r11: the top at 52%, global route overflowed
--------------------------------------------

The first top at the new outline (die 2,967.36 by 1,474.2 um, channels 119.6 um) placed and built its trees, then failed global route:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Horizontal congestion   capacity:36 usage:56 congestion:20
       bbox = (1699.2000, 1461.6000) - (1706.4000, 1474.2000)

Of the 3,581 congested gcell edges, 3,180 lay over the partition stack (in the 30 um channels between partitions and the strips above and below them) and 371 in the strip between the stack and the first SRAM column. Only 30 were in the logic channels. The rows there counted as free core, and the timing-driven placer had drawn 3,427 of the top's cells into them, among them 290 of the ring node's 562 registers and 201 of the burst controller's 300, so the buses to the logic channels crossed the 30 um gaps. At the tree stage the top had also grown by classes that had no cause in the design:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - um2
   * - tie cells (one for each tied SRAM pin)
     - 2,065
     - 14,987
   * - electrical repair
     - 1,466
     - 12,712
   * - timing repair
     - 2,059
     - 15,990
   * - hold cells (two thirds at SRAM write inputs)
     - 720
     - 10,001

r12: the top routed at 52%
--------------------------

The fixes, each at its cause:

* Tied SRAM inputs share a tie cell among eight neighbouring pins, kept from the repairs (2,065 tie cells became 272).
* A soft placement blockage covers the partition stack and the strip beside it, so the ring node and the burst controller stay in the logic channels. The regional gates, their enable registers and the trunk stand there as before.
* North and south margins of 10 um instead of 30 um. Their rows lay far from the logic channels, and the derivation now gives that area to the channels (147.2 um each). The die is 3,022.56 by 1,432.62 um.
* The ring pins stand above the first logic channel and the test pins and ``head_switch`` below it.
* The core grid left the middle channel between partitions without a VDD strap on TopMetal2 (PDN-0178), and the IR drop at placement was 4.47%. Each net without a strap in a channel now gets one there, which brought it to 1.11%.
* The SRAM inputs need 0.37 ns of hold at the fast corner. The write port's clock pin now moves up its branch to lead its leaf by about 0.3 ns (within 150 um of the new driver), and the SRAM's inputs at its write port need no delay cells from the trees. The read port's clock stays at its leaf, because an early read clock moved the misses to the registers that take the data.
* A second antenna round follows the repair at global route, and input ports keep their buffers at the pins (a reset port's wire of 270 um to a repair buffer broke the antenna ratio).

r13: tck balanced at the partitions' clock ports
------------------------------------------------

Flat timing of r12 missed hold in ``shift`` by 0.167 ns (slow) and 0.103 ns (fast) inside the partitions, on the same kind of path as r09:

.. code-block:: text

   FAIL: shift slow tck: hold slack -0.167 ns, worst
     u_channel_2/u_ring_node.copy_addr_held[6]$_DFFE_PP_/Q -> u_channel_2/u_ring_node.cfg_addr[6]$_DFFE_PP_/D

The top had balanced the regions' register means, but the partition's rclk tree ended 0.12 ns before its sclk tree, and the top's 5% derate on the two separate branches from the ``tck`` pin (about 3 ns each) adds up to 0.3 ns that the partition never saw. Three changes:

* The partition's trees end at the same mean latency (one pad at the rclk port), so a port balance at the top is a register balance inside.
* The partition's repairs give its 240 registers that capture across sclk and rclk 0.35 ns of hold in ``shift`` (the 0.05 ns uncertainty and the top's derate). This is a setting of the flow alone, so the sign-off constraints keep their single ``tck``.
* ``tck`` reaches the dclk and rclk muxes by repeaters along the middle channel. Through the repairs' buffers it had reached the dclk mux through a 2.5 mm wire from one ``sg13g2_buf_2``, 0.95 ns in one stage at the fast corner, so the slow corner's balance left the dclk registers 1 ns late at the fast corner, and hold repair put chains of five delay cells on every sclk-to-dclk path in ``shift``.

.. code-block:: text

   mode   corner group           setup WNS   setup TNS   hold WNS    hold TNS
   shift  slow   tck                25.919       0.000      0.326       0.000
   shift  fast   tck                29.095       0.000      0.107       0.000
   func   fast   sclk                3.224       0.000      0.107       0.000

Growth of the top by class
--------------------------

From the start (202,950 um2) to the routed top, by ``scripts/growth_report.py`` on each stage's DEF (r13):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Trees
     - Routed
   * - synthesized with scan flip-flops
     - 8,750 / 199,495
     - 8,641 / 196,621
     - 8,641 / 196,614
   * - tie cells
     - 272 / 1,974
     - 272 / 1,974
     - 272 / 1,974
   * - port buffers
     - 149 / 2,163
     - 148 / 1,687
     - 148 / 1,827
   * - electrical repair (long wires, slew, load)
     - 2,450 / 22,653
     - 701 / 6,231
     - 833 / 7,706
   * - timing repair
     - 5,882 / 70,792
     - 2,996 / 25,492
     - 2,996 / 25,500
   * - trunk and test clock repeaters
     - 0 / 0
     - 69 / 1,903
     - 69 / 1,903
   * - clock trees
     - 0 / 0
     - 529 / 7,428
     - 529 / 7,428
   * - hold cells
     - 0 / 0
     - 435 / 6,156
     - 1,521 / 17,489
   * - antenna cells
     - 0 / 0
     - 0 / 0
     - 352 / 1,916
   * - total, of the free core
     - 297,077, 76.0%
     - 247,493, 63.3%
     - 262,357, 67.1%

Entries are cells / um2. The top grew by 29% from its start, against 54% in r05 to r08. The repairs at placement are large, but the tree stage takes most of them out again. Of what stays, timing repair is the largest class, its buffers on the long paths between the channels and the partitions' east edges. The hold cells added after the trees sit mostly on paths between the domains in ``shift`` and at the SRAMs' write inputs, where the route's wires and the fast corner leave small misses that the ECO stage repairs to 0.1 ns. Neither class was cut further in these runs.

Not run: the density rules and the stricter antenna deck.
