r27: release 1.5, the derivative rdc_top_1k
===========================================

Run r27 of 25 December 2026 built commit e7147c6 from a clean clone with an
empty build folder and an empty home folder: ``make signoff
SIGNOFF_RECORD=--record`` (7,273 s), then ``make
test-layout-checks-bad``, ``make handoff`` and ``signoff run ... --release``
on all six configurations, and the ``read_hold`` hosts of the derivative and
the grade. The run's first pass at those last steps stopped when the
machine's disk filled (every ``--release`` run and the hand-off ended at
once); after old build folders were removed they ran again in the same
checkout and build folder, and their verdicts are below. A first attempt from 64efff4 stopped after 1,815 s, when the
digest check reached the grade's top before the grade's partition views
were made; e7147c6 orders them (no layout or setting changed). The
derivative's final DEF equals that of the development build r26
(``runs/r26_derivative_baseline.rst``), so r26's figures are r27's.

Verdicts
--------

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record
   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rdc_top_metal: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rdc_channel_fast: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top_fast: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rdc_top_1k: 31 passed; not applicable: rebuilt, faults, record
   digests: PASS (0 differ or missing)

   signoff run ... --release
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rdc_top_metal: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rdc_channel_fast: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top_fast: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rdc_top_1k: 32 passed; not applicable: rebuilt, faults

The record check was left to ``--record``, which wrote the derivative's rows
into ``runs/signoff.csv`` and the other rows unchanged. Goals met:
``rdc_top_1k`` power 93.55 mW (at most 96.8), read rate 0.9966 (at least
0.99), hold +0.080 ns (at least 0.05).

From the baseline to the final
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (r26, first run)
     - Final (r27)
   * - setup at placement, worst (sclk; dclk)
     - -1.439 ns (a scan port); +0.118 ns
     - +1.380 ns; +0.126 ns
   * - setup behind the trees, slow (sclk; dclk)
     - +1.607 ns; +1.206 ns
     - +2.280 ns; +1.383 ns
   * - gcell edges over capacity at global route
     - 1,704 (3,274 tracks)
     - 0
   * - setup and hold at sign-off
     - not reached
     - +1.383 ns (slow); +0.080 ns (fast)

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.3
   * - die
     - 2,840.16 by 1,432.62 um, 4,068,870 um2 (ceiling 4,200,000)
     - 3,022.56 by 1,432.62 um, 4,330,199 um2
   * - aspect
     - 1.98
     - 2.11
   * - starting utilization (floorplan check, after the scan swap)
     - 0.523 (band 0.50 to 0.54)
     - 0.537
   * - free rows at the start
     - 400,027 um2
     - 390,850 um2 in two channels

The floorplan check held the die's height, the four partitions and the 39
west and 46 east pins to release 1.3's final DEF and found no north or south
pin over a macro; ``[frozen]`` kept ``ports`` and ``pin_order``.

Worst paths and the SRAM read path
----------------------------------

The block's worst setup path at sign-off is the SRAM read path, +1.383 ns at
the slow corner in func: ``u_sram_1.u_macro`` ``B_CLK`` to ``B_DOUT`` and
into ``u_read_port.capture[100]``, with 0.300 ns of uncertainty and the
macro's setup of 0.324 ns. The plan left about 1.5 ns there. The other
groups at the slow corner: sclk +2.05 ns and rclk +20.6 ns on the flow's
global routes, and in flat timing across the hierarchy +0.708 ns (sclk) and
+1.386 ns (dclk). Worst hold +0.080 ns at the fast
corner.

Cells by class
--------------

Cells / um2 of the routed top (``scripts/growth_report.py``):

.. code-block:: text

   class                  release 1.3 (r22)   release 1.5 (r27)
   synthesized             8314 / 201569       8360 / 202886
   scan (hop buffers)         2 / 15              3 / 22
   tie cells                313 / 2272          161 / 1168
   spares                  1010 / 13691         982 / 13902
   port buffers             156 / 2050          156 / 1655
   electrical repair       2832 / 24770        2209 / 18262
   timing repair            660 / 4656          362 / 2201
   trunk and test clock      64 / 1785           70 / 1949
   clock trees              592 / 9393          441 / 7428
   hold cells              1292 / 12755        1095 / 12311
   antenna cells            302 / 1644          285 / 1551
   total                  15537 / 274600      14124 / 263335

Half the SRAMs halve the tie cells at their pins, and one channel shortens
the wires that electrical and timing repair buffered (-8,963 um2 together).
The clock trees lose 1,965 um2 with four SRAM write clocks instead of eight.

Power
-----

Sign-off's power on the workload at the typical corner:

.. code-block:: text

   part                        release 1.3.1 (r23)   release 1.5 (r27)
   partitions (4 x 20.355)     81.42 mW              81.42 mW
   SRAMs                        0.07 mW (eight)       0.08 mW (four)
   rest of the top             13.17 mW              12.05 mW
   total                       94.66 mW              93.55 mW   (goal 96.8)

The rest of the top takes 1.12 mW less, with fewer clock pins, trees and
repair cells. The SRAMs' share is sign-off's; the datasheets' access
energies would give 1.54 mW for the derivative's (design review, "Release
1.5 review"). Idle power (``scripts/idle_power``): 9.289 mW against 99.683 mW,
9.3% (limit 15%).

The project's checks
--------------------

* Trunk: sclk insertion 2.729 ns (limit 4.6), skew 0.298 ns nominal and
  0.494 ns derated (limit 0.6); dclk skew 0.168 ns over 776 sinks (limit
  0.5).
* Flat timing in func, shift and capture at both corners: met, worst setup
  +0.708 ns, worst hold +0.081 ns.
* Scan shift through all eleven chains (top chains 8, 9 and 10 at 1,243, 772
  and 332 registers); the four-state reset check; the spare report (farthest
  row point 94.8 um); the scan-enable slack (capture hold +0.166 ns at the
  slow corner's worst, +0.182 ns fast); the hold cells by clock pair.
* SRAM address registers: 80 of 80 pins from registers without reset, in
  the synthesized and the routed netlists.
* Mutants: 26 of 30 caught, control 20 of 20; survivors 11, 20 and 25 in the
  partition as argued before, and 19, the inversion of ``u_sram_2``'s write
  enable, argued in the design review.
* Bench: all twelve tests pass, read rate 0.9966; ``read_hold`` passes behind
  each of the twelve other tests of the bench on the derivative (12 of 12
  hosts, resume 79.3 ns after the clear, ``make read-hold-hosts-rdc_top_1k``),
  and again on the grade (12 of 12).
* ``make test-layout-checks-bad``: all 31 cases fail as they should (11 with release 1.3.1's layouts, 10 with the grade's and 10 with the derivative's).
* Hand-off (``make handoff``, 1,013 s): release 1.3.1's 50 files in
  ``build/handoff/``, the grade's 50 in ``build/handoff_fast/`` and the
  derivative's 29 in ``build/handoff_1k/``, every report passing.

Not run: the kit's density rules (no fill), the stricter antenna deck on
the derivative's GDS.

.. image:: r27_rdc_top_1k.png
   :width: 600

The routed derivative (``build/rdc_top_1k/final.png``): the four partitions
west, the four SRAMs in two columns and the logic channel between them.
