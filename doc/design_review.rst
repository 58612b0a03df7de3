Kinoite-RDC design review
=========================

The architecture plan was reviewed from the requirements and the plan alone, by working concrete cases through it, and a second round of cases followed (C1 to C4). Every fix was made to the plan before the RTL was written and is carried into *Kinoite-RDC read channel specification* and *Kinoite-RDC interface*.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - R1
     - Enable registers at trunk latency (about 1.8 ns) were 2.4 ns from the gated flops at about 4.2 ns, against a 0.6 ns skew target, and shift-mode hold into the regions needed about 2 ns of delay. The ungated burst controller had no balanced tree.
     - high
     - No register is clocked at trunk latency. An ungated branch balanced to leaf latency clocks the burst controller, the reset synchronizers and the enable registers placed beside their gates, and each gate latch captures its enable with about 5.8 ns to spare.
     - Trunk report over every sclk sink, and sign-off setup and clock-gating checks on the enable paths in ``func`` and ``shift``.
   * - R2
     - Preliminary decisions taken after the canceller reached the neighbour 15 to 19 cycles late for any alignment delay, and LMS drove the taps to zero.
     - high
     - A short preliminary detector works on the uncancelled sample, and the local sample has an alignment delay of its own.
     - ``test=crosstalk`` (error rate with the canceller on below the rate with it off) and the model comparison of adapted taps.
   * - R3
     - About 47 decisions were still in the pipeline at the last accepted sample, and they either led the next burst or held the gate open.
     - high
     - The pipeline steps in every cycle with a valid bit beside each sample and drains for 72 cycles, releasing from the best state. Only then are the segment and the gate closed.
     - ``test=bursts`` checks one decision per accepted sample, in its own burst.
   * - R4
     - An sclk reset while a closed segment waited could lose it, tear its descriptor or let the writer reuse a buffer being read. A dclk reset near the rise of ``owned`` could make the writer miss it.
     - high
     - The descriptor has no reset, the reader takes a buffer as soon as it sees ``full``, and the loss windows are given in cycles (specification, Resets of one domain).
     - ``test=reset_sclk``, ``test=reset_dclk`` and ``test=reset_all`` reset each domain alone and together, in each cycle of a hand-over, and check the first access after.
   * - R5
     - A 3.0 x 1.5 mm die left the top at 18 to 32% utilization against 52%.
     - high
     - The separate logic column is dropped and the top logic sits in the SRAM channels. The outline is derived at RTL freeze (first estimate 2.9 x 1.45 mm), stating whether 52% or the 2:1 aspect yields if the top stays near 8,000 cells.
     - Floorplan check script at the partition and top levels.
   * - R6
     - The last segment's hand-over stalled once the write gate closed, so the outcome of a dclk reset depended on drum position.
     - medium
     - The write region's gate stays open while any hand-over is in progress.
     - ``test=drain_edge``
   * - R7
     - Ring writes to a stopped partition, or an sclk reset, lost configuration while the rclk copy still read back the written values.
     - medium
     - The rclk copy is the master, with dirty bits copied in order. An sclk reset marks every register dirty, and ``cfg_pending`` opens the gate for the copy.
     - ``test=ring`` and ``test=reset_sclk``
   * - R8
     - The loop count left out the wait in the delay line, which gave 13 to 15 cycles with k up to 4.
     - medium
     - k is limited to 0 to 3, with 1 cycle of gain and 2 of interpolator, so the loop is 9 + k and at most 12 cycles.
     - Channel loop testbench with a phase step at k = 3.
   * - R9
     - ``rd_bits[4:0]`` could not express a last word of 32 bits.
     - medium
     - The field is widened to ``rd_bits[5:0]``, with values 1 to 32.
     - ``test=bursts``
   * - R10
     - Four segments closing together cross separate synchronizers, so the order between heads varied and a bench that checked it failed at random.
     - medium
     - Heads are served round-robin and only the written order within a head is kept (interface, Where requests meet).
     - ``test=workload`` and ``test=bursts`` check per-head order and completeness.
   * - R11
     - Stitching by location could make a synchronizer's first stage feed an unrelated scan input or end a chain.
     - medium
     - Synchronizer stages are stitched back to back and never end a chain. Reset crossings are declared for ``func`` only.
     - Sign-off crossings check after scan insertion, and the floorplan and scan check.
   * - R12
     - The skew budget had no room for the 5% derate on about 3.8 ns of uncommon path (about 0.38 ns).
     - medium
     - Skew is measured as nominal slow-corner arrivals on the extracted layout through the hierarchy, with 0.1 ns between regions and 0.3 ns within one. The trunk report also gives the derated spread.
     - Trunk report
   * - L1
     - Ring latency was counted as six hops for five nodes.
     - low
     - None needed, because the top's input and output stages with the four channel nodes make six rclk cycles.
     - Latency check in ``test=ring``
   * - L2
     - Across the middle channel the south edges of partitions 1 and 2 face each other, so outputs meet outputs.
     - low
     - The top crosses the short in and out pairs there.
     - Top RTL wiring and the pin sides in the floorplan check.
   * - L3
     - Slow-corner hold into the SRAMs reaches 1.2 ns on ``A_DIN`` and 1.38 ns on address and enables, on both ports.
     - low
     - About 900 delay cells are planned for these paths.
     - Sign-off hold at the slow and fast corners.
   * - C1
     - The phase carried from burst to burst could walk to an end of its 0 to 4 window and saturate 0.3 bit off for a whole burst.
     - high
     - At each burst start the fraction is kept and k is set to put the phase between 1.5 and 2.5 samples.
     - ``test=phase`` runs many consecutive bursts whose fractions would walk the phase without the rule.
   * - C2
     - The alignment delay ignored the integer delays, so with k = 3 on one head and 0 on its neighbour the taps missed neighbour bits n-2 and n-3.
     - high
     - k travels with each sample and preliminary decision into a 14-entry neighbour history. Tap i reads entry 10 + delta - i, and the alignment delay is 19 cycles.
     - ``test=crosstalk`` with a different phase on each head, and the model comparison.
   * - C3
     - After a reset of one side, the reader's fixed alternation between the two buffers could send segment n+1 ahead of n.
     - medium
     - The descriptor carries a 2-bit sequence number. The reader takes every full buffer and serves the older first, with no fixed alternation.
     - ``test=reset_sclk`` and ``test=reset_dclk`` check per-head order.
   * - C4
     - An rclk reset alone left the datapath and the master registers disagreeing, and a later sclk reset changed the configuration with no write.
     - medium
     - Dirty bits reset to 1, so an rclk reset copies the defaults across at once. The outcome is stated in the specification, Resets of one domain.
     - ``test=reset_rclk``

After the RTL freeze
--------------------

These were found by verification and layout after the freeze. The RTL changed for none of them except a comment.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - F1
     - The read port delivers three words in five dclk cycles, not one word per cycle as the throughput section said (and not three in four, as its comment said). A word's place in flight frees five cycles after its issue.
     - low
     - None in the design: 1.92 Gb/s is 4.2 times the write rate. The documents and the comment give the rate, and the integration notes the segment rate at which a head can lose a segment.
     - A simulation of the read port alone (854 dclk cycles a full segment) and ``FIGURE buffer_bits_per_cycle`` of the workload run.
   * - F2
     - The Viterbi best-state compare mutant (a bit of the pair-1 metric stuck) was caught only because the golden stimulus was generated with a seed that reached it.
     - medium
     - Directed bursts with two states at the same smallest metric (5 and 7, 2 and 5, 0 and 2), compared with the model decision by decision.
     - ``test=ring``; the mutant is caught for golden seeds 3, 9, 12 and 33.
   * - F3
     - ``sclk_rst_n`` at its minimum of 4 sclk cycles (34.7 ns) is shorter than one rclk period, so it can fall inside the copy or snapshot handshake with rclk.
     - medium
     - None needed: the sclk side's synchronizers and dirty bits restart the handshake, and no write is lost or applied twice.
     - ``test=reset_sclk`` holds the reset for exactly 4 cycles at each sclk edge across both handshakes (74 positions).
   * - F4
     - In ``shift``, tck reached each partition's rclk registers before its sclk registers, and flat timing missed hold by 0.242 ns on paths between the two inside the partitions.
     - medium
     - The partition's two trees end at the same latency, tck reaches the dclk and rclk muxes by repeaters, and the partition's repairs keep 0.35 ns of hold on its paths between the two domains in ``shift``.
     - Flat timing in both modes at both corners (runs r10 to r13).

Mutants that no test kills
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other mutant of the draw is caught (28 of 30 at the partition, 27 of 30 at the top, 20 of 20 in control logic at both).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Why no output can differ
   * - top 24
     - ``phase_sum[17]`` inverted in ``phase_sum > 22'sh3ffff`` (``chan_timing``)
     - The compare is true only when bit 21 is 0 and bits 20 to 18 are not all 0, so bit 17 never decides it. A SAT proof and an exhaustive run over all 2^22 values agree.
   * - top 19
     - ``align_sample`` of the canceller never reset
     - A stale entry moves only beside a valid bit that the reset cleared. The detector gives an invalid sample a branch metric of 0 and the canceller's LMS steps only on valid samples, so the stale value is never used.
   * - top 11
     - ``branch_step`` of the preliminary detector never reset
     - During any sclk reset the top holds every partition's clock gate open, and the register reloads from inputs that the reset holds at 0 on the first edge, so at release it holds the reset value.
   * - partition 12
     - ``dec_data`` never reset
     - As above, it reloads on the first edge of the reset. Before that edge only ``dec_data`` differs, while ``dec_valid`` is 0, and the interface leaves ``dec_data`` undefined then.
   * - partition 31
     - the equalizer's ``history`` never reset
     - As above, its six entries reload from the zero samples within the reset's 4 + 2 edges.

Partition mutants 12 and 31 and top mutant 11 would show only at the partition's own pins while ``dec_valid`` is 0, or with its clock stopped during reset, which the top never does. A bench of the partition alone could reach them, and none was written.

Checked and found sound
-----------------------

* Throughput of 4 bits per sclk cycle (460.8 Mb/s) against 1.92 Gb/s of read capacity (three words in five dclk cycles; the plan counted one word per cycle).
* Segment size.
* SRAM footprint and pin edge.
* SRAM read path at dclk, with about 1.5 ns of slack when the capture registers sit at the macro pins.
* ACS recursion, with about 3 ns of slack at the slow corner.
* Insertion budget of 4.41 ns including the late derate.
* Port budgets counted from the mean register arrival.
* Pins on each edge.
* IR drop split of 1.5% per level.
* Idle power target.

Release 1.1 review
------------------

These findings concern the read-port change of release 1.1 and the ECO that builds it. Each fix is carried into the specification and the integration notes. The covering runs are named here without results, which are recorded with the ECO's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - E1
     - Loading the next descriptor during issue reads a segment twice. Head 0 has buffers 0 and 1 taken and the other heads are idle. A selection made while buffer 0 is still being issued finds it ready and picks it again.
     - high
     - Selection and loading stay after the last issue, as released, at a cost of two cycles between segments (512 words in 514 cycles).
     - The bursts run: behind a stopped reader, a segment of 6 words on head 1 fills every place in flight, so that two short segments of head 0 that follow (20 and 50, 64 and 90, 96 and 32 decisions) are both taken before either is issued. With ``rd_ready`` then at 1, head 0's second buffer is selected while its first is still being read. The scoreboard takes each segment once and in sequence order, and heads 0 and 1 must deliver exactly 6 and 3 segments. Assertions that the selected buffer is never the current one while it is active, nor one that is finishing.
   * - E2
     - A patch of the data cones alone misses the clock gates. Synthesis turns the port register's enable into clock gates, and after ``rd_ready`` is low for five cycles and high for two, the old gate's enable is 0 on the second pop, so one word goes twice and the next is lost. New gates also keep their test enable tied low, and the dclk chain breaks in ``shift``.
     - high
     - The unit of the patch is a register with its clock gate. Gate-enable cones are copied, new gates get ``scan_en`` as test enable, and new flip-flops are swapped for scan flip-flops. Synthesis of the top infers no clock gate in the read port in either release (its note on clock gating counts none), so the patch holds enable multiplexers only. The ECO script still takes a gate as a register and joins its test enable to ``scan_en``.
     - Sign-off equivalence against the patched synthesis. The bursts run reads segments of 16 words on every head with ``rd_ready`` low for 5 to 9 cycles and then high for 2 or 3, on the RTL and on both netlists, and fails unless at least 20 stalls of 5 cycles or more end in two transfers in a row. The scan shift through the dclk chain.
   * - E3
     - Started from the filled layout, the ``[frozen]`` placement check fails on the fillers and on resized cells.
     - medium
     - The ECO starts from the routed database before fill, names new cells with the prefix ``eco_``, buffers or resizes existing cells in place and fills again before the GDS.
     - The frozen check of the ECO's sign-off configuration.
   * - E4
     - The scan shift script compares with the released stitching report and would fail on the longer dclk chain.
     - low
     - The ECO writes its own stitching report.
     - Scan shift on the ECO netlist.
   * - E5
     - No run measures the read rate, because the workload closes a segment per head only every 16,384 sclk cycles.
     - low
     - The overflow run holds ``rd_ready`` low until all eight buffers are full, then high, and prints ``FIGURE read_words_per_cycle``, which must be at least 0.99.
     - The overflow run on the RTL and on both netlists (synthesis and ECO layout).

Seen while the release 1.1 checks were added: run ahead of the exact-window cases of the bursts run, the new checks drew the random generator further, and one exact window of head 2 (132 decisions, no preamble) then came back with 2 decision errors in 124, which the scoreboard rejects. The channel was not changed. The new checks now run after the exact windows, whose noise is then that of release 1.0. The exact-window cases therefore hold for the released noise only, and a weakness of those cases under other noise stays open.

The sign-off mutants of the ECO configuration kill 27 of 30 (control 20 of 20). The survivors are mutants 11, 19 and 24 of release 1.0's top, argued in "Mutants that no test kills". Two of the 30 and one of the 20 control mutants fall in the read port (a capture bit, the release of a segment, and the port register's load in the patched logic), and all three are caught. Mutants drawn by hand on the patched read port (the finishing mask removed or narrowed, selection in the cycle of the last issue, a pick of the finishing buffer when both are ready, a stuck read pointer, six words in flight, a word sent twice after a stall) were run against the new sections of the bench, each alone, and every one fails it. A first version of the queued-segment case let the wrong pick pass, because both short segments were issued whole while ``rd_ready`` was low and head 0 never had two segments queued. The head 1 segment ahead of them closes that gap. These hand-drawn mutants are not part of the sign-off's mutant check.

Release 1.2 review
------------------

These findings concern release 1.2, the top's respin with release 1.1's read port rolled in and its area and power recovered at their causes. Each fix is carried into the specification ("Release 1.2"). The covering runs are named here; their results are recorded with the release run (``runs/``, r18 and r19) and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - G1
     - The first area target was not supported by the listed causes. Release 1.0's classes other than synthesis add 65,739 um2, so the respin lands near 273,700 um2, and a target of 258,000 um2 needed a third of timing repair, which no released figure supports.
     - high
     - The targets are release 1.0's top area and power (262,353 um2, 95.33 mW) with release 1.1's read port. The baseline respin was measured first, each repair class was sized at placement and global route (``flow/sizing.tcl``) before it was cut, and the growth report counts the timing-driven placement's buffers as the electrical repair that the sizing shows them to be.
     - The baseline run (r18) with its growth by class at each stage and the sign-off command's timing and power; the sizing at placement and global route; the growth by class of releases 1.0, 1.1, the baseline and release 1.2 in the release record. The area target is missed by 0.33% (263,215 um2) and stands in ``signoff/pending``.
   * - G2
     - A larger SRAM write-clock lead saves nothing that the skew budget allows: the SRAM pins set the earliest sclk arrival, so more lead adds to the skew almost one for one, and the SRAM inputs are not two thirds of the hold cells.
     - medium
     - The lead stays at release 1.0's 0.3 ns, and the SRAM inputs keep their own hold cells. The tck arrival at the dclk and rclk muxes and at the partitions' rclk ports is padded, as released, until those registers see tck with the ungated sclk registers; the cut of hold cells on crossings was to come from there.
     - The trunk report's nominal and derated sclk skew with the SRAM clock pins as sinks; hold cells by end class and by the stage that added them (``flow/sizing.tcl`` on the routed top) against the baseline. Crossings timed under tck in ``shift`` carry 41 hold cells (539 um2) in the baseline and 29 (362 um2) in release 1.2, against 294 at the SRAM write inputs. The pads stayed as released; what moved tck was the dclk and rclk muxes, which the placer had left at the west margin in release 1.2's first builds and which now stand at the centre of their registers (tck at the ungated sclk, dclk and rclk registers 2.851, 2.805 and 2.824 ns).
   * - G3
     - Cutting the route stage's hold margin contradicted the kept margins: it saves nothing where the route stage pads an end to 0.1 ns, and moves sign-off hold toward zero at the fast corner.
     - medium
     - The flow's hold margins stay as released (0.08 ns at the trees and global route, 0.1 ns after routing).
     - Sign-off hold at the fast corner in ``func`` and ``shift`` (release 1.2: +0.008 ns in both, at an SRAM write data input, against +0.106 ns in release 1.0; a thin margin, listed as open in the README), and hold cells per stage in the sizing report (release 1.2 added none after routing).
   * - G4
     - The power target sat below release 1.0's own figure (95.3 against 95.33 mW).
     - low
     - The target is 95.33 mW.
     - The ``power_mw`` goal of the top's sign-off configuration (release 1.2: 94.79 mW, met).

Found while the respin was built:

* The rolled-in RTL through the released flow moved 47 pins of the east edge (the pin placer places by the netlist) and one SRAM column by a site (the channel width grew with the read port), and its first global route overflowed in the partition stack. The outline, the macro places and every pin are now held to release 1.0's floorplan, and ``scripts/compare_floorplan.py`` finds no difference against the floorplan built at 744d3a3 in a worktree of its own.
* Synthesis inferred no clock gate in the read port because the enables come from registers that the synchronized dclk reset clears (``tools/README.rst``). The capture and buffer words now instantiate ``rdc_clock_gate``. The same reason holds for the 1,044 enabled flip-flops of the other top units (``scripts/enable_report.py``); they were not gated, so their multiplexers (about 19,000 um2 at 18 um2 each) stay, and gating them would change units for a reason that this release's report names but did not measure.
* With the gates in, global route missed hold by 0.097 ns between the two stages of a synchronizer that the ungated sclk tree had put on leaves 0.4 ns apart; the net between the stages takes no buffer. The tree stage now puts a synchronizer's stages on one leaf where the fan-out and the leaf's reach allow (two pairs stayed apart in release 1.2).
* Attempts at the timing and electrical repair that were measured and not kept, each judged at global route or after routing: the timing-driven placement keeping none of its buffers (``-keep_resize_below_overflow 0``): global route overflowed in the channel between the first two partitions; its buffers taken out once it had placed the cells, with the placement's repair buffering again on the legal places: timing and electrical repair fell by 9,100 um2 but hold cells rose by 8,100 um2 (the SRAM write inputs and output ports lost the delay that those buffers gave them) and the routed top came to 265,791 um2; setup repair that spends slack on area: hold missed at the tree stage; repair that gives spare slack to power and area at the tree stage: no cell changed; the placement's repair planning all nets anew: 7,500 um2 more at global route. None of these is in the flow.
* Sizing one buffer at a time overstates what a class can lose together: 2,709 buffers of the baseline's electrical class (22,397 um2) can each go alone at global route with 0.5 ns or more through them, but taken out together they take the delay on which other ends' hold rests, as the attempt above showed.


Release 1.3 review
------------------

These findings concern release 1.3, the full-layer spin of both levels that adds spare cells, times the capture cycle and holds a hold margin at sign-off. Each fix is carried into the specification ("Release 1.3"). The covering runs are named here; their results are recorded with the release runs (``runs/r20_r21_release_1_3.rst``, and ``runs/r22_release_1_3.rst`` for the second) and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - H1
     - Spare groups as first planned stop the flow's own checks: the spare flip-flops with tied clock pins belong to no chain's domain, so the scan ordering, the floorplan check and the scan shift script report them as unchained, ``check_setup -no_clock`` lists their clock pins as unclocked, and one tie cell a group would drive about 32 pins against the fan-out limit of 8.
     - high
     - Every spare cell carries the prefix ``spare_``, which the scan stitch and order, the constraint check, the floorplan check, the scan shift script and the trunk report pass by, each with the reason beside it. Each group has its own tie cells, low and high, at most eight pins each.
     - The flow through placement in CI (``ci-flow``), the floorplan check on the placed and the routed top, scan shift through every chain on both routed levels, the trunk report, and the spare report's structure checks (ties in their group, at most 8 pins, outputs open, clocks tied), which fail on ``tests/cases/spare_report_bad``.
   * - H2
     - The first grid missed its own 100 um rule and its capacity, and the regional gates in the partition gaps had no group near them.
     - high
     - The grid is derived per span of free rows with a 97 um reach: 15 by 4 groups in the partition, 1 by 17 in each logic channel and 1 by 8 in each edge strip at the top, and a group beside each partition's regional gate. The write region's gate stands beside a channel group.
     - The spare report on both routed levels: the farthest distance from a row point to a group, the share within reach of two and the capacity by type near the read port, the burst controller, the ring node, each regional gate and, in the partition, the equalizer, the Viterbi detector and the canceller. It fails above 100 um.
   * - H3
     - Correcting the extraction alone would leave hold where it was, because the route stage repairs hold only below zero on its own extraction, so the last repair of release 1.2 was at global route on estimated wires.
     - high
     - The flow's extraction takes the technology LEF's via resistance (it had a tenth of it), and a hold stage after the route reads sign-off's own parasitics at every corner in every mode and repairs only the ends under 0.055 ns, with sign-off extracting each round's layout again.
     - The ``hold_slack_ns`` goal of 0.05 ns in both levels' sign-off configurations, flat timing's hold margin of 0.05 ns (which fails on ``tests/cases/flat_timing_hold_margin``), the extraction comparison on sign-off's twenty worst hold checks, and the hold stage's report before and after.
   * - H4
     - Capture as first planned would repeat shift, since the scan flip-flops' data pins and the gates' enables are already timed under tck in ``shift``, and with ``test_mode`` at 1 the resets pass their synchronizers, which had crossing entries for ``func`` only.
     - medium
     - ``scan_en`` is free in ``capture`` with its 8 ns budget on tck, each reset has a crossing entry for ``capture``, and the Known limitation on capture is reworded to what each mode times.
     - Sign-off in ``capture`` at both levels (slack, constrained, crossings), the scan-enable tree's worst slack to a scan-enable and a test-enable pin (``scripts/scan_enable_slack.tcl``, which fails on its case), flat timing in ``capture``, and the hold cells that capture alone needs (``scripts/hold_pairs.tcl``).
   * - H5
     - A group's buffer and inverters give about 0.4 ns, where a register that a change puts at an SRAM write input needs up to about 1 ns of hold delay at the slow corner.
     - medium
     - Each group in the top's logic channels holds two delay cells.
     - The spare report's capacity by type near the read port.

Found while release 1.3 was built (``runs/r20_r21_release_1_3.rst``, ``runs/r22_release_1_3.rst``):

* Spares fixed over the global placement and legalized at once displaced the dense west margin's cells by tens of um; the placement's repair buffered 1,007 long wires with 4,488 buffers (741 and 3,147 in release 1.2) and global route overflowed along the gap between the first two partitions. The placement now spreads the logic once more around the fixed groups before the repairs.
* A spare tie net named like its tie cell read as a net without wires in sign-off's parasitics check; the nets have names of their own. The spares' tie nets are held (dont_touch), like the nets between synchronizer stages, so the tree stage gave 38 spare flip-flops a scan-hop buffer; it now passes the spare prefix by.
* dclk's leaves gather at the read port, so the SRAMs' read clock pins hung on leaves up to 1,100 um away: an SRAM clock pin broke its 0.6 ns slew limit, and two registers on a leaf inverter with two SRAM read clocks saw 156 ps against 150. Each SRAM pin's leaf driver now takes the strong size of its kind, and a pin with no leaf with room within reach gets a leaf cell of its own beside the nearest leaf's driver.
* The tree builder, looking at the data paths, split the write region's leaves to three or four sinks in one placement (191 leaf buffers for 704 sinks, against 103 on release 1.2's placement with the same scripts), and the top's power came to 95.73 mW against its goal of 95.33. The trees are balanced by the flow with no skew on purpose, so they are now built without looking at the data paths.
* With the corrected extraction, one end at -0.010 ns had the top's route stage pad 194 ends to its 0.1 ns margin with 810 cells. The route stage no longer repairs hold; the hold stage does, at the ends under 0.055 ns on sign-off's parasitics (507 cells), and an electrical repair after it mends a delay cell's slew at an SRAM data input.
* A partition output with five loads and an antenna cell beside each broke the fan-out limit of 8; such a net now gets a buffer at the pin. One SRAM tie net of eight pins broke the antenna ratio after routing (216 against 200); the SRAMs' tied inputs went to four a tie cell, and then (for r22) to eight of one polarity within 55 um of the pin edge, which routed clean and passed sign-off's antenna check. The placement's repair put 21 buffers between ``tck`` and the dclk mux, past the trunk stage's trace limit of 20; the limit is 64.
* The first release run (r21) left three of the project's checks of the top over their limits. dclk skew was 0.581 ns: three of the read port's buffer-word gates, each moved up its own branch of the tree, found only full nets ahead and stayed 0.25 ns late. sclk skew with the derate was 0.685 ns: one SRAM write clock led its leaf by 0.37 ns, more than the 0.3 ns wanted, and the trunk report failed only on the nominal skew. The routed floorplan check read a starting utilization of 0.541, since four pins a tie cell added 1,865 um2. The gates now hang on feed buffers of their own, grouped by latency, with pads; the write clock's lead is at most 0.2 ns and never more (the plan's range is 0.2 to 0.3 ns); the SRAM ties are bounded by span; the trunk report fails on the derated skew too. Covered by the trunk report and the routed floorplan check on r22's layout (dclk 0.217 ns, sclk 0.375 ns and 0.498 ns derated, utilization 0.537) and by the trunk report's case, which now expects the derated finding.
* A build with those changes alone placed two capture words half in the die's west margin, 2 mm from their SRAMs, and their gated trees came 0.5 ns late (the global placement's routability mode spread the crowded channels). The capture registers now stand at their SRAM pins from before global placement, as the specification has them. Covered by the tree stage's report of each gate's registers (1.25 to 1.44 ns against a target of 1.34 ns in r22) and the trunk report.
* The locked limits' comment on the ``capture`` entry of ``tck`` says ``scan_en`` is at 0. The plan leaves it free with its 8 ns budget, and the configurations follow the plan; the limit itself (period and uncertainty) is the same either way.

Release 1.3.1 review
--------------------

These findings concern release 1.3.1, ``CTRL.read_hold`` wired from spare cells into release 1.3's routed top. Each fix is carried into the specification ("Release 1.3.1") and the flow notes ("Metal-only ECO"). The covering runs are named here; their results are recorded with the release run (``runs/``) and in the README.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A synchronizer clocked from a leaf below one of the read port's word gates never lets the port resume: with ``read_hold`` at 1 no word is loaded, the gate stays shut, and clearing the bit is not seen until a dclk reset. Equivalence would also reject the extra enable.
     - high
     - Each used flip-flop is clocked from a leaf of its domain's tree from the clock mux through repeaters alone; a clock gate ends a branch of that search.
     - The ``read_hold`` run of the patched testbench (set and cleared) on the RTL and, in sign-off's gate-level check, on the ECO's final netlist; sign-off's equivalence check of the ECO configuration against the patched RTL; the trunk report's sink table, which gives each used flip-flop's clock.
   * - J2
     - No leaf at the read port has room for the synchronizer, and no cell may be added: leaves are built to eight loads, the fan-out limit of 8 binds clocks too, and the nearest leaves are full. Stages on two leaves risk hold on the net between them, which takes no hold cell.
     - high
     - Both stages take one ungated leaf with room for two within 100 um, or else a spare leaf driver of the leaves' polarity on a tree net with room, whose arrival the trunk report gives against the dclk skew limit. Every net that gains a pin is checked for room before routing, and the stage fails on a fan-out over 8 and on a broken slew or capacitance limit on its extraction.
     - Sign-off's electrical and hold checks on the ECO layout, the stage's own fan-out and electrical checks, and the trunk report's dclk skew with the new sinks.
   * - J3
     - The checks that pass the spare prefix by would fail or skip the used spares: the spare report fails a driven output and an untied input, the floorplan check's chain walk stops at a spare flip-flop, and the trunk report and the scan checks skip its pins, so the new sinks would never meet the dclk skew limit.
     - high
     - The ECO's connection list names the used spares. The spare report, the floorplan check, scan shift, the trunk report and the scan-enable slack read it and treat a used spare as an ordinary cell; the spare report counts used spares as a class and fails on a wired spare that the list does not name.
     - The spare report, floorplan check, scan shift and trunk report on the ECO layout, and ``tests/cases/spare_report_unlisted``, on which the spare report must fail.

Found while release 1.3.1 was built:

* Held to Metal2 to Metal4, the router took a net that keeps shapes on Metal5 off them whole: the fourth partition's net of ring data bit 4 and dclk's level-3 net at the read port lost their Metal5 wires. Left free, the router added their new branches on Metal5. A net with shapes on the held layers is now passed by where another serves (a leaf with no such shape; the data bit's inverted copy at the ring output stage, through a spare inverter), and a changed net that keeps such shapes is left unheld and judged by the stage's check of the held layers, which fails on any change.
* A tie net whose every load the change took (the two flip-flops' high tie) is removed, and its tie cell stays with its output open, as a free spare's outputs are.
* The sign-off command allows twelve bench runs, and release 1.3's bench has twelve, so the ``read_hold`` test cannot be a thirteenth run. The patched bench takes ``+then=TEST``, which runs a second test after the first, behind all three resets, and the ECO configuration runs ``read_hold`` after ``reset_all``. Behind the ``ring``, ``phase`` and ``crosstalk`` tests the ``read_hold`` test failed on segment data (up to 73 decision errors in 292), and behind ``bursts``, ``overflow``, ``reset_rclk``, ``reset_all`` and ``drain_edge`` it passed. Those three tests change the channels' settings over the ring, and the cause of the failure after them was not isolated; a weakness of the bench's model of settings across a reset of every domain may stand behind it. The cause was found later, in the bench's stimulus and not in the design (see "Release 1.4 review").
* Mutants: sign-off's draw for the ECO configuration held no mutant in the new logic. Of 31 mutants drawn by hand on it, the ``read_hold`` test catches 26. The five survivors are a synchronizer stage with its reset lost or set to 1 (four) and a one-stage synchronizer. After a dclk reset the buffers' own full-flag synchronizers restart as well, so no segment can be selected before both hold stages have taken the master's value, and a reset value of the stages cannot show at the ports; a one-stage synchronizer stays within the 3-cycle window, and only the crossing check judges the stages.
* ``CTRL.read_hold`` shares ``CTRL`` with the head enables, so a write of the enables alone releases a hold; the interface note asks for read, modify and write. The bench's ring model reads ``CTRL`` with five bits in the patched testbench, since the package that holds the mask is not patched.

Release 1.4 review
------------------

These findings concern release 1.4, the 128 MHz grade built beside release 1.3.1 in release 1.3's footprint. Each fix is carried into the specification ("Release 1.4"). The covering runs are named here, and their results go into the grade's release run (``runs/``) and the README.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The power goal left less room than rebuilds of the same RTL vary. A goal of 105.9 mW, release 1.3's goal per sample at 128 MHz, left 0.74 mW over release 1.3.1's 94.66 mW scaled to 105.2 mW. Builds of release 1.3's unchanged RTL at one clock gave 94.64, 94.79, 94.85 and 95.73 mW (r22, r19, r21, r20), and r20 scaled to 128 MHz is 106.4 mW, over that goal before any sizing. The partitions carry 86% of the top's power.
     - medium
     - The goal is at most 107.1 mW, the released goal per sample with the observed spread of 1.2 mW at 128 MHz. The release run records each level's own power against its release 1.3.1 figure scaled to 128 MHz, and the cost of the sizing.
     - The ``power_mw`` goal in ``rdc_top_fast``'s sign-off configuration, and the release run's record of each level's own power against its release 1.3.1 figure scaled to 128 MHz.
   * - K2
     - A correction of the ``read_hold`` patch in ``eco/`` would break release 1.3.1's rebuild. It changes the reference RTL of ``rdc_top_metal``, whose metal-only netlist then fails equivalence and the corrected test, so ``make signoff`` no longer passes release 1.3.1. A correction of the bench alone moves its recorded ``read_hold`` figures past the record check's 2%.
     - medium
     - ``eco/`` stays as release 1.3.1 built it. A correction that the grade needs goes into a patch set of the grade's own (``fast/``), applied after ``eco/`` to the grade's copy, and the RTL with both applied is the grade's equivalence reference. The integration notes name any functional difference between the grades.
     - ``rdc_top_metal`` SIGNOFF PASS with its recorded figures unchanged in the release run. ``make read-hold-hosts-rdc_top_fast``, which runs ``read_hold`` behind every other test of the bench on the grade's design, with ``make test-read-hold-hosts-bad``, on which release 1.3.1's bench must fail behind ``ring``, ``phase`` and ``crosstalk``.
   * - K3
     - The top's starting utilization had 0.3 points left in its band. Release 1.3's top starts at 0.537 against the band's upper end of 0.54 (1,358 um2 of room). The grade synthesizes the read hold from the RTL and the whole top again at a 10% shorter period, and release 1.3's first release run already read 0.541 with its tie cells.
     - low
     - The outline is not derived again. The grade's floorplan check holds the die, the signal pins, the macros and the keep-outs to release 1.3's final DEF and reports the starting utilization, which the specification states after the grade's first synthesis, with the reason that the band belongs to the outline's derivation at RTL freeze.
     - The grade's floorplan check on both levels, which must fail on ``tests/cases/footprint_fast_bad``, and the frozen ``outline``, ``pins`` and ``pin_order`` of both grade configurations.
   * - K4
     - The released layouts had no recorded digests. A script shared with the grade could move release 1.3's layout, and release 1.3.1's frozen check and mask report would still pass, since both compare against the rebuilt release 1.3.
     - low
     - The SHA-256 digests of release 1.3's two final DEFs and release 1.3.1's final DEF, from a build of the main line as released (run r23), are committed, and ``make signoff`` fails when a rebuild differs. The grade's changes are settings of its own levels, apart from three rearrangements of shared files (sclk's period from one clock file per grade, the floorplan stage's named module and fixed partition width, the sign-off settings common to both grades), which leave the released levels' build commands and written constraints unchanged; a rebuild after them gave the recorded digests.
     - ``make check-released-digests`` in every ``make signoff`` (``runs/released_layouts.sha256``), and its case ``tests/cases/released_digests_bad``, on which it must fail.

Found while release 1.4 was built (``runs/read_hold_hosts.rst``):

* The ``read_hold`` failures behind ``ring``, ``phase`` and ``crosstalk`` ("Release 1.3.1 review") come from the testbench. Its sample driver keeps its state across the resets between the two tests of a chained run, and those three tests leave each head's stimulus phase away from 0 (0.3 on every head after ``ring``). The resets return each timing loop to tau = 2.0, and the bench's 1100 preamble does not acquire that phase, since the detector has a false lock near 0.3 sample on that pattern. The first bursts of ``read_hold`` then fail on segment data, and so do bursts after the test's own sclk reset.
* The grade's testbench patch (``fast/rdc_top_tb.sv.patch``) restarts the stimulus and the reader after the resets of a chained run. With it, ``read_hold`` passes behind all twelve other tests of the bench on the grade's RTL, and without it the grade's bench fails behind the same three tests as release 1.3.1's. The bench's dispatcher accepts thirteen tests, so ``read_hold`` has twelve hosts, ``reset_all`` among them.
* Release 1.3.1's RTL and layout need no change. Its own bench patch in ``eco/`` keeps the weakness, which its sign-off does not meet, since it runs ``read_hold`` behind ``reset_all`` only. Counted over every failed segment, its worst is 125 decision errors in 292, where the 73 given in "Release 1.3.1 review" is the worst first failure.

Release 1.5 review
------------------

These findings concern release 1.5, the derivative top ``rdc_top_1k`` with four 1024x32 SRAMs, built beside release 1.3.1 around release 1.3's partition. Each fix is carried into the specification ("Release 1.5"). The covering runs are named here, and their results go into the derivative's release run (``runs/``) and the README.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The power goal priced the larger macros at the wrong corner and left out the spread between builds. The plan first added 0.26 mW from the slow corner's access energies, but sign-off measures power at the typical corner, where the 1024x32 costs 0.42 mW more at 14.4 million words a second. Release 1.3's builds of one RTL spread over 1.09 mW, so a build at r20's end of that spread would give about 96.2 mW against a goal of 95.6 mW.
     - medium
     - The goal is at most 96.8 mW (95.33 + 0.42 + 1.09). The release record gives the macros' power and that of the rest of the top against release 1.3.1's measured 94.66 mW. Release 1.4's record called sign-off's power a slow-corner figure, and ``runs/r25_release_1_4.rst`` now gives it as the typical corner, as the power item of each ``report.json`` reads (``corner typ_1p20V_25C``).
     - The ``power_mw`` goal in ``rdc_top_1k``'s sign-off configuration, and the release run's split of the power.
   * - L2
     - A reset could steer a write into the segment being read. With one macro a head, address bit 9 alone separates the writer from the reader's segment, and it came from the packer's registers with reset. An asynchronous sclk reset shortly before an ``A_CLK`` edge could flip it while ``A_MEN`` was still high, since ``MEN`` needs up to 0.97 ns of setup at the slow corner and each pin carries about 1 ns of hold cells. The word would land in a segment that must be delivered whole. Neither the zero-delay testbench nor timing analysis sees the case.
     - medium
     - Every address bit of both ports, bit 9 included, comes from a register without reset that loads only with an access. Only the enables carry the reset, so a write at an sclk reset can be lost only in the writer's own segment, which that reset discards.
     - The structural check ``scripts/check_sram_address.py`` (``make sram-address-rdc_top_1k``) on the synthesized and routed netlists, which must fail on ``tests/cases/sram_address_bad``. The RTL's assertion ``segment_owner`` at each macro's write port (``rdc_sram_2p_1k``), which every bench run carries and which must fire on ``tests/cases/segment_owner_bad`` (``make test-segment-owner-bad``).
   * - L3
     - CI would miss its aim of 20 minutes with no plan for it. ``make ci`` took 1,101 s with fourteen parts at release 1.4, and the derivative adds a top bench and a synthesis with early sign-off.
     - low
     - CI records each part's time. The grade's and the derivative's function and early parts run as two streams side by side (``ci-side-by-side``), each part's sign-off command on three jobs.
     - The CI time in the README.
   * - L4
     - The derivative's sign-off configuration would carry the 512x32 macro, since it includes the common top file that named it and included files only add entries. The claim that the partition is reused as built went further than the digest check, which held release 1.3's and release 1.3.1's final DEFs only. With ``[frozen]`` keeping no pins, nothing judged the east pins' heights.
     - low
     - Each top's configuration names its own SRAM macro. The digest file gains release 1.4's two final DEFs and the partition's abstract, three timing views and GDS (its record dates taken as zero), each written the same in runs r22, r23, r24 and r25. The floorplan check holds the west and east pins at release 1.3's heights.
     - The digest check in ``make signoff``, with its case ``tests/cases/released_digests_bad``, and the derivative's floorplan check with its case ``tests/cases/derived_floorplan_bad``.

Found while release 1.5 was built (``runs/r26_derivative_baseline.rst``, ``runs/r27_release_1_5.rst``):

* The first layout of the derived outline overflowed global routing in the 30 um channel between the first two partitions and in the die's west margin (1,704 gcell edges over their adjusted capacity by 3,274 tracks, against 151 and 153 in release 1.3's top), and one antenna on ``rclk`` stopped the stage. Global placement had put the ring node's registers that feed the first partition (``first_*``) at the west edge of the core, just outside the soft blockage over the partitions' stack, which starts at the partitions' halo; legalization moved them into the channel between the first two partitions, so the ring input ports and the ring chain crossed the stack. A soft blockage over the west margin as well kept them in the logic channel, and the next run routed with no edge over capacity. Release 1.3's top has the same registers in that channel, with less traffic beside them.
* The read port's two capture words of a head now take one SRAM's read data, which the flow's placement of capture registers at the pins skipped for a pin with two loads. They stand at the pin one above the other. Spare groups planned beside them moved up to 20 um into the channel in a first build and broke the 100 um reach, so the derivative plans its spares with a reach of 94 um. The trunk stage fixed the dclk mux on a spare cell in one build; it now moves such a cell to the nearest clear place first. Neither change moves a released layout, which the digest check confirmed.
* Sign-off's bench may not reach inside the design, so the ownership check is an assertion in the SRAM wrapper and not in the testbench. Sign-off's mutants run on a synthesized netlist without the RTL's assertions, and one of them survives: ``u_sram_2.wr_en`` inverted (mutant 19). The inversion makes the macro write with a cycle's delay, from the address and data registers, which hold their values between writes, and keeps writing the last word again while no write is asked for. The words read out stay correct unless two writes fall on consecutive sclk edges (a close one cycle after a word completes), which no bench test produces, and the rewrites of a taken segment's last word carry its own value. In an RTL simulation of the workload test with the inversion written into a copy of ``rdc_top_1k``, the assertion fired 676 times and failed the run, while the bench's own checks passed. No bench test for the consecutive-write case was added; it is listed as open. The other three survivors (11, 20, 25) are the partition's mutants argued under "Mutants that no test kills".
* Sign-off reads the four 1024x32 SRAMs at 0.081 mW on the workload at the typical corner, against 0.070 mW for release 1.3's eight 512x32, far under the 1.13 and 1.54 mW that the datasheets' access energies give at 14.4 million words a second. The goal's 0.42 mW for the macros was therefore not drawn on. The cause of the difference in sign-off's macro power was not looked into.

Release 1.6 findings
--------------------

These faults were found in the RTL of every configuration after release 1.5 (rdc_channel, rdc_top with release 1.3.1's patches, the 128 MHz grade and ``rdc_top_1k``). Each fix is carried into the specification ("Release 1.6") and the patch set ``fix/``, and every level is laid out again. The covering runs are named here, and their results go into the release run (``runs/``) and the README.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - M1
     - After an sclk reset alone, the burst controller opened a head's window as soon as the top's own copies had landed (about 1.3 us), while the partition's copies came back until about 8 us. A segment detected with the partition's default configuration was delivered as data, with nothing counted or flagged.
     - high
     - After an sclk reset a head's window opens only once that partition's synchronized ``cfg_pending`` has been seen at 1 and has fallen. Copies in traffic never hold a window.
     - ``test=reset_sclk_config`` (chained behind ``reset_sclk``): three sclk resets, the last 520 cycles ahead of its edge so that heads 2 and 3 open a window in the wait too. It fails on release 1.5's RTL (heads 0 and 1 after each reset, 21 to 33 wrong decisions in 288 after the first two, and head 2 after the third) and kills the mutant of head 2's wait.
   * - M2
     - The canceller took delta from the heads' integer delays k alone. At tau 1.97 (k 1, f 31) and 2.0 (k 2, f 0) the same bits sat one tap apart, so a head at the reset phase, whose k flips with loop noise, split the neighbour's taps and left 3% to 7% wrong decisions.
     - high
     - The neighbour buses carry the 7-bit phase register, and delta is the rounded difference of the two heads' phases. The k that travelled with each sample is gone.
     - ``test=crosstalk_phase`` (chained behind ``phase``), which fails on release 1.5's RTL with 2,930 wrong decisions in 95,648. The model comparison's case ``phase_offsets``, whose neighbour phases change in every cycle.
   * - M3
     - The top's copy index and data were cleared by ``rclk_rst_n`` while the sclk side could still load them from a request already in its synchronizer. In silicon the reset reaches the bits at different times, so a mix of old bits and 0 could land, for example head enables that software never set.
     - medium
     - Index and data have no reset, as the partition's held copy already had none.
     - The reset-domain crossing check ``scripts/reset_crossing.tcl`` on every level's synthesized netlist, which lists ``u_ring_node.copy_index`` and ``copy_data`` on release 1.3.1's top and must fail on ``tests/cases/reset_crossing_bad``. A simulation cannot show this fault.
