r26: the derivative's first run and its fix
===========================================

Run r26 of 25 December 2026 built the derivative top ``rdc_top_1k`` around
release 1.3's partition as built, on the outline derived at its first
synthesis, with release 1.3's top settings (the commits that became 5ed5762;
the first run's settings are that commit's less the soft blockage over the
west margin, the spares' 94 um reach, the stacked capture registers and the
trunk's check for fixed cells, and a build of those settings gave the same
figures again). It is the derivative's baseline. The run went through
placement and global route, where it stopped, and the fix went into the
second run, which routed, signed off and became release 1.5's layout.

Synthesis gave 8,956 cells (2,347 registers). With the scan swap's growth
the planned area is 207,867 um2, and the outline came to 2,840.16 by
1,432.62 um at a planned utilization of 0.520 (0.523 at the floorplan check
after the scan swap), against release 1.3's 3,022.56 um wide die at 0.537.

Worst paths by unit
-------------------

At placement (``make unit-paths-rdc_top_1k``; placement estimate, ideal
clocks, func, slow corner):

.. code-block:: text

   unit             slack  logic buffers  startpoint -> endpoint
   read_port        0.118      4      16  rd_ready -> u_read_port.out_word[25]
   burst            0.786      1      17  u_burst.partition_request[0] -> u_burst.enable_partition[0]
   packers          0.419      2      15  u_channel_0/dec_valid -> u_packer_0.in_valid
   segments         6.283      3       7  u_packer_1.close[0] -> u_segment_1_0.write_words[7]
   ring_node        5.351      3      10  u_ring_node.u_snapshot_request_sync.q -> u_ring_node.held_overflow[39]
   gate_enables     7.564      1       1  u_burst.enable_partition[0] -> u_sclk_gate_0.u_cell/GATE
   resets           2.191      2      33  u_sclk_rst_sync.stage2 -> u_burst.switch_now (recovery)
   outputs         -1.439      2      20  u_channel_2/scan_out[0] -> scan_out[4]

The only miss is a scan port in func, whose budget follows the tree. Release
1.3's top read -4.77 ns at its placement for the same reason. Behind the
trees every clock met: sclk +1.607 ns, dclk +1.206 ns and rclk +18.16 ns at
the slow corner, hold +0.081 ns at the fast corner. The dclk figure is the
SRAM read path from ``B_CLK`` into the capture registers.

Congestion
----------

Global routing found 1,704 gcell edges over their adjusted capacity by 3,274
tracks, against 151 and 153 in release 1.3's top, and still 1,513 after the
repairs. They lay along the 30 um channel between partitions 0 and 1, across
the stack's whole width, and in the die's west margin beside it. One antenna
on ``rclk`` was left after the repair, which stops the stage:

.. code-block:: text

   [INFO GRT-9010] 1704 gcell edges exceed the adjusted capacity by 3274 tracks
   ...
   antenna violations after the repair: 1 (rclk into u_rclk_mux A0, ratio 365.5 against 200)

The nets through that channel were 336, against 243 in release 1.3's top. The
cause was placement: global placement put the ring node's first-stage
registers (``u_ring_node.first_*``, which feed partition 0's ring inputs) at
the west edge of the core, 4.8 um in, outside the soft blockage over the
partitions' stack, which starts at their 10 um halo. Legalization then moved
them into the channel between the first two partitions. The ring input ports
over the logic channel and the ring chain ran 1.7 mm west to them. The
picture (``r26_baseline_paths.png``) shows the placement with each unit's
worst path.

Fix
---

* A soft blockage over the west margin as well (``flow/rdc_top_1k.tcl``), so
  that the placer keeps the stack's channels and margin for the trunk and the
  gates that the flow places. The ring node's first stage then stands in the
  logic channel under the ring pins.
* Each capture register at its SRAM's read data pin. The flow placed a
  register at the pin only where the pin had one load, and the derivative's
  pins feed the capture words of both of a head's segments, which now stand
  at the pin one above the other.

The second run at placement: sclk +1.380 ns, dclk +0.126 ns; at global route
no edge over capacity, sclk +2.050 ns, dclk +1.385 ns, hold +0.082 ns, and no
antenna. Two more changes came from its first builds: the spares plan with a
reach of 94 um, since groups beside the stacked registers stood up to 20 um
inward and broke the 100 um reach (118.1 um), and the trunk stage keeps the
dclk mux clear of fixed cells, after it fixed the mux on a spare cell in one
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup at placement, worst (sclk; dclk)
     - -1.439 ns; +0.118 ns
     - +1.380 ns; +0.126 ns
   * - setup behind the trees, slow (sclk; dclk)
     - +1.607 ns; +1.206 ns
     - +2.280 ns; +1.383 ns
   * - gcell edges over capacity at global route
     - 1,704 (3,274 tracks)
     - 0
   * - antennas after the repair at global route
     - 1
     - 0

Not run on the first run: detailed routing, sign-off and the project's
checks.
