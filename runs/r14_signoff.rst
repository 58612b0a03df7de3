r14: the whole sign-off at the new outline
==========================================

r14 ran the sign-off command whole on the partition and then on the top, on commit 942da59 (the layouts of r13 with the ECO stage of 71f0d7b and the testbench of 942da59), with ``--record``. Both levels pass, with the die-area goals.

.. code-block:: text

   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rdc_channel
     - rdc_top
   * - die (um2), goal
     - 563,904, at most 575,000
     - 4,330,199, at most 4,400,000
   * - starting and routed utilization
     - 57.99%, 63.8%
     - 51.93%, 67.1% of the free core
   * - setup and hold slack (ns)
     - +1.027, +0.094
     - +1.549, +0.106
   * - lines and branches covered
     - 97.7% and 97.1%
     - 98.6% and 97.8%
   * - mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power (mW, typical corner, workload)
     - 20.26
     - 95.33
   * - IR drop
     - 0.020%
     - 0.089%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (30,048 instances, 15,783 nets)

Before r14, a run of the top's slack and electrical checks had failed on the ECO's own hold cells:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 6 pins over; worst hold13424/X 369.5 fF (at most 300)

The ECO stage had repaired the electrical limits before it added hold cells. It now repairs them last, and a net held between synchronizer stages (which takes no buffer) gets a larger driver. The final stage now fails on any broken limit.

The project's own checks on the same layouts:

* trunk report on the sign-off parasitics: sclk insertion 2.745 ns (limit 4.6), skew 0.262 ns (limit 0.6; 0.464 ns with the derate on the uncommon path), dclk skew 0.049 ns (limit 0.5). The write region spreads 0.251 ns because the SRAM write clocks lead their leaves.
* the stricter antenna deck on the top's GDS (partitions and SRAMs merged): no marker.

Not run: the kit's density rules, since the block has no fill.

.. image:: r14_rdc_top_routed.png

.. image:: r14_rdc_channel_routed.png
