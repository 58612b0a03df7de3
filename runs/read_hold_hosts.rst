read_hold behind every other test of the bench
==============================================

Runs of 25 December 2026 on the working tree of 02e6e8f. Release 1.3.1's
bench runs the ``read_hold`` test as the second test of the ``reset_all``
run (``+then=read_hold``), because sign-off allows twelve bench runs and
release 1.3 already has twelve. Behind ``ring``, ``phase`` and
``crosstalk`` the test failed on segment data. We ran it behind every other
test of the bench and found the cause in the testbench, not in the RTL.
Every figure below comes from sign-off's bench check, except the trace and
one trial, which the simulator gave.

Hosts
-----

The bench's dispatcher (``run_test``) accepts thirteen test names, so
``read_hold`` has twelve hosts: ``workload``, ``idle``, ``bursts``,
``crosstalk``, ``ring``, ``overflow``, ``reset_sclk``, ``reset_dclk``,
``reset_rclk``, ``reset_all``, ``drain_edge`` and ``phase``. Eleven were
planned, leaving out ``reset_all``, which already hosts the test in the
release's bench. We keep ``reset_all`` as the reference host. Twelve runs
is exactly sign-off's limit, so all hosts go into one bench run of a
generated configuration, with each host's seed taken from release 1.3.1's
bench.

Cause
-----

The testbench's sample driver keeps its own state across the resets that
come between the two tests of a run, and the stimulus phase is part of
that state. ``ring`` (in its identical-heads part), ``crosstalk`` and
``phase`` move each head's stimulus phase away from 0 and leave it there:

.. code-block:: text

   ring        0.3 on every head
   crosstalk   0.25, 0.75, 0.25, 0.75  (head 0 locked at k 2 f 8 for phase 0.25 ...)
   phase       0.156, 0.625, 0.500, 0.250  (head 2 ends at k 2 f 15, stimulus phase 0.500)

The reset of every domain puts each channel's phase accumulator back at
tau = 2.0 with its integrator at 0 (specification, "Timing recovery").
From there the loop must acquire the stimulus phase on the burst's own
preamble. The bench writes a 64-bit 1100 preamble and compares from the
ninth decision with no error allowed, but the specification states that
the detector has a false lock near 0.3 sample on a 1100 preamble. The
first burst of ``read_hold`` therefore fails on every head whose phase is
not near 0. Behind ``ring`` the loop has then moved, the recentring keeps
the fraction, and the next bursts pass, until the test's own sclk reset
puts tau back at 2.0 and its last round fails again. Behind ``crosstalk``
and ``phase`` heads also fail in later bursts (head 2 of ``phase``, at
0.5, in 10 bursts), until the bench stops at its limit of 25 failed
checks. A trace of head 0's accumulator behind ``ring`` (a monitor in a
copy of the bench, not committed):

.. code-block:: text

   time (ns)  event                                tau    integrator  stimulus
   602002     resets of every domain, read_hold
   611866     first burst starts                   2.000     0        0.300
   614470     first burst ends (segment fails)     1.392  -285        0.300
   646742     next burst starts (passes)           2.352  -293        0.300
   908436     sclk reset of the test's own step    2.000     0        0.300
   937982     last burst ends (segment fails)      1.523  -202        0.300

The sign-off bench shows the same two places behind ``ring``:

.. code-block:: text

   [602002.1 ns] then test read_hold
   BENCH FAIL segment_data: head 0: segment of 300 decisions matches no expected segment; next is head 0
     burst 54 part 0 (300 to 300 decisions), best offset 6 gives 14 errors in 292 (615731.3 ns)
   [949362.1 ns] read_hold sclk reset: heads 0 1 2 3 started, the first 79.3 ns after the bit fell
   BENCH FAIL segment_data: head 2: segment of 300 decisions matches no expected segment; next is head 2
     burst 130 part 0 (800 to 800 decisions), best offset 9 gives 125 errors in 292 (959511.3 ns)

The other nine tests never move the stimulus phase, and behind them the
test passes. In a trial copy of the bench that only put the phase back to
0 between the tests (in the simulator), ``ring``, ``phase`` and
``crosstalk`` passed as hosts. Nothing else that these tests leave behind
matters, neither the ring agent's register model (no ring read or
reset-value check failed), nor the identical tapes that ``ring`` leaves,
nor the hold logic. Only ``segment_data`` and ``segment_missing`` failed,
and every host that completed gave the same resume figure of 79.3 ns. The
figure of "up to 73 decision errors in 292" in the design review ("Release
1.3.1 review") is the worst of the first failures (``phase``, head 2).
Counted over every failure the worst is 125.

Fix
---

The RTL needs no change, and neither does release 1.3.1's layout. The
grade's patch ``fast/rdc_top_tb.sv.patch``, applied after ``eco/``, gives
the bench a ``restart_stimulus`` step, which the chained path calls right
after the reset of every domain. It puts back the tape as first drawn
(a copy is kept at the start of the run), phase 0 with no pending phase
steps, no crosstalk, noise, held, directed or background samples, no
pending valid runs or head-switch edges, and the read agent's ready
pattern at always ready. The second test then starts as it would in a run
of its own. The bench's first test and every run without ``+then`` are
unchanged, so the release's other runs behave exactly as before.

The cases ``tests/cases/read_hold_after_ring``, ``read_hold_after_phase``
and ``read_hold_after_crosstalk`` each give a host's plusargs and the
finding that release 1.3.1's bench must show on it.

Results
-------

Columns: release 1.3.1 (``eco/`` sources, sclk 8.68 ns), the 128 MHz
grade with its fix (``eco/`` then ``fast/``, sclk 7.8125 ns), and two
controls, the fix at 8.68 ns and the grade's period without the fix.
Decision errors are those of the host's worst segment, out of 292
compared decisions, with the number of failed segments. A run stops after 25
failed checks, so the counts behind ``crosstalk`` and ``phase`` are cut
short.

.. code-block:: text

   host        seed  release 1.3.1          grade, fixed   fixed, 8.68 ns   grade, not fixed
   workload      1   pass                   pass           pass             pass
   idle          2   pass                   pass           pass             pass
   bursts        3   pass                   pass           pass             pass
   crosstalk     4   FAIL 122 in 292 (14)   pass           pass             FAIL 123 in 292 (13)
   ring          5   FAIL 125 in 292 (9)    pass           pass             FAIL 124 in 292 (14)
   overflow      6   pass                   pass           pass             pass
   reset_sclk    7   pass                   pass           pass             pass
   reset_dclk    8   pass                   pass           pass             pass
   reset_rclk    9   pass                   pass           pass             pass
   reset_all    10   pass                   pass           pass             pass
   drain_edge   11   pass                   pass           pass             pass
   phase        12   FAIL 87 in 292 (13)    pass           pass             FAIL 83 in 292 (13)
   hosts passing     9 of 12                12 of 12       12 of 12         9 of 12

Every passing host printed ``FIGURE read_hold_resume_ns 79.3``. The period
changes nothing in the verdicts, and the fix makes the difference.

Commands
--------

The Makefile did not include ``flow/read_hold_hosts.mk`` yet, so make was
given both files. The patched copies of release 1.3.1 and of the grade were
current and were not made again (``-o``). The grade's run read its own
design description with the sources under ``build/fast/src``. An earlier
run on the target's fallback, release 1.3.1's description with a copy of
the grade's sources and its sclk period, gave the same 12 of 12.

.. code-block:: text

   make -f Makefile -f flow/read_hold_hosts.mk -o build/eco/src/applied read-hold-hosts-rdc_top_metal   (fails, 9 of 12, 102 s)
   make -f Makefile -f flow/read_hold_hosts.mk -o build/fast/src/applied read-hold-hosts-rdc_top_fast    (12 of 12, 103 s)
   make -f Makefile -f flow/read_hold_hosts.mk -o build/eco/src/applied test-read-hold-hosts-bad         (every case fails as it should, 102 s)
   python3 scripts/read_hold_hosts.py --name rdc_top_metal_fixed --seeds designs/rdc_top_metal.json \
       --design designs/rdc_top_metal.json --sources build/eco/src=build/read_hold_hosts/fast_src \
       --include signoff/rdc_top.limits.toml --include signoff/rdc_top.common.toml
   python3 scripts/read_hold_hosts.py --name rdc_top_fast_unfixed --seeds designs/rdc_top_metal.json \
       --design designs/rdc_top_metal.json --period sclk=7.8125 \
       --include signoff/rdc_top_fast.limits.toml --include signoff/rdc_top.common.toml

Each table is ``build/read_hold_hosts/NAME/hosts.rst``. Nearly all of a
run's time is the bench's build, and the longest of the twelve runs (idle) takes about 6 s.

Not checked
-----------

* Only the bench check ran. Coverage, mutants and the gate-level runs of
  the grade's configuration were not run with the fix.
* ``read_hold`` after a non-zero stimulus phase, with the loop acquiring
  on a preamble that can acquire it, is not a case of the bench. The
  test checks the read port, and the fix keeps it at phase 0.
