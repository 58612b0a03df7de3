Kinoite-RDC integration notes
=============================

``rdc_top`` is a hard block in IHP SG13G2. Four instances of the hardened channel partition ``rdc_channel`` (``u_channel_0`` to ``u_channel_3``, head order north to south) are stacked along its west edge. East of them stand the eight 512x32 two-port SRAMs in four columns, and most of the top's own logic stands in the two channels between the SRAM pin edges. Samples and the clocks ``sclk`` and ``tck`` enter on the west edge and the deformatter reads on the east edge. The register ring uses the north edge and the other test pins the south edge, both over the first logic channel. The ports and registers are given in *Kinoite-RDC interface*, and the behaviour in *Kinoite-RDC read channel specification*.

Figures that depend on the layout are kept in one table under `Layout figures`_, each with the run it comes from. Everything else here follows from the RTL, the constraints and the flow settings, and stays when the layout is rebuilt.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period
     - Setup uncertainty
     - Used in
   * - ``sclk``
     - west, middle
     - 8.68 ns
     - 0.261 ns
     - ``func``
   * - ``dclk``
     - east
     - 10.0 ns
     - 0.300 ns
     - ``func``
   * - ``rclk``
     - north
     - 40.0 ns
     - 1.200 ns
     - ``func``
   * - ``tck``
     - west, beside ``sclk``
     - 40.0 ns
     - 1.200 ns
     - ``shift``

The three functional clocks are asynchronous to each other and need no phase relation at the chip. Every crossing inside the block passes a two-stage synchronizer or is held stable under one. In ``func`` (``test_mode`` and ``scan_en`` at 0) each clock mux passes its functional clock and ``tck`` is unused. In ``shift`` (both at 1) ``tck`` drives every register through the three clock muxes, and ``sclk``, ``dclk`` and ``rclk`` are unused.

Hold uncertainty is 50 ps for every clock, and 5% derates apply early and late to cells and nets. Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners (1.32 V, -40 C). The kit gives the SRAM's fast view only at -55 C, which the fast corner uses. Every port is timed as driven by ``sg13g2_buf_4``, clocks included, and every output into 10 fF. Sign-off timing, and with it every insertion delay at the clock pins, assumes that driver.

Resets
------

Each reset is active low and may be asserted at any time without a clock. It is released through a two-stage synchronizer in its own domain, so the pins carry no input delay in ``func``. The constraints bound each reset pin to its synchronizer by one period of its own clock, with latency ignored, so that an assertion reaches both stages within a cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least assertion
     - Bound to the synchronizer
   * - ``sclk_rst_n``
     - 4 sclk cycles (34.72 ns)
     - 8.68 ns
   * - ``dclk_rst_n``
     - 4 dclk cycles (40.0 ns)
     - 10.0 ns
   * - ``rclk_rst_n``
     - 4 rclk cycles (160.0 ns)
     - 40.0 ns

The logic leaves reset on the second rising edge of its clock after the pin rises, and the first transfer taken is the one sampled on the third. ``rd_valid`` and ``ring_out_valid`` are 0 during their domain's reset. A reset of one domain alone is allowed at any time, and its effect is given in the specification's section "Resets of one domain". The partitions receive ``sclk_rst_n`` and ``rclk_rst_n`` from the top's synchronizers. In ``shift``, ``test_mode`` bypasses the synchronizers and the reset pins are timed on ``tck`` like the other held inputs.

Port budgets of the top
-----------------------

A budget counts from the mean clock arrival at the block's registers, not from the clock pin. An input must settle at its pin within its budget after the mean arrival. An output leaves the block no later than the period, less the setup uncertainty and its budget, after the mean arrival, so the chip's logic has the budget before the next edge. Every budget has a minimum of 0 ns. Inputs must therefore hold their value at the pin until the mean arrival, and outputs hold theirs until then. Referred to the clock pin, both bounds move later by the block's mean insertion delay at that corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock in ``func``
     - ``func`` budget
     - Left inside the block
     - ``shift`` budget (``tck``)
   * - samples
     - ``sample<h>_data``, ``sample<h>_valid``
     - ``sclk``
     - input 4.3 ns
     - 4.12 ns
     - input 8.0 ns
   * - head switch
     - ``head_switch``
     - ``sclk``
     - input 4.6 ns
     - 3.82 ns
     - input 8.0 ns
   * - read port
     - ``rd_ready``
     - ``dclk``
     - input 4.0 ns
     - 5.7 ns
     - input 8.0 ns
   * - read port
     - ``rd_valid``, ``rd_data``, ``rd_head``, ``rd_first``, ``rd_last``, ``rd_bits``
     - ``dclk``
     - output 4.5 ns
     - 5.2 ns
     - output 8.0 ns
   * - register ring
     - ``ring_in_*``
     - ``rclk``
     - input 16.0 ns
     - 22.8 ns
     - input 8.0 ns
   * - register ring
     - ``ring_out_*``
     - ``rclk``
     - output 16.0 ns
     - 22.8 ns
     - output 8.0 ns
   * - scan, sclk chains
     - ``scan_in`` and ``scan_out`` bits 0, 2, 4, 6, 8
     - ``sclk``
     - 1.736 ns each way
     - 6.68 ns
     - 8.0 ns each way
   * - scan, dclk chain
     - ``scan_in[9]``, ``scan_out[9]``
     - ``dclk``
     - 2.0 ns each way
     - 7.7 ns
     - 8.0 ns each way
   * - scan, rclk chains
     - ``scan_in`` and ``scan_out`` bits 1, 3, 5, 7, 10
     - ``rclk``
     - 8.0 ns each way
     - 30.8 ns
     - 8.0 ns each way
   * - scan enable
     - ``scan_en``
     - held at 0
     -
     -
     - input 8.0 ns
   * - test mode
     - ``test_mode``
     - held at 0
     -
     -
     - held at 1
   * - resets
     - ``sclk_rst_n``, ``dclk_rst_n``, ``rclk_rst_n``
     - asynchronous
     - bound above
     -
     - input 8.0 ns

"Left inside" is the period less the setup uncertainty and the budget. In ``shift`` every port has 20% of the ``tck`` period each way, and the tester holds the functional ports. In ``func`` a chain's links are paths of its own domain, so its scan ports carry 20% of that clock's period.

``head_switch`` is taken by a single register in the burst controller, not by a synchronizer, so the chip must deliver it synchronous to ``sclk``. The sample buses pass from the west pins to the partitions' input registers with no register in the top.

Pins
----

Shares are fractions of the edge, counted from its south end on the west edge. A group is kept together in its listed order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - west
     - ``sample0_data``, ``sample0_valid``
     - 0.76 to 0.97, beside ``u_channel_0``
   * - west
     - ``sample1_data``, ``sample1_valid``
     - 0.52 to 0.73, beside ``u_channel_1``
   * - west
     - ``sclk``, ``sclk_rst_n``
     - 0.492 to 0.508, the channel between ``u_channel_1`` and ``u_channel_2``
   * - west
     - ``tck``
     - 0.47 to 0.49, beside ``sclk``
   * - west
     - ``sample2_data``, ``sample2_valid``
     - 0.27 to 0.48, beside ``u_channel_2``
   * - west
     - ``sample3_data``, ``sample3_valid``
     - 0.03 to 0.24, beside ``u_channel_3``
   * - south
     - ``head_switch``, ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - below the first logic channel
   * - east
     - ``dclk``, ``dclk_rst_n``, ``rd_*``
     - anywhere on the edge
   * - north
     - ``ring_in_*``, ``rclk``, ``rclk_rst_n``, ``ring_out_*``, in that order
     - above the first logic channel

Pins on the west and east edges are on Metal3, and those on the north and south edges on Metal2. They keep at least 10 um from the corners. The exact places were chosen by the pin placer in release 1.0 and come with the abstract; from release 1.2 on, every signal pin keeps that place, shape and layer (``flow/rdc_top.pins.tcl``, generated from release 1.0's floorplan).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to it inside, so the array needs no supply of its own.

The top's grid is TopMetal1 and TopMetal2 straps, 2.2 um wide at a pitch of 50.4 um, and its TopMetal2 straps are the supply pins. TopMetal2 is the kit's top metal, so the chip's grid must meet the block on TopMetal2. Inside, each partition carries its own grid on Metal5 and TopMetal1 with TopMetal1 pins, which the top joins from TopMetal2. The SRAMs' Metal4 supply pins are reached by TopMetal1 straps at a 21 um pitch over each macro, with stacked vias through Metal5.

Static IR drop is budgeted at 1.5% in each partition and 1.5% in the top, so up to 3% of the supply may be lost between the block's TopMetal2 pins and its cells. The chip's own drop to those pins comes on top.

Halos and what the block leaves out
-----------------------------------

* The partitions have 10 um halos and the SRAMs 20 um halos, held by hard placement blockages, and the rows are cut around every macro.
* The partitions keep 30 um from the west edge and the SRAMs 30 um from the east edge. North and south the macros keep about 10 um from the die edge. The rows stop 4.8 um inside the west and east edges and 3.78 um inside the north and south edges.
* A soft placement blockage keeps the top's logic off the rows between and around the partitions, which carry the sclk trunk, the regional clock gates with their enable registers and repeaters.
* Signals route on Metal1 to Metal5 and the grid uses TopMetal1 and TopMetal2, so every layer is in use over the block. The flow sets no halo outside the die, which is left to the chip.
* The block's GDS contains the partitions' and the SRAMs' layouts.
* The rows are filled with filler cells alone. The kit's decap cells break rule M1.b, so the block has no decoupling cells.
* The block has no metal or active fill, which the chip adds. The kit's density rules were not run on the block, and neither was the stricter antenna deck.

Test
----

Every register is on one of eleven scan chains, and each chain stays within one functional clock domain. The stages of a synchronizer are stitched one after the other and never end a chain.

.. list-table::
   :header-rows: 1

   * - Scan ports
     - Chain
     - Domain
   * - ``scan_in[0]``, ``[2]``, ``[4]``, ``[6]``
     - chain 0 of ``u_channel_0`` to ``u_channel_3``
     - ``sclk``
   * - ``scan_in[1]``, ``[3]``, ``[5]``, ``[7]``
     - chain 1 of ``u_channel_0`` to ``u_channel_3``
     - ``rclk``
   * - ``scan_in[8]``
     - the top's own registers
     - ``sclk``
   * - ``scan_in[9]``
     - the top's own registers
     - ``dclk``
   * - ``scan_in[10]``
     - the top's own registers
     - ``rclk``

Each ``scan_out`` bit ends the chain of the same number. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``tck`` drives every register through one clock mux per clock. Every clock gate is held open by its test enable (``scan_en``), and the reset synchronizers are bypassed. In ``capture`` (from release 1.3) ``test_mode`` is 1 and ``tck`` drives every register as in ``shift``, and ``scan_en`` switches between shift and capture cycles with its 8 ns budget on ``tck``. ``test_mode`` is held static in every mode. The chain lengths known from the runs are under `Layout figures`_.

The SRAMs are on no chain, and their BIST ports are tied off inside the block. The arrays can therefore be tested only through the datapath.

Partition budgets
-----------------

The abstract of ``rdc_channel`` carries port budgets of its own, so that the partition closes alone before the top is built. They count from the mean clock arrival at the partition's registers. The trunk balances the regions' mean latencies to each other, so this reference and the top's agree to within tens of picoseconds (see `Layout figures`_).

With a period P and setup uncertainty U, an input budget B leaves P - U - B inside the partition, which is 8.419 - B ns at sclk and 38.8 - B ns at rclk. The top's path from its launch to the pin must fit in B. Where a wire joins two partition pins, the two budgets leave B_out + B_in - (P - U) for the wire if both partitions use their whole inside share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - ``func`` budget
     - Clock
     - Inside in ``func``
     - ``shift`` budget (``tck``)
   * - ``sample_data``, ``sample_valid``
     - in
     - 5.0 ns
     - ``sclk``
     - 3.42 ns
     - 8.0 ns
   * - ``on_tape``
     - in
     - 3.5 ns
     - ``sclk``
     - 4.92 ns
     - 8.0 ns
   * - ``sclk_rst_n``
     - in
     - 4.0 ns
     - ``sclk``
     - 4.42 ns
     - 8.0 ns
   * - ``nbr_n_in_*``, ``nbr_s_in_*``
     - in
     - 6.0 ns
     - ``sclk``
     - 2.42 ns
     - 8.0 ns
   * - ``nbr_n_out_*``, ``nbr_s_out_*``
     - out
     - 6.0 ns
     - ``sclk``
     - 2.42 ns
     - 8.0 ns
   * - ``dec_data``, ``dec_valid``
     - out
     - 4.0 ns
     - ``sclk``
     - 4.42 ns
     - 8.0 ns
   * - ``ring_in_*``
     - in
     - 20.0 ns
     - ``rclk``
     - 18.8 ns
     - 8.0 ns
   * - ``ring_out_*``
     - out
     - 20.0 ns
     - ``rclk``
     - 18.8 ns
     - 8.0 ns
   * - ``cfg_pending``
     - out
     - 20.0 ns
     - ``rclk``
     - 18.8 ns
     - 8.0 ns
   * - ``rclk_rst_n``, ``node_id``
     - in
     - 20.0 ns
     - ``rclk``
     - 18.8 ns
     - 8.0 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - 1.736 ns
     - ``sclk``
     - 6.68 ns
     - 8.0 ns
   * - ``scan_in[1]``, ``scan_out[1]``
     - in, out
     - 8.0 ns
     - ``rclk``
     - 30.8 ns
     - 8.0 ns
   * - ``scan_en``
     - in
     - held at 0
     -
     -
     - 8.0 ns
   * - ``test_mode``
     - in
     - held at 0
     -
     -
     - held at 1

Every minimum is 0 ns. The budgets follow from the top's paths:

* **Samples, 5.0 ns.** The top's own input budget of 4.3 ns at its west pins, plus 0.7 ns for the top's port buffer and the short route into the partition's west edge. The partition keeps 3.42 ns to its input register.
* **on_tape, 3.5 ns.** ``on_tape`` is launched by an output register of the burst controller, in the same stage as the enable registers. It copies the head's window through wire alone and is clocked by a leaf of the ungated branch at the regions' latency. The top's share is that register's clock-to-output and the route from the first logic channel to the partition's east edge. When the budget was set, placement (r04) delivered ``on_tape`` 0.42 to 1.39 ns after the clock edge. The partition keeps 4.92 ns, more than for the samples, because ``on_tape`` enters on the east edge and meets the samples from the west edge at the input register.
* **sclk_rst_n, 4.0 ns.** The clock-to-output of the top's sclk reset synchronizer and the top's buffer tree to the four partitions. The partition keeps 4.42 ns for its own reset tree to the recovery checks.
* **Neighbour buses, 6.0 ns each way.** Each bus runs from one partition's output register across the 30 um channel to the neighbour's input register, and in the middle channel the top crosses the in and out pairs. Each end keeps 2.42 ns, which leaves 6.0 + 6.0 - 8.419 = 3.58 ns for the wire.
* **Decisions, 4.0 ns.** From the partition's east edge the top routes ``dec_data`` and ``dec_valid`` to the head's packer and meets its setup. The packers of heads 0 and 2 stand in the first logic channel, beyond one SRAM column, and those of heads 1 and 3 in the second, beyond three. The partition keeps 4.42 ns from its output register.
* **Ring, 20 ns each way.** The ring passes one register per node, so each side of a pin takes half of the 40 ns period. Each end keeps 18.8 ns, which leaves 20 + 20 - 38.8 = 1.2 ns for the wire between two nodes if both use their whole share.
* **cfg_pending, 20 ns.** It is set like the ring. The top reads it in sclk through a two-stage synchronizer and bounds the crossing by 8.68 ns with latency ignored. That bound is checked at the top on the partition's timing view, and the partition's 20 ns budget does not imply it.
* **rclk_rst_n and node_id, 20 ns.** The reset comes from the top's rclk synchronizer, and ``node_id`` is tied by the top. Both take half the period as for the ring.
* **Scan ports and shift.** These carry 20% of their clock's period, the same figures as at the top's pins (1.736 ns for chain 0, 8.0 ns for chain 1 and 8.0 ns for every port in ``shift``). They are not derived from the top's paths. The route from the top's south pins to a partition's east edge is covered only by the top's own timing on the partition's views.

Layout figures
--------------

Run r14 signed off both layouts of release 1.0 (commit 942da59), and the release run repeated it from a clean checkout. Insertion and skew are nominal arrivals at the slow corner on the sign-off parasitics, from the clock pin through the hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - top die (core)
     - 3,022.56 by 1,432.62 um (3,012.96 by 1,425.06 um), aspect 2.11:1
     - r14
   * - partition die (core)
     - 1,708.8 by 330 um (1,699.2 by 321.3 um)
     - r14
   * - west pins, from the south corner
     - ``sample0`` 1,353.7 to 1,360.4 um, ``sample1`` 990.8 to 997.5 um, ``sclk`` 726.2 um, ``sclk_rst_n`` 727.0 um, ``tck`` 701.8 um, ``sample2`` 438.9 to 445.6 um, ``sample3`` 79.4 to 86.1 um
     - r14
   * - north and south pins, from the west corner
     - ring 1,998.7 to 2,057.3 um (``rclk`` 2,027.5 um), test pins and ``head_switch`` 1,998.7 to 2,021.8 um
     - r14
   * - east pins, from the south corner
     - ``rd_*`` 618.7 to 832.9 um, ``dclk_rst_n`` 441.4 um
     - r14
   * - sclk insertion, pin to every sink
     - first 2.483 ns, mean 2.685 ns, last 2.745 ns
     - r14
   * - sclk at the regional gates
     - 1.197 to 1.289 ns
     - r14
   * - sclk means of the six regions
     - 0.042 ns apart
     - r14
   * - sclk skew
     - 0.262 ns, and 0.464 ns with the 5% derate on the uncommon path. The SRAM write clocks lead their leaves by design (about 0.2 ns).
     - r14
   * - dclk insertion and skew
     - first 0.795 ns, mean 0.820 ns, last 0.844 ns, skew 0.049 ns
     - r14
   * - rclk insertion and skew
     - first 1.746 ns, mean 1.814 ns, last 1.962 ns, skew 0.215 ns
     - r14
   * - partition chains
     - chain 0 2,342 registers, chain 1 535 registers
     - r14
   * - top chains 8, 9 and 10
     - 1,239, 634 and 331 registers
     - r14
   * - setup and hold slack
     - partition +1.027 ns and +0.094 ns, top +1.549 ns and +0.106 ns
     - r14
   * - flat timing across the hierarchy
     - met in ``func`` and ``shift`` at both corners, worst hold +0.107 ns (fast)
     - r13, r14
   * - static IR drop
     - 0.020% in the partition, 0.089% in the top
     - r14
   * - utilization
     - partition 57.99% at the start and 63.8% routed, top 51.93% and 67.1% of its free core (390,850 um2)
     - r14

Release 1.1
-----------

Release 1.1 changes only the read port ``rdc_read_port`` (specification, "Release 1.1"). It is built as a functional ECO on the released top's layout. The partition, the SRAMs, the pins, the outline, the clocks and the constraints are those of release 1.0, and so is everything in these notes that is not marked as release 1.1. The figures above are release 1.0's, and release 1.1's are given below.

The ECO is built beside the released flow, which still rebuilds release 1.0:

* The ECO's synthesis, sign-off configuration and checks read the patched copy of the RTL and testbench under ``build/eco/src``.
* ``scripts/eco_cones.py`` compares the released and the patched synthesis pin by pin, by the structure of each cone and, where synthesis built an unchanged function anew, by its leaves and random patterns. It lists the new registers, the removed ones and the cones to copy, and reuses released nets of the same function.
* The layout ECO script takes the released top's routed database before fill. It puts in what the patched RTL synthesizes to for the changed registers' data and gate-enable cones, swaps the new flip-flops for scan flip-flops and removes the dead cells. A clock gate of the patch would be taken as a register and get ``scan_en`` as test enable, but synthesis infers none in the read port.
* New cells carry the name prefix ``eco_``. They are placed with every unchanged cell locked. Existing cells are never moved or resized, and the repairs add buffers only. The cells' generated list of removed start cells is ``signoff/rdc_top_eco.frozen.toml``, which ``make eco-frozen`` renews and the sign-off target holds to the layout.
* The new flip-flops join the dclk tree and the dclk chain (chain 9). The ECO writes its own stitching report, which the scan shift check of the ECO netlist reads.
* The script then routes the changed nets, repairs, fills and streams the GDS.

The ECO is signed off with its own configuration, ``signoff/rdc_top_eco.toml``. It includes the same locked limits and adds a ``[frozen]`` table against the released routed database. The pins, the pin order and the outline must be kept, and so must the placement and the clock tree except for the listed new and removed cells. Its own goal, ``bench_read_words_per_cycle``, is the ``FIGURE read_words_per_cycle`` of the overflow run, with the limit given in the specification under "Throughput". The sign-off equivalence check compares the ECO layout with the synthesis of the patched RTL.

The release run r16 (commit 744d3a3, from a clean checkout) measured release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - read rate, full segments queued, ``rd_ready`` at 1
     - 0.9966 words per dclk cycle (4,096 words)
     - 0.5997 (the same bench on release 1.0's read port)
   * - cells of the patch
     - 1,078 from the patched synthesis, 175 of them flip-flops; 1,239 added in all with the clock leaves, taps and repairs; 547 start cells removed
     - (no ECO)
   * - start cells moved or resized
     - none
     - (no ECO)
   * - nets routed again
     - 2,617
     - (no ECO)
   * - top setup and hold slack
     - +0.816 ns (``rd_ready`` to ``out_word``), +0.106 ns
     - +1.549 ns, +0.106 ns
   * - dclk insertion and skew
     - first 0.793 ns, mean 0.865 ns, last 0.969 ns, skew 0.176 ns
     - first 0.795 ns, mean 0.820 ns, last 0.844 ns, skew 0.049 ns
   * - sclk insertion and skew
     - 2.746 ns, 0.247 ns
     - 2.745 ns, 0.262 ns
   * - top chain 9 (dclk)
     - 766 registers
     - 634 registers
   * - top cell area, routed
     - 276,342 um2, 70.7% of the free core
     - 262,353 um2, 67.1%
   * - static IR drop of the top
     - 0.091%
     - 0.089%
   * - idle power
     - 11.8% (12.13 mW against 103.00 mW)
     - 11.0%

The new dclk leaves hang on the tree's last level but one, beside the released leaves, so the skew stays well under its 0.5 ns limit. The new cells are placed where the released layout had room, in the east logic channel beside the read port (x 2,645 to 2,739 um for nine in ten of them) but spread along its height (y 374 to 1,108 um). That lengthens the paths from ``rd_ready`` through the new multiplexers to the port register.

Release 1.2
-----------

Release 1.2 is the top's next full-layer spin with release 1.1's read port rolled into the RTL (specification, "Release 1.2"). Chip integration sees the same block as in releases 1.0 and 1.1: the ports, the pins with their places, layers and order, the outline, the partition and SRAM places, the supply pins, the clocks, the modes, the constraints and the port budgets are unchanged, and the routed top's die, 172 signal pins and 12 macros were compared with release 1.0's floorplan, built at commit 744d3a3, and found equal. The partition's layout and views are those of releases 1.0 and 1.1.

What changed inside the top:

* The read port's eight capture words and four buffer words each have a clock gate with its test enable on ``scan_en``, in the dclk scan chain as before (chain 9 at 766 registers). The gated branches of dclk are balanced with the rest of the tree by pads in front of its first buffer, so dclk's insertion is later than in release 1.1 and its registers' mean arrival moved with it; the port budgets of ``rd_*`` count from that mean, as before.
* The dclk and rclk clock muxes stand at the centre of the registers they clock, and tck reaches the dclk, rclk and ungated sclk registers within 0.05 ns of each other at the tree stage.
* A synchronizer's stages share a clock leaf where the tree allows, and a scan hop from a synchronizer's stage to another unit's flip-flop has a buffer of its own.

The layout figures of release 1.2, with those of release 1.1 where they differ, are in the README with the run that gave each.

Release 1.3
-----------

Release 1.3 is a full-layer spin of both levels (specification, "Release 1.3"). Chip integration sees the same block as in release 1.2: the ports, the pins with their places, layers and order, the outline, the partition and SRAM places, the supply pins, the clocks and the port budgets of ``func`` and ``shift`` are unchanged, and the routed top's die, 172 signal pins and 12 macros, and the partition's die and 101 pins, were compared with release 1.2's floorplans and found equal (run r22, ``scripts/compare_floorplan.py`` against the floorplans that release 1.2's run r19 built). The chains keep their lengths (partition 2,342 and 535 registers, top chains 8, 9 and 10 at 1,239, 766 and 331).

What changed:

* Spare cells at both levels for metal-only changes: 60 groups (1,080 cells, 16,221 um2) in the partition and 54 groups (1,010 cells, 13,691 um2) at the top, each spare named ``spare_<group>_<role>``, with its inputs tied, its outputs open and, for the flip-flops, the clock tied low. The hand-off's spare maps give every spare's cell, place and group. A change that uses them keeps every base layer.
* A third mode, ``capture``, in the constraints, the sign-off configurations and the top's timing views: ``test_mode`` at 1, ``tck`` on every register, and ``scan_en`` free with its 8 ns budget on ``tck``, so its tree to every scan-enable and test-enable pin is timed.
* Hold of at least 0.05 ns in every mode at both corners at both levels in sign-off, reached by a hold stage after the route on sign-off's own parasitics.
* At the top, the read port's capture registers stand at their SRAMs' read data pins, its twelve word gates take dclk from feed buffers of their own, and the SRAM write clocks lead their leaves by at most 0.2 ns. dclk's registers' mean arrival at the slow corner is 1.281 ns (1.639 ns in release 1.2); the port budgets of ``rd_*`` count from the tree as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r22)
     - Release 1.2 (r19)
   * - partition cell area, routed (spares)
     - 366,413 um2 (16,221 um2), 67.1%
     - 348,341 um2, 63.8%
   * - top cell area, routed (spares)
     - 274,600 um2 (13,691 um2), 70.3%
     - 263,215 um2, 67.3%
   * - top power on the workload
     - 94.64 mW
     - 94.79 mW
   * - setup slack, slow corner
     - partition +0.811 ns, top +1.484 ns
     - partition +1.027 ns, top +1.249 ns
   * - hold slack, fast corner (worst mode)
     - partition +0.095 ns, top +0.080 ns
     - partition +0.094 ns, top +0.008 ns
   * - sclk insertion and skew (derated)
     - 2.773 ns, 0.375 ns (0.498 ns)
     - 2.857 ns, 0.340 ns (0.540 ns)
   * - dclk skew
     - 0.217 ns
     - 0.374 ns
   * - idle power
     - 9.9%
     - 9.6%

Release 1.3.1
-------------

Release 1.3.1 adds ``CTRL.read_hold`` (bit 4 of the top's ``CTRL`` at 0x00), which stops the read port at a segment boundary (specification, "Release 1.3.1"; interface note, "Top registers (node 4)"). It is a metal-only change on release 1.3's routed top. The partition, its layout and its views are release 1.3's. Chip integration sees the same ports, the same pins with their places, layers and order, the same outline and the same base layers, and the top's port budgets are unchanged. With the bit at 0 the block behaves as release 1.3.

What changed, from run r23 (``runs/r23_release_1_3_1.rst``):

* Ten spare cells of three groups are wired in: by the ring node, the master flip-flop, its load multiplexer and the buffer for its output in group ``c01r07``, and the inverter for the ring data bit and the read-back term with its inverter in ``c01r06``; by the read port, the synchronizer's two flip-flops and the select's inverter and NOR gate in ``c02r06``. No cell is added, removed, moved or resized; sign-off's frozen check counts the tie cell whose two loads the change took as removed, since the netlist gives it no pin, and it stands in its place. ``eco/rdc_top_metal.connections.csv`` lists every pin connected and disconnected, and the hand-off's spare map of the top marks the used spares.
* Only Metal1 to Metal4 and Via1 to Via3 change. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer are release 1.3's, as the mask report and sign-off's frozen check find.
* The top's scan chains 9 (dclk) and 10 (rclk) grow from 766 and 331 to 768 and 332 registers; the partitions' chains and chain 8 keep their lengths.
* The synchronizer's flip-flops hang on an ungated dclk leaf, and the master on an rclk leaf beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1 (r23)
     - Release 1.3 (r22)
   * - top power on the workload
     - 94.66 mW
     - 94.64 mW
   * - setup slack, slow corner (top)
     - +1.484 ns
     - +1.484 ns
   * - hold slack, fast corner, worst mode (top)
     - +0.080 ns
     - +0.080 ns
   * - dclk skew (sinks)
     - 0.217 ns (776 sinks, the synchronizer's two at 1.295 ns)
     - 0.217 ns (774 sinks)
   * - top scan chains 8, 9, 10
     - 1,239, 768, 332
     - 1,239, 766, 331
   * - idle power
     - 9.9% (9.98 mW against 100.81 mW)
     - 9.9%

Release 1.4
-----------

Release 1.4 is a second grade of the block for a 128 MHz sample clock, built beside release 1.3.1 (specification, "Release 1.4"). Its function is release 1.3.1's, ``CTRL.read_hold`` included, and its levels ``rdc_channel_fast`` and ``rdc_top_fast`` keep release 1.3's outline, pins with their places, layers and order, and partition and SRAM places, so either grade fits the same footprint. The one difference at the ports is the period of ``sclk``, 7.8125 ns (128 MHz) in place of 8.68 ns, with a setup uncertainty of 0.235 ns. The top's port budgets stay as released in nanoseconds, and every count that the registers hold stays in sclk cycles, so a full segment holds the read port for about 658 sclk cycles at 128 MHz (see "Segment loss" below). Release 1.3.1's metal-only change has no counterpart here: the grade synthesizes ``CTRL.read_hold`` and its synchronizer from the patched RTL.

Figures of run r25 (``runs/r25_release_1_4.rst``), at 128 MHz for release 1.4 and at 115.2 MHz for release 1.3.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r25)
     - Release 1.3.1 (r23)
   * - setup slack, slow corner (partition; top)
     - +0.589 ns; +0.865 ns
     - +0.811 ns; +1.484 ns
   * - hold slack, fast corner, worst mode (partition; top)
     - +0.085 ns; +0.083 ns
     - +0.095 ns; +0.080 ns
   * - flat timing, worst setup; worst hold
     - +0.498 ns (sclk, slow); +0.088 ns (fast)
     - +0.708 ns; +0.081 ns
   * - top power on the workload (four times the partition's own figure)
     - 105.48 mW (4 x 22.57 mW)
     - 94.66 mW (4 x 20.36 mW)
   * - idle power against full load, standard cells, typical corner
     - 9.4% (10.60 mW against 112.78 mW)
     - 9.9% (9.98 mW against 100.81 mW)
   * - sclk insertion; skew nominal (derated)
     - 2.797 ns; 0.232 ns (0.464 ns)
     - 2.773 ns; 0.375 ns (0.498 ns)
   * - dclk skew
     - 0.281 ns over 776 sinks
     - 0.217 ns over 776 sinks
   * - cell area, routed (partition; top)
     - 365,796 um2; 278,989 um2
     - 366,413 um2; 274,600 um2
   * - top scan chains 8, 9, 10; partition chains 0, 1
     - 1,239, 768, 332; 2,342, 535
     - 1,239, 768, 332; 2,342, 535

The grade's hand-off is a folder of its own, ``build/handoff_fast/``, with the same files as release 1.3.1's under the same names (the partition's as ``rdc_channel``, the top's as ``rdc_top``). Its Liberty views are at the grade's clock, and its abstracts equal release 1.3.1's in class, size and every pin (``reports/LEVEL.footprint.txt``). It has no connection list or mask report. Its constraints set sclk's period in the Tcl variable ``sclk_period`` ahead of the level's own, which read it, and release 1.3.1's set it only where it is not yet set: a timing session that reads one grade's constraints and then the other's keeps the first period, so each grade is read in a session of its own.

Release 1.5
-----------

Release 1.5 is a second part beside release 1.3.1, the derivative top ``rdc_top_1k``, whose four 1024x32 SRAMs each hold both segments of a head (specification, "Release 1.5"). Its ports, directions, port budgets, clocks, modes, resets and function are release 1.4's at release 1.3's clock (8.68 ns), ``CTRL.read_hold`` included, and the four partitions are release 1.3's ``rdc_channel`` as built, with the same views. The module has a name of its own, so its LEF macro, GDS cell and Liberty cell can stand in one library with release 1.3.1's ``rdc_top``.

The outline and the pins' coordinates differ from release 1.3.1's:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (``rdc_top_1k``)
     - Release 1.3.1 (``rdc_top``)
   * - die
     - 2,840.16 by 1,432.62 um (4.07 mm2)
     - 3,022.56 by 1,432.62 um (4.33 mm2)
   * - partitions
     - the same places and orientations
     - x 30.24 um; y 1,092.42, 729.54, 370.44 and 11.34 um; R0, R0, MX, MX
   * - SRAMs
     - four 1024x32, columns at x 1,778.88 um (R90) and 2,424.48 um (R270), rows at y 737.10 um (heads 0 and 1) and 11.34 um (heads 2 and 3)
     - eight 512x32 in four columns
   * - west pins (39)
     - the same places
     - as released
   * - east pins (46)
     - the same heights, on the east edge (x 2,839.80 um at the pin's centre)
     - x 3,022.20 um
   * - north (62) and south (25) pins
     - the same order, layers and spacing, 165.60 um farther east, over the logic channel
     - over the first logic channel
   * - supply pins
     - TopMetal2 straps, as released
     - as released

Every signal pin keeps its edge, layer, shape and order on its edge, which sign-off's ``[frozen]`` table holds against release 1.3's final DEF (``ports`` and ``pin_order``), and the floorplan check holds the die's height, the partitions and the west and east pins to the same DEF.

Figures of release 1.5's release run r27 at 115.2 MHz (``runs/r27_release_1_5.rst``; its layout equals the development run r26's byte for byte), against release 1.3.1's (r23):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r27)
     - Release 1.3.1 (r23)
   * - setup slack, slow corner (worst: the SRAM read path into a capture register)
     - +1.383 ns
     - +1.484 ns
   * - hold slack, fast corner, worst mode
     - +0.080 ns
     - +0.080 ns
   * - flat timing with the partitions, worst setup; worst hold
     - +0.708 ns (sclk, slow); +0.081 ns (fast)
     - +0.708 ns; +0.081 ns
   * - power on the workload, typical corner
     - 93.55 mW: partitions 81.42 mW, SRAMs 0.081 mW, the rest 12.05 mW
     - 94.66 mW
   * - idle power against full load, standard cells, typical corner
     - 9.3% (9.29 mW against 99.68 mW)
     - 9.9% (9.98 mW against 100.81 mW)
   * - sclk insertion; skew nominal (derated)
     - 2.729 ns; 0.298 ns (0.494 ns)
     - 2.773 ns; 0.375 ns (0.498 ns)
   * - dclk skew
     - 0.168 ns over 776 sinks
     - 0.217 ns over 776 sinks
   * - cell area of the top, routed
     - 263,335 um2
     - 274,600 um2
   * - top scan chains 8, 9, 10
     - 1,243, 772, 332
     - 1,239, 768, 332

The derivative's hand-off is a folder of its own, ``build/handoff_1k/``, with the top's files under the name ``rdc_top_1k`` (29 files: GDS merged with the four partitions, the four SRAMs and the cells, abstract with its check, Liberty at three corners in ``func``, ``shift`` and ``capture``, netlists, SPEF, SDC, the trunk, power and spare reports and the spare map). The partition's files are release 1.3.1's, in ``build/handoff/``.

What the derivative does not change: the register map, the ring protocol, the read port's valid/ready protocol and its rate, the segment sizes and the loss rules ("Segment loss" below), the scan chains of the partitions and the test modes.

Release 1.6
-----------

Release 1.6 mends three faults in every level and lays every level out again (specification, "Release 1.6"). For the chip:

* The top's ports, directions, budgets, pins, pin order and outline are unchanged, at both grades and in the derivative.
* After ``sclk_rst_n`` alone, a head delivers nothing until its partition has its configuration back, about 870 sclk cycles after the release with the ring idle, and its first segment starts at the next window that opens after that. A window due in that wait does not open.
* The partition's abstract has 7-bit ``nbr_*_in_delay`` and ``nbr_*_out_delay`` pins in place of 2-bit ones, in the same groups on the north and south edges. Only the top connects them.
* The hand-off holds no connection list or mask report any more, since no level is a metal-only change.

Figures of run r29 are in the README and in ``runs/r29_release_1_6.rst``.

Release 1.6.1
-------------

Release 1.6.1 lays out the 128 MHz top ``rdc_top_fast`` again (specification, "Release 1.6.1"). Its ports, directions, budgets, pins, pin order, outline, partitions, SRAM places and function are release 1.6's, and so are every other level and its views. For the chip, the grade's top has a new GDS, netlists, SPEF and Liberty views in ``build/handoff_fast/``; its sclk insertion at the slow corner is 3.076 ns where release 1.6's was 3.427 ns, so a chip that balances ``sclk`` across blocks takes the new top's Liberty view. The grade's partition, ``rdc_channel_fast``, is release 1.6's, file for file.

Figures of run r30 are in the README and in ``runs/r30_release_1_6_1.rst``.

Release 1.6.2
-------------

Release 1.6.2 lays out the partition ``rdc_channel`` again, and the tops ``rdc_top`` and ``rdc_top_1k`` around it (specification, "Release 1.6.2"). Ports, directions, budgets, pins, pin order, outlines, SRAM places and function are release 1.6's. For the chip, the 115.2 MHz levels have a new GDS, netlists, SPEF and Liberty views in ``build/handoff/``, and the derivative in ``build/handoff_1k/``. The top's sclk insertion at the slow corner is 2.794 ns where release 1.6's was 2.916 ns, and the derivative's 2.693 ns where it was 2.890 ns, so a chip that balances ``sclk`` across blocks takes the new Liberty views. The partition's clock pins see about 77 ps of slew at typical where they saw about 56 ps. The grade's two levels are release 1.6.1's, file for file.

Figures of run r31 are in the README and in ``runs/r31_release_1_6_2.rst``.

Known limitations
-----------------

**Read rate.** In release 1.0 the read port keeps at most three words in flight between its SRAM address registers and the port. A word is transferred 4 cycles after its address is issued, and the count of words in flight drops only on the edge after the transfer, so each of the three places serves one word every 5 cycles. With ``rd_ready`` held at 1 the port therefore delivers 3 words in every 5 dclk cycles (1.92 Gb/s). A simulation of ``rdc_read_port`` alone with two full segments queued gave exactly this pattern and 854 dclk cycles from the end of one segment to the end of the next. This is 4.2 times the 460.8 Mb/s written with all four heads on tape. Release 1.1 allows five words in flight, one for each cycle of that loop, and issues a word in every cycle while ``rd_ready`` is 1. It still spends two idle cycles between segments on selection and the descriptor load, and its rate is derived in the specification under "Throughput".

**Segment loss.** A closed segment holds its buffer until the reader has read it, and a head whose two buffers are both waiting when its next segment starts drops that segment and counts it in ``SNAP_OVERFLOW[h]``. In release 1.0 a full segment of 512 words holds the read port for 854 dclk cycles (8.54 us, about 984 sclk cycles), and in release 1.1 for 514 dclk cycles (about 592 sclk cycles, and about 658 at release 1.4's 128 MHz). The head's own segment and the hand-over add a few cycles more. A head that closes segments more often than one full segment's read can therefore lose one while another head's full segment is read. If each of the three other heads has a full segment ahead of it in the round-robin, the interval triples. On tape a head closes a full segment no more often than every 16,384 sclk cycles and opens one window per head-switch period. It can lose a segment this way only if its windows repeat within about 600 to 1,800 sclk cycles in release 1.1, about 660 to 2,000 in release 1.4, or about 1,000 to 3,000 in release 1.0. The drum period and the windows are the same counts of sclk cycles in both grades, while dclk stays at 100 MHz, so a segment's read takes more of those cycles at 128 MHz. Holding ``rd_ready`` low stops the reads altogether, and every head then loses segments once both of its buffers wait; so does ``CTRL.read_hold`` from release 1.3.1, at a segment boundary.

**Equivalence.** The equivalence check proves the placed partition against its RTL in ``func`` only. Both clocks run, ``scan_en`` and ``test_mode`` are held at 0, and the scan outputs are left out because the RTL ties them to 0. The check does not judge glitches or crossings. The routed partition and the top are compared with the RTL only by the sign-off command's own check, which also holds ``scan_en`` and ``test_mode`` at 0 and leaves some compare points to random simulation. The scan paths are covered by a gate-level flush of every chain on the layout's netlist, not by a comparison.

**Capture.** Up to release 1.2 ``scan_en`` was held by case analysis in both modes, so its tree was timed nowhere. ``shift`` times every scan flip-flop's data pin and every gate's enable under ``tck`` whatever ``scan_en`` is, since those checks do not depend on it, so a capture cycle's functional paths, crossings and gate enables were timed there. From release 1.3 the mode ``capture`` leaves ``scan_en`` free on its 8 ns budget, which times its tree to every scan-enable and test-enable pin for setup and hold, and each gate's functional enable with the gate no longer held open. The resets reach the clear pins past the bypassed synchronizers in test mode and are timed there as recovery and removal against ``tck``.

**Timing views.** In release 1.0 the Liberty views of both levels are written in ``func``, from the constraints without ``set_driving_cell``, one corner a session. They hold no arcs of ``scan_en``, ``test_mode`` or ``tck``, so a parent cannot time ``shift`` from them. In release 1.1 this still holds for the partition, while the top has a view of each mode at each corner, written from the same session by the mode's scene; from release 1.3 the top's views cover ``func``, ``shift`` and ``capture``. The model writer drops exceptions with ``-to`` or ``-through`` (the crossing and reset bounds), so the views may be tighter than the layout, and it writes the resets' recovery and removal checks as setup and hold.

**Parasitics.** The slow and fast SPEF differ from the nominal one only in their ``*C_UNIT`` line (1.12 and 0.88), as the flow scales its extraction. A reader that ignores the unit reads nominal capacitance.

**Hold margins.** Release 1.2's top met hold at sign-off by +0.008 ns at the fast corner, at an SRAM write data input, against +0.106 ns in release 1.0, and flat timing across the hierarchy by +0.005 ns. Release 1.3 holds at least 0.05 ns in every mode at both corners at both levels in sign-off and in flat timing (see "Release 1.3").

**Area goal.** Release 1.2's top had 263,215 um2 of cells (run r19), 0.33% over release 1.0's 262,353 um2, its goal. Release 1.3 withdraws that goal, since it belonged to the respin without spares.

**Clock skew at the top.** sclk's skew over all sinks is 0.375 ns nominal and 0.498 ns with the 5% derate on the uncommon path, against 0.6 ns (run r22). Up to 0.2 ns of it is the SRAM write clocks' lead on their leaves, which saves hold cells at the SRAM inputs. dclk's skew is 0.217 ns against 0.5 ns. Release 1.3's first build (r21) had 0.685 ns (derated) and 0.581 ns; ``runs/r22_release_1_3.rst`` gives the causes and the fixes.

**Read hold.** ``CTRL.read_hold`` shares ``CTRL`` with the head enables, so a write of the enables alone releases a hold: software must read, modify and write ``CTRL``. An rclk reset clears the hold and disables every head. The synchronizer's reset value cannot show at the ports, since the buffers' own full flags restart with it after a dclk reset, and the test of the bit cannot tell a one-stage synchronizer from a two-stage one inside the 3-cycle window; sign-off's crossing check judges the stages.

**Read hold test.** Release 1.3.1's testbench runs the ``read_hold`` test once, behind ``reset_all``, where it passes. Behind ``ring``, ``phase`` or ``crosstalk`` the same test fails on segment data, because the bench carries the first test's stimulus phase across the resets, and the timing loops, back at tau = 2.0, do not acquire it on the test's 1100 preamble. The fault is in the bench, and release 1.3.1's RTL and layout stay as released. Release 1.4's testbench patch restarts the stimulus for a chained test, and ``read_hold`` then passes behind each of the twelve other tests on the grade's RTL (``runs/read_hold_hosts.rst``). Release 1.3.1's own bench keeps the weakness, which its sign-off does not meet (design review, "Release 1.4 review").

**Derivative: SRAM power.** Sign-off reads the derivative's four SRAMs at 0.081 mW on the workload and release 1.3's eight at 0.070 mW, far under what the datasheets' access energies give at 14.4 million words a second (1.54 and 1.13 mW). The power goals are judged on sign-off's figures. A chip-level budget that prices the SRAMs by their datasheets' access energies takes about 1.54 mW for the derivative's and 1.13 mW for release 1.3.1's in place of sign-off's figures. The cause of the difference was not looked into.

**Derivative: write enable.** One of sign-off's mutants, the inversion of one SRAM's write enable, survives the bench, because the address and data registers hold their values between writes and the words read out stay correct unless two writes fall on consecutive sclk edges. The RTL's ownership assertion catches it in simulation, but sign-off's mutants run without assertions (design review, "Release 1.5 review").

**Not run.** The kit's density rules were not run, since the block has no fill. The stricter antenna deck found no marker on the top's GDS with the partitions and SRAMs merged (r14); its runs on release 1.2's and 1.3's GDS are recorded in r18 and r22.

Hand-off files
--------------

``make handoff`` builds the views of both levels into ``build/handoff/`` after ``make signoff``, from the final databases and committed files alone, with a ``SHA256SUMS`` of every file. Each abstract is held to its netlist and DEF by ``scripts/check_abstract.py``, and the target fails if any report holds a failure.

Release 1.1 handed off the partition's views as in release 1.0 and the top's views from the ECO layout. Release 1.2 hands off the partition's views as before and the top's from its own layout, with the top's views of ``func`` and ``shift`` at the three corners. Release 1.3.1 hands off the partition's views as release 1.3 and the top's from the metal-only change's layout, with its connection list and mask report (50 files). Release 1.4 hands off the grade's two levels into ``build/handoff_fast/`` with the same names, its views at the grade's clock and the footprint reports in place of the connection list and mask report (50 files). Release 1.5 hands off the derivative top into ``build/handoff_1k/`` under the name ``rdc_top_1k``, with its own GDS, abstract, views, netlists, parasitics, constraints and reports (29 files); its partition's files are release 1.3.1's.

.. list-table::
   :header-rows: 1

   * - Path under ``build/handoff/``
     - Contents
     - Written by
   * - ``gds/rdc_channel.gds``
     - partition layout with the cells' layouts
     - ``flow/stream_gds.py``
   * - ``gds/rdc_top.gds``
     - top merged with the four partitions, the eight SRAMs from the kit and the cells
     - ``flow/merge_gds.py``
   * - ``lef/rdc_channel.lef``, ``lef/rdc_top.lef``
     - abstracts: die size, every pin with its shapes, ``VDD`` and ``VSS`` as power and ground, each layer in use blocked over the die
     - ``flow/views.tcl``, slow session, once ``scripts/check_abstract.py`` passes
   * - ``reports/LEVEL.abstract_check.txt``
     - each abstract held to the netlist with supply pins and to the DEF
     - ``scripts/check_abstract.py``
   * - ``lib/LEVEL_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - timing views of both levels at three corners, extracted, ``func``
     - ``flow/views.tcl``, one session a corner
   * - ``lib/rdc_top_shift_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - release 1.1: the top's timing views in ``shift``, the arcs of ``tck``, ``scan_en`` and the scan ports (the top's ``func`` views come from the same sessions)
     - ``flow/mode_views.tcl``, one session a corner
   * - ``lib/rdc_top_capture_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``, ``_fast_1p32V_m40C``
     - release 1.3: the top's timing views in ``capture``, with ``scan_en``'s setup and hold checks against ``tck``
     - ``flow/mode_views.tcl``, one session a corner
   * - ``spares/rdc_channel.csv``, ``spares/rdc_top.csv``
     - release 1.3: the spare map of each level, every spare instance with its cell, place (lower left, um), orientation and group (releases 1.3.1 to 1.5 also marked the spares that the metal-only change used)
     - ``scripts/spare_report.py``
   * - ``reports/LEVEL.spare_report.txt``
     - release 1.3: the spares by type, each group's mix and ties, the distance from every row point to a group, the capacity near the units
     - ``scripts/spare_report.py``
   * - ``verilog/LEVEL.v``, ``verilog/LEVEL.pg.v``
     - netlists without and with supply pins (fill cells included)
     - ``flow/handoff.tcl``
   * - ``spef/LEVEL.nominal.spef``, ``.slow.spef``, ``.fast.spef``
     - parasitics of both levels at each extraction corner
     - ``flow/handoff.tcl``
   * - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``, ``sdc/LEVEL.capture.sdc``
     - each mode's constraints as sign-off reads them, ``drivers.sdc`` written in
     - ``scripts/handoff_sdc.py``
   * - ``sdc/LEVEL.MODE.no_driving_cell.sdc``
     - the same without ``set_driving_cell``, as the views were written
     - ``scripts/handoff_sdc.py``
   * - ``reports/trunk_report.txt``
     - sclk and dclk insertion and skew on the extracted top, flat through the partitions
     - ``scripts/trunk_report``
   * - ``reports/idle_power.txt``, ``power_workload.txt``, ``power_idle.txt``
     - idle and full-load power of the standard cells and their ratio
     - ``scripts/idle_power``
   * - ``reports/LEVEL.footprint.txt``
     - release 1.4, under ``build/handoff_fast/`` only: the grade's abstract against the 115.2 MHz level's, class, size and every pin's direction, use and shapes
     - ``scripts/compare_lef.py``
