r23: release 1.3.1, CTRL.read_hold in metal
=============================================

Run of 25 December 2026. Release 1.3.1 adds ``CTRL.read_hold`` to release
1.3's routed top by rewiring spare cells alone (specification, "Release
1.3.1"). r23 built release 1.3 at both levels and then the ECO from a clean
clone of bc69adc, in a folder of its own beside the locked specification,
with ``build/`` linked to an empty folder and an empty home folder:
``make signoff SIGNOFF_RECORD=--record`` (4,482 s for both levels from synthesis, the ECO, sign-off of the three configurations and the project's checks), then, side by
side, ``make test-layout-checks-bad``, ``make handoff`` and ``signoff run
... --release`` on ``rdc_channel``, ``rdc_top`` and ``rdc_top_metal``, each
with an ``--out`` of its own. Figures are the sign-off command's unless a
line says otherwise.

Release 1.3 as ``make`` rebuilt it here is the layout of r22: the top's and
the partition's ``6_final.def`` are byte for byte those of the working
build of 6286f94, and the sign-off figures of both levels equal the rows
that r22 recorded in ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record
   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rdc_top_metal: 31 passed; not applicable: rebuilt, faults, record
   signoff run ... --release
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rdc_top_metal: 32 passed; not applicable: rebuilt, faults
   make test-layout-checks-bad   every case failed as it should (195 s)
   make handoff                  50 files written, and every report passes (808 s)

   rdc_top_metal figures: power_mw=94.655 bench_read_words_per_cycle=0.9966
   setup_slack_ns=1.4839 hold_slack_ns=0.079603 cell_area_um2=2.746e+05
   bench_read_hold_held_ns=26897 bench_read_hold_resume_ns=79.3
   equiv: 2344 of 2344 registers' next states and 73 of 73 outputs proved equal
   to the patched RTL synthesized again
   crossings: synchroniser/eco_read_hold_master 1 crossing

The record check reads ``runs/signoff.csv``, whose ``rdc_top_metal`` rows
this run wrote; the rows of the two other levels came out unchanged.

The change
----------

The ECO stage (``flow/metal_eco.tcl``) took ten spares of three groups
and changed no cell (the stage's own comparison of every cell's master,
place and orientation):

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Distance to its logic (um)
   * - master register (rclk)
     - ``spare_c01r07_flop0`` (``sg13g2_sdfrbpq_1``)
     - 55.9 (to ``u_ring_node.ctrl[0]``)
   * - master's load
     - ``spare_c01r07_mux`` (``sg13g2_mux2_1``)
     - 14.6
   * - ring data bit 4, from the ring output stage's inverter
     - ``spare_c01r06_inv1`` (``sg13g2_inv_1``)
     - 50.3
   * - master's output towards the read port
     - ``spare_c01r07_buf`` (``sg13g2_buf_4``)
     - 10.3
   * - read-back term of address 0x00
     - ``spare_c01r06_aoi`` (``sg13g2_a22oi_1``)
     - 67.3
   * - read-back inverter
     - ``spare_c01r06_inv0`` (``sg13g2_inv_1``)
     - 11.3
   * - synchronizer, first and second stage (dclk)
     - ``spare_c02r06_flop0``, ``spare_c02r06_flop1`` (``sg13g2_sdfrbpq_1``)
     - 36.2 (to the select's driver)
   * - select inverter
     - ``spare_c02r06_inv1`` (``sg13g2_inv_1``)
     - 70.8
   * - select gate
     - ``spare_c02r06_nor1`` (``sg13g2_nor2_1``)
     - 63.4

The two logic channels with the used spares (bright) and the changed nets
(yellow), from r23's final DEF (``make route-rdc_top_metal``,
``scripts/eco_picture.py``); the master's output crosses between the SRAM
rows to the read port's group:

.. image:: r23_rdc_top_metal_eco.png
   :width: 600

* Clocks: the master on rclk leaf ``clknet_leaf_41__00722_`` (3 of 8 loads
  before, its driver 8.6 um away); both synchronizer stages on dclk leaf
  ``clknet_leaf_26__00707_`` (4 of 8 loads before, 61.6 um away), an
  ungated leaf of dclk's root. No spare leaf driver was needed.
* Resets and scan enable: the nearest net with room of each domain's
  synchronized reset tree and of ``scan_en``'s tree, 4 to 14 um away.
* Scan: the master joins chain 10 between ``u_ring_node.delay[50]`` and
  ``u_ring_node.length[2]`` (now 332 registers), the synchronizer chain 9
  between ``u_read_port.last_bits[4]`` and ``last_bits[3]``, stage 1
  directly before stage 2 (now 768).
* The connection list (``eco/rdc_top_metal.connections.csv``, the same as
  this run's) holds 75 rows: 42 pins connected and 33 disconnected, on 23
  nets, 10 of them new (``eco_read_hold_*``). Besides the spares, four
  cells' pins moved: the drivers of the select and of the read-back bit
  (``_08993_``, ``_10459_``) and the scan data pins of the two next links.
  32 nets changed; 13 that lost a pin were routed again whole, and one
  tie net (``spare_c02r06_hi0``) lost both its loads and was removed, its
  tie cell left with its output open.
* Limits on placement estimates after the edit, before routing: none
  broken. Router violations 0, antenna violations 0, largest fan-out 8.

The frozen check against release 1.3's ``final.def``: ``ports``, ``pins``,
``pin_order``, ``outline``, ``base_layers`` and the layers Metal5,
TopMetal1 and TopMetal2 (with their vias) unchanged, 8 of 8 items.
Figures: cells added 0, removed 1, resized 0, moved 0; nets rerouted 35.
The one cell counted as removed is the tie-high cell ``spare_c02r06_tiehi0``,
which stands at its place in the layout but is written into the netlist with
no pin, since its net went with its last loads.

The mask report, release 1.3's top GDS against release 1.3.1's
(``scripts/mask_report.py``, 24 s):

.. code-block:: text

   mask report of rdc_top: build/rdc_top/final.gds (before) against build/rdc_top_metal/final.gds (after)
     layer                    gds class     before     after   added removed
     Metal1.drawing           8/0 metal      55935     55944      20      11
     Metal2.drawing          10/0 metal     186387    186449     219     157
     Via1.drawing            19/0 metal      70811     70820      20      11
     Via2.drawing            29/0 metal      68671     68702      87      56
     Metal3.drawing          30/0 metal     112196    112303     227     120
     Via3.drawing            49/0 metal      34204     34225      22       1
     Metal4.drawing          50/0 metal      50853     50891      41       3
   changed layers: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0)
   PASS: mask report

Timing of the new paths on the ECO stage's extraction (the flow's, which
reads about 3% more wire capacitance than sign-off's): worst setup +4.444 ns
(``u_read_port.b_valid`` to ``u_read_port.current[0]``, through the select
gate, func at the slow corner), worst hold +0.174 ns (synchronizer stage 1
to stage 2's scan data pin, fast corner, every mode). Sign-off's worst of the
whole top is unchanged: setup +1.484 ns, hold +0.080 ns. No hold repair
was needed, so no delay cell was used.

Project checks on the ECO layout
--------------------------------

.. code-block:: text

   trunk report (sign-off's slow parasitics of the ECO layout)
   region            gate  sinks   first    mean    last  spread  derated
   sclk                 -  10615   2.399   2.595   2.773   0.375    0.498
   dclk                 -    776   1.178   1.281   1.395   0.217    0.292
   rclk                 -   2472   1.727   1.774   2.077   0.351    0.483
   spare_c01r07_flop0/CLK         rclk     1.804   1.714   1.895
   spare_c02r06_flop0/CLK         dclk     1.295   1.230   1.360
   spare_c02r06_flop1/CLK         dclk     1.295   1.230   1.360
   sclk insertion 2.773 ns (limit 4.6), skew 0.375 ns (limit 0.6) ... dclk skew limit 0.5 ns

   idle power (read_hold at 0)
   idle 9.976 mW, full load 100.809 mW, ratio 9.9% (limit 15%)

   flat timing, worst of each corner over func, shift and capture
   slow: setup +0.708 ns (sclk), hold +0.242 ns
   fast: setup +3.239 ns (sclk), hold +0.081 ns (dclk, tck)

   scan shift (every chain returned its pattern after exactly its length)
   8  1239  ok      9  768  ok      10  332  ok    (partitions' chains 2342 and 535, ok)

   four-state reset of the ECO's netlist: 0 unknown samples on every output after reset

   floorplan check of rdc_top: PASS (0 finding(s)); starting utilization 0.537
   spare report of rdc_top: PASS; used spares 10 cells, 258 um2, in c01r06 (3), c01r07 (3), c02r06 (4)
   scan-enable slack, fast: used spares' SCE setup +29.771 ns, hold +0.422 ns
   mask report: PASS

The read_hold test
------------------

The patched testbench runs ``read_hold`` after ``reset_all`` in one run
(``+test=reset_all +seed=10 +then=read_hold``), since the bench keeps to
twelve runs. On release 1.3's RTL (``rtl/`` as locked, with the patched
testbench) the run fails; the first lines, from a Verilator build of the
same files as sign-off's bench:

.. code-block:: text

   [70672.2 ns] then test read_hold
   BENCH FAIL ring_read: read node 4 addr 0x00 returned 0x0000, expected 0x0010 (85402.1 ns)
   BENCH FAIL read_hold_ctrl: node 4 addr 0x00 reads 0x0000, expected 0x0010 (85442.1 ns)
   BENCH FAIL read_hold_window: sweep step 8: head 3 was selected 4 cycles after the bit landed (151042.1 ns)
   BENCH FAIL read_hold_window: sweep step 9: head 1 was selected 5 cycles after the bit landed (157402.1 ns)

On the patched design every run passes, with ``bench_read_hold_held_ns``
26,897 (no segment started for 26.9 us with the bit at 1, where two full
segments' read takes 10.3 us) and ``bench_read_hold_resume_ns`` 79.3. The
mutant check of the ECO configuration caught 27 of 30 (3 proved
equivalent) and 20 of 20 in control logic; its draw held no mutant in the
new logic, which the design review ("Release 1.3.1 review") covers with the
mutants drawn by hand.

Also run, not run, open
-----------------------

* The stricter antenna deck (the kit's deck that counts a diode only where
  it joins the net) found no marker on release 1.3.1's merged top GDS
  (554 s).
* The new paths' slack above is the flow's extraction; sign-off reads every
  path of the top and passed.
* The kit's density rules were not run, since the block has no fill.
