r15: release 1.0
================

r15 took a fresh clone of commit e13c841 with an empty build folder. ``make signoff`` synthesized, placed and routed both levels, ran the sign-off command whole on each and then the project's own checks, in 46 minutes. ``make handoff`` then wrote the 34 hand-off files, and ``signoff run signoff/NAME.toml --release`` ran on each level with its own output folder.

.. code-block:: text

   SIGNOFF PASS rdc_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   handoff: 34 files written, and every report passes
   SIGNOFF PASS rdc_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults   (--release)
   SIGNOFF PASS rdc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults   (--release)

The record check found every figure of both levels within its tolerance of r14 (18 of 18 items at each level), so the figures of r14 stand for the release. The lock check had no locked folder beside the clone, so it was not applicable. The project's own checks on the same layouts gave:

.. code-block:: text

   sclk insertion 2.745 ns (limit 4.6), skew 0.262 ns (limit 0.6), between the regions' means 0.042 ns; dclk skew limit 0.5 ns
   idle 11.262 mW, full load 102.171 mW, ratio 11.0% (limit 15%)
   shift  fast   tck                29.064       0.000      0.107       0.000

Scan shift returned its pattern through all eleven chains after exactly their lengths, and the four-state check found no control output unknown after reset. Both release runs note that the kit's extra DRC rules were not run, since the sign-off command leaves them out of a release above 10,000 cells. The density rules were not run.
