Kinoite-RDC read channel specification
======================================

Kinoite-RDC is the playback read channel of a four-head helical-scan HD tape deck. Each head delivers one 8-bit sample per cycle of the 115.2 MHz sample clock while it is on tape. The channel normalizes the gain, recovers timing with an interpolator, equalizes to the EPR4 target (1 + D - D^2 - D^3), removes azimuth crosstalk from the adjacent heads and detects the bits with an 8-state Viterbi detector. The decisions are packed into 32-bit words, written into segment SRAMs and read out by the deformatter over a 32-bit valid/ready port.

The block is built in IHP SG13G2 as two levels. The channel partition ``rdc_channel`` is hardened once and placed four times (``u_channel_0`` to ``u_channel_3``, head order). The top ``rdc_top`` holds the burst controller, the packers, the eight segment buffers and their ownership logic, the read port, the register ring node, the clock muxes, the regional clock gates and the reset synchronizers.

Port and register details that a user needs are in *Kinoite-RDC interface*. This document gives the behaviour, the pipeline and every number that verification uses.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``sclk``
     - 8.680 ns (115.2 MHz)
     - the partitions and the buffer write region, each behind its regional gate, and the burst controller ungated
   * - ``dclk``
     - 10.0 ns
     - SRAM read ports, read-side control and the read port
   * - ``rclk``
     - 40.0 ns
     - the register ring node in the top and in every partition
   * - ``tck``
     - 40.0 ns
     - every register in ``shift`` and ``capture``, through one clock mux per clock at the top

The three functional clocks are asynchronous to each other. In the functional mode ``func`` the inputs ``test_mode`` and ``scan_en`` are 0. In the scan shift mode ``shift`` both are 1, ``tck`` drives every register, and every clock gate is held open by its test enable (``scan_en``). In the capture mode ``capture`` (from release 1.3) ``test_mode`` is 1 and ``tck`` drives every register as in ``shift``, while ``scan_en`` is left free: the tester switches it between shift and capture cycles, so its tree to every scan-enable and test-enable pin is timed on ``tck`` with the 8 ns input budget of the other test ports. Setup uncertainty is 3% of each period and hold uncertainty 50 ps in every mode.

Each reset (``sclk_rst_n``, ``dclk_rst_n``, ``rclk_rst_n``) is active low, asserted asynchronously and released through a two-stage synchronizer in its own domain in the top. The partitions receive ``sclk_rst_n`` and ``rclk_rst_n`` already synchronized. In ``shift`` and ``capture`` the synchronizers are bypassed by ``test_mode``.

* A reset must be held low for at least 4 cycles of its own clock. The bench applies every reset at exactly this length.
* The logic leaves reset on the second rising edge of its clock after the pin rises. Inputs sampled up to and including that edge are ignored. The first transfer that is taken is the one sampled on the third rising edge.
* No port accepts a transfer while the logic behind it is in reset. ``rd_valid`` and ``ring_out_valid`` are 0 during their domain's reset.

The effect of a reset of one domain alone is given under `Resets of one domain`_.

Channel partition
-----------------

One sample enters per sclk cycle while the head is on tape, and one decision leaves for every accepted sample. A sample is accepted when ``sample_valid`` and ``on_tape`` are both 1 at the partition's input register. The pipeline steps in every cycle while the partition's clock runs, and a valid bit travels beside each sample with a fixed delay. The timing recovery never skips or repeats a sample.

Numbers
~~~~~~~

All samples are two's complement. ``sat8`` saturates to -128 to 127. ``round_shift(x, n)`` is ``(x + 2^(n-1)) >>> n`` with an arithmetic shift. The equalized scale places the EPR4 levels 0, +-2 and +-4 at 0, +-32 and +-64.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cycles
   * - input register
     - ``sample_data``, accepted valid
     - 1
   * - ``chan_gain``
     - sample times gain, saturating
     - 1
   * - delay line
     - wait of k cycles (integer delay 0 to 3)
     - k
   * - ``chan_interp``
     - 4-tap interpolator at fraction f
     - 2
   * - ``chan_equalizer``
     - ``EQ_TAPS``-tap FIR
     - 3
   * - ``chan_timing``
     - slicer, timing error, loop filter and phase register
     - 2
   * - ``chan_prelim``
     - preliminary 8-state detector on the equalized sample
     - 11
   * - boundary
     - sender's output register and receiver's input register
     - 2
   * - ``chan_canceller``
     - alignment delay, then tap sum and subtract
     - 19 + 2
   * - ``chan_viterbi``
     - 8-state detector on the cancelled sample
     - 36
   * - output register
     - ``dec_data``, ``dec_valid``
     - 1

The timing loop runs from the input register through gain, the wait in the delay line, interpolator, equalizer and slicer to the phase register, so its length is 1 + 1 + k + 2 + 3 + 2 = 9 + k cycles. The worst case (k = 3) is 12 cycles, which is the stability limit. The coefficient lookup for a new phase is part of the interpolator's first stage. The count includes the input register, so with its capture edge as the first, the phase register changes on the twelfth edge at k = 3. The channel loop testbench measures the count with a phase step at k = 3.

The valid bit bypasses the delay line wait. A sample captured by the input register on edge 0 therefore leaves its decision on ``dec_data`` and ``dec_valid`` after edge 64 (1 + 2 + 3 + 19 + 2 + 36 + 1). The data of that decision belong to the sample that entered k + 1 + EQ_TAPS/2 cycles earlier (6 at tau = 2.0 with 7 taps). The first k + 1 + EQ_TAPS/2 decisions of a burst therefore hold samples from before the burst, and the last k + 1 + EQ_TAPS/2 accepted samples of a burst give no decision of their own. The count of decisions equals the count of accepted samples exactly.

Gain (``chan_gain``)
~~~~~~~~~~~~~~~~~~~~

``y = sat8(round_shift(x * g, 8))``, where g is the 10-bit unsigned gain (256 is unity). The gain register is 16 bits, with the gain in its upper 10 bits. When ``CTRL.gain_adapt`` is 1 and the slicer reports a valid sample with a nonzero level d, the register moves by ``2^GAIN_MU`` against the sign of the slicer error e times the sign of d, and is then clamped to 0x1000 to 0xFFFF, gains of 64 to 1023 (also when e is 0). A copy of the ``GAIN`` register loads the gain unclamped (its 10 bits into the upper bits, the lower 6 bits cleared). Note that a signal at half amplitude can lock the gain falsely on a preamble, because its levels of 4 land on 2.

Interpolator (``chan_interp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line holds the last 7 gain outputs, w[0] newest (the gain output register) to w[6] oldest. The phase is tau = k + f/32, with k the integer delay (0 to 3) and f the fraction (0 to 31). The output is

``z = sat8(round_shift(c0(f)*w[k] + c1(f)*w[k+1] + c2(f)*w[k+2] + c3(f)*w[k+3], 6))``

so a larger tau selects an earlier instant. The coefficients are cubic Lagrange weights for the point that lies f/32 of the way from w[k+1] to w[k+2], scaled by 64 and rounded to the nearest integer (halves upward):

* ``c0 = round(-f (f - 32) (f - 64) / 3072)``
* ``c1 = round((f + 32) (f - 32) (f - 64) / 1024)``
* ``c2 = round(-(f + 32) f (f - 64) / 1024)``
* ``c3 = round((f + 32) f (f - 32) / 3072)``

At f = 0 they are 0, 64, 0, 0. The coefficients are computed at elaboration by a constant function.

Equalizer (``chan_equalizer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``q = sat8(round_shift(sum over j of c[j] * z[n - j], 7))`` for j from 0 to ``EQ_TAPS - 1``, with 10-bit signed coefficients (128 is unity). The default coefficients are 128 at the centre tap (j = ``EQ_TAPS / 2``, rounded down) and 0 elsewhere. ``EQ_TAPS`` is 7 (see `Sizes`_), and the RTL accepts 7 to 13.

When ``CTRL.eq_adapt`` is 1 the coefficients adapt by sign-sign LMS on every valid sample: ``acc[j] -= 2^EQ_MU * sign(e) * sign(z[n - j])``, where the 16-bit accumulator holds the coefficient in its upper 10 bits, saturates at its signed limits, and the z values are the ones that produced the sample whose error e is used. A zero sign gives no step. The error is formed from the equalizer's own output register, one cycle ahead of the slicer register. A ring write of a coefficient replaces the accumulator (lower 6 bits cleared) on the edge at which its copy lands, the LMS step of that coefficient on that edge is dropped, and the products use the new value from the next cycle.

The sclk-side copy bus (``cfg_write``, ``cfg_addr``, ``cfg_data``) is registered, and the units load on the next edge. ``cfg_data`` carries the value as a ring read returns it, sign-extended where the field is signed.

Timing recovery (``chan_timing``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first stage slices q to the nearest level index d in -2 to 2 (thresholds at -48, -16, 16 and 48, and a sample exactly on a threshold goes to the level nearer zero). The slicer error is ``e = q - 32*d``. The Mueller-Muller timing error is ``te = q[n-1]*d[n] - q[n]*d[n-1]``, which is positive when the sampling instant is late.

The second stage holds the phase accumulator P, an 18-bit unsigned number with tau = P / 2^16, so k is P[17:16] and f is P[15:11]. On each valid sample with ``CTRL.timing_adapt`` set:

* ``I = I + ((te << 8) >>> LOOP.ki)``, a 20-bit signed integrator
* ``P = P + ((te << 8) >>> LOOP.kp) + I``

P uses the new value of I. I saturates at its 20-bit limits. P saturates at 0 and at 2^18 - 1, and a step whose unclamped sum leaves that range sets the sticky bit ``STATUS.phase_sat``. Invalid samples leave P and I unchanged, and the timing error uses the q and d of the last valid sample, held across invalid cycles and bursts. P resets to tau = 2.0 and I to 0. The reset value of ``LOOP`` (kp 4, ki 10) acquires from a phase error of 0.3 sample within 500 samples on a preamble of repeating 11110000 bits. Beyond about 0.37 sample the timing error on that preamble changes sign, and the loop settles at a false lock half a sample off. The detector has a false lock near 0.3 sample on a preamble of repeating 1100 bits, so that pattern is not used to acquire.

At the start of each burst, in the cycle in which the input register first sees ``on_tape`` high, the phase is recentred. The fraction f is kept and k is set to 2 if f is below 16, or to 1 otherwise, so that tau lies between 1.5 and 2.5 samples. This avoids a phase that wanders to an end of the window over many bursts and sticks there. The recentring takes effect on the edge after that capture, in place of the loop's step of P in that cycle, and keeps P[15:0]. The integrator is kept and still steps.

Preliminary detector (``chan_prelim``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The preliminary detector works on the equalized sample before cancellation, so the exchange between neighbours is not a loop. It is an 8-state EPR4 detector with the same trellis and branch metrics as the main detector, and register-exchange survivors 8 deep. Its output bit is the oldest survivor bit of the state with the smallest path metric. It emits its decision and a valid 11 cycles after q. Each partition sends these to both neighbours through an output register, together with its phase register (k and f, 7 bits), and the neighbour takes them through an input register.

Crosstalk canceller (``chan_canceller``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each neighbour side (n and s, named by the partition's R0 edges) the canceller keeps a 14-entry history of the neighbour's decisions with their valid bits. Entry 0 is the boundary input register itself and entries 1 to 13 are stored, so with 13 cycles from q to entry 0 and 19 of alignment the aligned bit is entry 6 + delta. A valid decision reads as +1 for a 1 and -1 for a 0, and an invalid one as 0. The own sample q is delayed by 19 cycles. Tap i (0 to 7) of a side multiplies history entry ``10 + delta - i``, where entry 0 is the newest. delta is the difference of the two heads' phases tau, own minus neighbour, rounded to the nearest whole sample (a half rounds up) and limited to -3 to 3. The tap inputs of cycle t take both phases as the phase registers held them in cycle t - 3: the own phase passes two registers, the neighbour's its output register and the boundary input register, and the offset is registered once. Tap 0 then meets the neighbour bit 4 positions before the aligned bit and tap 7 the bit 3 positions after it, and the neighbour bit stays on its tap while either phase moves by a fraction of a sample, also where k steps. Where the difference lies near a half sample, phase noise moves the neighbour bits between two adjacent taps.

``r = sat8(q_delayed - round_shift(sum of tap_n[i]*b_n[i] + tap_s[i]*b_s[i], 2))``

with 8-bit signed taps. With ``CTRL.cancel_en`` at 0 the output is ``q_delayed`` itself. While ``CTRL.cancel_en`` and ``CTRL.cancel_adapt`` are both 1, each tap adapts by sign-error LMS: ``acc[i] += 2^CANCEL_MU * sign(e_r) * b[i]``, where ``e_r = r - 32*slice(r)`` with the slicer of ``chan_timing``, and the 14-bit accumulator holds the tap in its upper 8 bits and saturates at -8192 and 8191. The step is made in the cycle in which r is present, with the tap inputs that produced r. When no entry of a side is valid, every tap input of that side is 0. A copy of ``CANCEL_N[i]`` or ``CANCEL_S[i]`` uses bits [7:0] and replaces only that tap's step. The partitions at the ends of the stack have one neighbour, and their other side reads as invalid, with phase 0.

Viterbi detector (``chan_viterbi``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state is the last three bits, with a[n] in bit 0 and a[n-2] in bit 2. A branch for the new bit a[n] (+1 for a 1, -1 for a 0) expects ``16 * (a[n] + a[n-1] - a[n-2] - a[n-3])``. The branch metric is ``(r - expected)^2 >> 4``, and 0 when the sample is invalid. Because ``(r - 32L)^2 >> 4`` equals ``floor(r^2 / 16) - 4Lr + 64L^2`` for every level L, the term ``floor(r^2 / 16)`` is common to all branches of a step and is left out, which changes no decision. The add-compare-select is a one-cycle recursion on 13-bit modulo path metrics (the metrics stay within 2,432 of each other and a state's two candidates within 2,552), with the branch metrics registered ahead of it, so no normalization is needed.

Survivors are exchanged 32 deep. The trellis steps in every cycle, so invalid samples inside a burst also use up survivor depth. A tie between two predecessors goes to the one whose oldest state bit is 0. The best state is the lowest-numbered state among those with the smallest metric, found by a pipelined compare tree. The decision leaving in cycle t is bit 31 of the best state's survivor, with the metrics and survivors taken right after the step for the input of cycle t - 5, which decides the input of cycle t - 36. At reset the survivors hold the state's own three bits as their newest bits. The preliminary detector is built the same way with depth 8 and no input register, and its decision in cycle t belongs to the input of cycle t - 11.

Drain
~~~~~

When ``on_tape`` falls the partition keeps running for 72 cycles, which covers the 65 edges from the input register to the output register. During the drain the samples are invalid, the detectors run on zero branch metrics and release their last survivors from the best state, and the loops and LMS hold. Only after the drain does the burst controller close the segment and then the gate, so every accepted sample leaves exactly one decision in its own burst, and no valid is left high behind a stopped clock.

Register ring
-------------

The ring is unidirectional and runs on rclk. A frame has ``valid``, ``write``, ``ack``, ``node[2:0]``, ``addr[7:0]`` and ``data[15:0]``. It passes the top's input stage, the four channel nodes in head order and the top's output stage, one register each, so every frame returns exactly 6 rclk cycles after it entered, and frames may follow each other in every cycle. Channel h is node h (from its ``node_id`` input) and the top is node 4. The top performs its own accesses in its output stage.

A node acts on a frame whose ``valid`` is 1, ``ack`` is 0 and ``node`` is its own. For a mapped address it performs the access and sets ``ack``. A write stores ``data``, and a read replaces ``data`` with the register's value. A frame for an unmapped address, a write to a read-only register or a frame for another node passes unchanged.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Every register that the sclk side uses has its master copy in the rclk register file, with a dirty bit. A ring write sets the dirty bit. The rclk side copies the lowest-numbered dirty register across (index and data held stable under a four-phase request and acknowledge, each through a two-stage synchronizer), clearing its dirty bit when the copy starts. Index and data have no reset, so an rclk reset cannot change them while the sclk side may still take them. A write during the copy sets the bit again, so writes at the full ring rate are never lost and the last value written always arrives. Copies are made in order whenever the partition's clock runs.

* Every dirty bit resets to 1, so a reset of rclk alone copies the default values to the sclk side.
* An sclk reset clears the sclk-side copies and raises a flag that the rclk side sees through a synchronizer. It then marks every register dirty, so the datapath gets its configuration back without software.
* Copies go in address order: ``CTRL``, ``GAIN``, ``LOOP``, ``ADAPT``, ``STATUS_CLEAR``, the equalizer coefficients, then the north and south canceller taps. While the synchronized flag is high, every register stays dirty.
* A partition with dirty registers, a copy request or acknowledge in flight, the flag raised or a snapshot wanted or in progress drives ``cfg_pending``, which resets to 1. The burst controller then opens that partition's gate until the copy is done. The top's own configuration is copied in the same way to the burst controller, which is never gated.
* A ring read returns the rclk master copy. Adapted values (gain, phase, LMS coefficients) and status counters are read from a snapshot of the sclk side. A write to ``SNAPSHOT`` requests one, ``SNAPSHOT.busy`` reads 1 until it has been taken, and the snapshot registers then hold values captured in one sclk cycle.

Top
---

Burst controller (``rdc_burst``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The burst controller runs on the ungated sclk branch. It registers ``head_switch`` and measures the drum period as the count of sclk cycles between rising edges (24 bits, saturating). For each head it keeps a window:

* On an edge of ``head_switch`` of the head's polarity (``WIN_CFG.falling``), the delay counter loads ``WIN_DELAY``.
* When the delay expires, the window opens, or stays open, and the length counter loads ``WIN_LENGTH``.
* When the length expires, the window closes.

Both counts are in units of 16 sclk cycles. An edge registered on sclk edge c opens the window on edge c + 1 + 16 * ``WIN_DELAY``, and it stays open for 16 * ``WIN_LENGTH`` cycles. A length of 0 opens no window. A delay that expires in the cycle in which the head's next edge reloads it still opens the window, and the edge starts a new delay. ``on_tape`` of head h is its open window while ``CTRL.head_enable[h]`` is 1. With a delay of 0 and a length longer than the drum period, a head stays on tape continuously.

After ``on_tape`` falls, the controller counts the 72-cycle drain and then asks the head's packer to close its segment. A window that opens again during the drain drops it, and the segment goes on with the new burst and closes after the drain that follows the later window. After an sclk reset a head's window opens only once its partition has its configuration back: the partition's ``cfg_pending``, which is 1 from the reset until its copies are done, must have been seen at 1 and then at 0 through the controller's synchronizer. A window due before then does not open, and the head's next edge starts one as usual. Copies in traffic never hold or close a window. The five regional gate enables are:

* partition h: ``on_tape``, its drain, or its ``cfg_pending`` (through a synchronizer)
* write region: any head on tape or draining, a packer with a close in progress, or any buffer hand-over in progress (``full`` raised, or ``owned`` seen and not yet dropped)

An enable keeps its gate open for 4 cycles after its last reason. The controller forms each enable one cycle ahead in a request register (``partition_request[h]``, ``write_request``), and the enable register (``enable_partition[h]``, ``enable_write``) copies it through wire alone. ``on_tape`` and ``close_request`` are registered once more in the same way, so they keep their relation to the enables, and the first gated edge of a burst already samples ``on_tape`` high. ``on_tape`` therefore rises and falls one sclk cycle after the head's window. A busy flag of a packer or buffer reaches the write gate one cycle later than a head's reason, so the write gate stays open 5 cycles after the last busy cycle.

Each enable register is a leaf of the ungated branch, placed beside its gate, and the gate's own latch captures it through an inverter, because the register resets to 1 (every gated region is clocked during an sclk reset).

Packers (``rdc_packer``)
~~~~~~~~~~~~~~~~~~~~~~~~

Each head's packer takes one decision per valid and packs them into 32-bit words, bit 0 first. A segment holds up to 512 words (16,384 decisions). It closes when it is full, or when the burst controller asks after the drain and at least one decision is held. A partial last word is written with its unused bits at 0. At close the packer writes the descriptor: word count (1 to 512), bit count of the last word (1 to 32) and a two-bit sequence number that counts the head's closed segments.

A segment starts in a free buffer of the head's two, the one not used last if both are free. If neither is free, the head's decisions are dropped up to the next segment boundary (16,384 decisions or the end of the burst), and the head's overflow counter counts one lost segment. Lost segments take no sequence number.

Segment buffers and ownership (``rdc_segment_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each head owns two 512x32 two-port SRAMs (``u_sram_<head>_<0 or 1>``). Port A writes on the gated sclk of the write region, and port B reads on dclk. Ownership of each buffer is a four-phase level handshake:

1. The writer closes the segment and raises ``full``.
2. The reader sees ``full``, copies the descriptor and raises ``owned``.
3. The writer sees ``owned`` and drops ``full``.
4. The reader has read the last word and sees ``full`` low, and drops ``owned``.
5. The writer sees ``owned`` low, and the buffer is free.

A buffer is free for the writer only when its state is idle and its synchronized ``owned`` is 0. The descriptor is data without reset, written at close and stable until the buffer is reused. Each flag crosses through a two-stage synchronizer.

Read port (``rdc_read_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader takes every full buffer as soon as it sees ``full``. It keeps the segments that it has taken in a queue for each head, oldest sequence number first, and serves the heads round-robin among those that have a taken segment, starting after the head served last. Within one head, segments leave in the order written. The round-robin runs over the taken segments, and when a segment is taken depends on the synchronizers, so the order between heads is free.

The words of a segment leave in address order. ``rd_first`` marks word 0, ``rd_last`` the last word, and ``rd_bits`` is 32 on every word but the last, where it gives the descriptor's bit count (1 to 32). ``rd_head`` names the head. Once ``rd_valid`` is 1 the port holds its data until ``rd_ready`` is 1, except across a dclk reset. Release 1.1 keeps the word order, these fields and the round-robin between heads.

A word is issued to the SRAM address register, and the SRAM's read data are valid one cycle later. They go into a capture register at the macro pins and then to the port register. The place that a word holds counts as free only on the edge after its pop, so the loop from issue to a free place is five dclk cycles. The read data are valid for one cycle only, and no stall may reach the SRAM. Every word in flight must therefore have a register to wait in when ``rd_ready`` falls.

.. list-table::
   :header-rows: 1

   * - Read port
     - Release 1.0
     - Release 1.1
   * - words in flight, at most
     - 3
     - 5, the length of the loop
   * - registers that hold them
     - capture register, port register and a one-word skid
     - port register and a four-word buffer behind it
   * - issue with ``rd_ready`` at 1
     - three words in every five cycles
     - one word in every cycle of a segment

``rd_ready`` goes only into the port's registers and the in-flight count in both releases, and its input budget is unchanged in release 1.1.

A segment is selected and its descriptor loaded after the last word of the previous segment has been issued, in both releases. This costs two cycles without issue between segments. The next segment is not selected during issue. The buffer being read counts as finishing only from the issue of its last word, and a selection made before that finds it still ready and reads its segment a second time. The buffer is released (``read_done``) when its last word is in the SRAM output stage, in both releases.

Throughput
~~~~~~~~~~

With all four heads on tape every cycle, 4 decisions per sclk cycle (460.8 Mb/s) go into the buffers. In release 1.0 the read port delivers three 32-bit words in every five dclk cycles while ``rd_ready`` is held at 1 (1.92 Gb/s), 4.2 times that. The workload run prints ``FIGURE buffer_bits_per_cycle``, the bits delivered for the samples accepted in its steady window divided by the window's sclk cycles, which must be 4.0.

In release 1.1 a full segment takes 512 cycles of issue and the two cycles of selection and loading. Full segments queued back to back then give 512 words in 514 dclk cycles with ``rd_ready`` at 1, which is 0.996 words per cycle or about 3.19 Gb/s. The overflow run holds ``rd_ready`` at 0 until all eight buffers are full, then at 1, and prints ``FIGURE read_words_per_cycle``, which must be at least 0.99.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What survives
   * - ``sclk_rst_n``
     - the partitions' pipelines and loops, the burst controller (every head off tape until its partition has its configuration back), the packers, the segment being written, every closed segment that the reader has not yet taken, the overflow counters and the drum period
     - segments that the reader has taken, which are read out whole, and the rclk master registers, which are copied across again
   * - ``dclk_rst_n``
     - every segment that the reader owns, every word in flight and any transfer on the read port
     - closed segments that the reader has not taken, which it takes after the reset
   * - ``rclk_rst_n``
     - the ring stages and every master register, which return to their defaults and are copied to the sclk side (every head is then disabled)
     - the datapath, whose configuration changes only when the defaults arrive

A segment whose hand-over is in flight at a reset is delivered whole or discarded:

* A segment that closed less than 3 dclk cycles before ``sclk_rst_n`` was asserted may be delivered whole or discarded. One that closed earlier has been taken and is delivered whole.
* A segment taken less than 3 sclk cycles before ``dclk_rst_n`` was asserted may be delivered whole after the reset or discarded. One taken earlier is discarded.

A segment's buffer is released at ``read_done`` while the last words of the segment are still in flight. A dclk reset after that point drops them, so the segment ends without ``rd_last``. Up to five words of the tail can be lost this way in release 1.1, and up to three in release 1.0.

Because the reader orders each head's segments by sequence number and keeps no fixed alternation between the two buffers, a reset of either side alone never changes the order of a head's segments.

Clock trunk
-----------

The sclk pin feeds the test clock mux (``u_sclk_mux``) and a root buffer, which stand at the west margin beside the pin. Repeaters bring ``tck`` to the mux along the south and west margins. Trunk buffers placed by script run along the west margin and east along the three channels between the partitions to the four partition gates (``u_sclk_gate_0`` to ``u_sclk_gate_3``), each placed at its partition's sclk pin. The middle channel continues east across the first SRAM column to the write region gate (``u_sclk_gate_wr``), which stands with its enable register at the trunk's end, on the west side of the first logic channel at the height of the middle channel. A sixth branch, ungated, starts from a tap beside the write gate and feeds the burst controller, the sclk side of the ring node, the reset synchronizer and the write region's enable register. Each partition's enable register is clocked by a leaf of its own, fed from the trunk's end at its gate. Every ungated leaf is balanced to the same latency as the gated regions.

The clock tree builder works below the write gate and on the ungated branch. The script balances the trunk so that every regional gate sees the same arrival. Once the trees are built, it delays each early region below its gate, or at its tap, until the regions' mean leaf latencies agree. A partition's latency inside is taken from its timing view at the slew at its clock pin, or from flat timing once the partition is routed.

The SRAMs' clock pins are not put on a macro tree of their own. Each ``A_CLK`` joins the nearest leaf net of the write region's tree, and each ``B_CLK`` the nearest leaf net of the dclk tree. In ``shift``, ``tck`` reaches the sclk registers through the sclk trunk, and the test inputs of the dclk and rclk muxes are delayed so that ``tck`` reaches the registers of all three domains at the same mean latency. Shift then needs no hold repair between the domains.

No register is clocked at trunk latency, because every sclk register is a sink of the skew target. Each enable register is a leaf of the ungated branch placed beside its gate, and the gate's own latch captures the enable. The enable path then has the period less the trunk's share of the latency, 8.68 - 0.26 - (4.2 - 1.8) - 0.2, which leaves about 5.8 ns for a clock-to-output and a short wire. The enable register takes its input from the burst controller's request register through wire alone, a path between two leaves with the full period.

.. list-table::
   :header-rows: 1

   * - sclk segment at the slow corner
     - Budget
   * - pin, test mux and root buffer
     - 0.4 ns
   * - trunk to a regional gate
     - 1.4 ns
   * - regional gate
     - 0.4 ns
   * - partition tree or write region tree
     - 2.0 ns
   * - insertion (target 4.6 ns)
     - 4.2 ns
   * - skew between regions and within a region (target 0.6 ns)
     - 0.1 ns and 0.3 ns

Insertion and skew are the nominal arrival times at the slow corner on the extracted layout, from the sclk pin to every flip-flop and SRAM clock pin, through the hierarchy. The trunk report gives them at each regional gate and at the sinks of each region, and also gives the spread with the 5% derate on the uncommon path (about 0.38 ns on 3.8 ns), which is why the nominal budget leaves 0.2 ns. dclk skew is held to 0.5 ns over the SRAM clock pins, the capture registers and the read port.

The SRAM read path is the tightest at dclk. B_CLK to B_DOUT is about 6.6 ns at the slow corner, so B_DOUT goes straight into capture registers at the macro pins. Hold into the SRAMs is large on both ports (up to 1.2 ns on A_DIN and 1.38 ns on the address and enables at the slow corner), and about two delay cells per pin are expected.

Floorplan
---------

The partitions are strips stacked north to south in head order along the west edge, so each takes its sample bus straight from the west pins and sends decisions east. Channels between them are 30 um wide. Orientations are R0, R0, MX and MX, so the sclk pins of partitions 1 and 2 face the middle channel and those of partitions 0 and 3 face the outer channels. A partition routes Metal1 to Metal4 and carries its grid on Metal5 and TopMetal1, with supply pins on TopMetal1.

The eight SRAMs (685.49 by 219.77 um, all pins on one long edge) lie east of the partitions in four columns of two, turned so that the pin edges of columns 0 and 1 face one vertical logic channel and those of columns 2 and 3 another. A head's two buffers face each other at the same height, heads 0 and 2 across the first channel and heads 1 and 3 across the second. The write and read registers sit at the pins in these channels, which also hold the packers, the burst controller toward the south and the ring node toward the north. The burst controller's four partition request registers are placed together in the middle of the first logic channel at 0.4 of the die's height, so that the wires to the four gates are balanced. The read port sits at the east edge.

The top routes Metal1 to Metal5. Its grid is TopMetal1 and TopMetal2, joined to the partitions' TopMetal1 pins from TopMetal2 and to the SRAMs' Metal4 supply pins through Metal5 stripes and via stacks. Static IR drop is split as 1.5% in the partition and 1.5% at the top.

The starting utilization is 58% in the partitions and 52% of the top's free area, with an aspect of about 2:1. The first estimate was a die of about 2.9 by 1.45 mm with strips of about 1,800 by 330 um.

Outline
~~~~~~~

The starting utilization is the one that the floorplan is made with: the synthesized cells with their scan flip-flops over the free core, with no allowance for trees, hold buffers or repair. The free core is the area of the rows that the macros and their halos leave (10 um around a partition, 20 um around an SRAM). What the layout adds after the floorplan shows in the routed utilization, which each run records. The floorplan check holds the start to its target within 2 points.

Partition:

* The synthesized cells take 274,847 um2 and the scan flip-flops add 41,760 um2, so 316,607 um2 at 58% need a core of 545,874 um2.
* The strip is 330 um high, so that four strips and three 30 um channels fill the top's height. Its 85 rows (321.3 um) then need 1,698.96 um, rounded up to whole sites as 1,699.2 um.
* Core 1,699.2 by 321.3 um (545,953 um2, a start of 57.99%), die 1,708.8 by 330 um (563,904 um2, 2% under the limit of 575,000 um2).

Top:

* Height. Four strips and three channels take 1,410 um and the two rows of turned SRAMs with their halos between them 1,411 um. With 10 um margins north and south the die is 1,432.62 um (whole rows). The margins are narrow because rows above and below the partition stack lie far from the logic channels.
* Width. The west margin (30 um), the strips, the gap to the first SRAM column (40 um, both halos), the four SRAM columns (219.77 um each), the gap between the two middle columns (40 um) and the east margin (30 um) take 2,727.9 um. The two logic channels, each between two facing SRAM pin edges, take the rest.
* The top's synthesized cells take 170,958 um2 and its scan flip-flops add 31,992 um2, so 202,950 um2 at 52% need 390,288 um2 of free core. The channels come out at 147.2 um (107.2 um between the halos), with a free core of 390,850 um2 (a start of 51.93%).
* Die 3,022.56 by 1,432.62 um (4,330,199 um2, 1.6% under the limit of 4,400,000 um2), core 3,012.96 by 1,425.06 um, an aspect of 2.11:1.
* Release 1.2 keeps this outline, the pins in their places and order, and the macros' places (see `Release 1.2`_). Its synthesized cells take 173,536 um2 with the clock-gated read port, and the scan flip-flops 33,908 um2, so it starts at 53.1% of the same free core (207,444 um2); the floorplan check, which counts the cells after the scan swap, reads 52.4%.

The rows between and around the partitions count as free core but carry only the sclk trunk, the regional gates with their enable registers, and buffers of the wires that pass there. A soft placement blockage keeps the top's logic out of them. About a third of the top's free core lies there, so the logic channels themselves are fuller than 52%.

Test
----

Every register is on a scan chain. Each chain stays within one functional clock domain, and the stages of a synchronizer are stitched one after the other and never end a chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Registers
   * - ``scan_in[0]`` to ``scan_out[0]``
     - partition
     - sclk domain
   * - ``scan_in[1]`` to ``scan_out[1]``
     - partition
     - rclk domain
   * - ``scan_in[2h]``, ``scan_in[2h+1]``
     - top
     - chains 0 and 1 of partition h
   * - ``scan_in[8]``, ``[9]``, ``[10]``
     - top
     - the top's own sclk, dclk and rclk registers

The RTL declares the scan ports and ties the scan outputs to 0. The flow swaps the flip-flops for scan flip-flops and stitches the chains by location.

Verification
------------

The top-level testbench is self-checking and is written from this document. Its runs are listed in *Kinoite-RDC design review* against the findings that they cover. A separate channel loop testbench measures the timing loop count.

The channel partition also has a cycle-based reference model with one class per unit. At every sclk edge each unit computes its next state from the register values ahead of the edge, so every register placed here has a counterpart in the same cycle. The model comparison drives ``rdc_channel`` alone in the simulator from a stimulus file with one line per cycle, runs the model on the same file and compares in every cycle:

* ``dec_valid``, and ``dec_data`` where valid
* ``nbr_n_out_*`` and ``nbr_s_out_*``, with the phase compared in every cycle and the decision where valid
* the equalized sample q and the cancelled sample r where valid, and the phase k and f, read from inside the partition

At the end of each case a snapshot is read over the ring and compared. A ring write lands at a cycle set by the synchronizers, so the harness reports the cycle in which each copy lands and the model applies it at the next edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Purpose
   * - ``epr4_clean_phase03``
     - clean EPR4 burst at fractional phase 0.3 after a preamble
   * - ``epr4_noise``
     - gain of 0.85 and 3 LSB rms noise
   * - ``crosstalk_cancel``
     - crosstalk and decisions from both neighbours, canceller adapting
   * - ``delay_drift``
     - frequency offset that moves k from 2 to 0 within the burst
   * - ``eq_adapt``
     - echo channel with the equalizer adapting
   * - ``two_bursts``
     - signal between bursts, recentring that changes k, drain
   * - ``config_loads``
     - copies of every loaded register landing while the loops adapt
   * - ``tie_rules``
     - constant samples, where the detector tie rules decide
   * - ``phase_offsets``
     - fixed canceller taps against neighbour phases that change in every cycle, so that delta takes every value, halves and both limits

The model fixes these details, which the RTL follows:

* The input register takes ``sample_data`` in every cycle.
* The equalizer slices its own output and steps 3 edges after the products it belongs to. The gain steps on the edge after the slicer register, and the canceller on the edge after r.
* The canceller forms the tap sum, rounded, in the first of its two cycles with the taps in effect then, and the second cycle only subtracts and saturates.
* A landing copy of ``CTRL``, ``LOOP`` or ``ADAPT`` takes effect from the cycle after the copy bus presents it.

The model also has a four-partition view, wired as the top wires the neighbour buses. It gives the expected results of the testbench's golden phase (in the ``test=crosstalk`` run): 7,000 cycles of samples on all four heads with different phases, echoes, crosstalk, noise, clipping spikes and gaps in valid, with every adaptation on and every copied register written to a value other than its reset value. The testbench compares every decision of every head and every snapshot register with the model, bit for bit, through the ports alone. This works because a partition whose inputs are zero and invalid settles to a fixed state after reset, so the chip's idle cycles and gate timing do not change the result. The stimulus and the expected values are generated by a script of the project from the model and committed with it.

The model does not cover the top's buffering against the RTL. Its packer and read-order classes give per-head segment streams, and the top-level testbench checks the same rules on its own.

RTL freeze
----------

The RTL is frozen at commit 04e9765, the last change to ``rtl/``, on which both levels have passed the sign-off command's whole run. The outline derived from it is in `Outline`_: a partition die of 1,708.8 by 330 um (core 1,699.2 by 321.3 um) and a top die of 3,022.56 by 1,432.62 um (core 3,012.96 by 1,425.06 um). A first outline, made with allowances for growth, gave larger dies (1,963.68 by 330 um and 3,365.28 by 1,474.2 um) and was replaced. From here on, every change to the RTL names the report, review finding or failing test that calls for it.

Sizes
-----

``EQ_TAPS`` was set at the first synthesis to come nearest the planned 17,000 cells per partition. The partition synthesized to 17,662 cells at 7 taps, 19,772 at 10 and 22,160 at 13 (slow-corner library, 8.68 ns), so each tap adds about 700 cells and ``EQ_TAPS`` is 7. The centre tap is then j = 3, and the group delay of the default equalizer adds 3 cycles to the phase-to-phase delay of the timing loop. The ring node is larger than its estimate of 1,000 cells (about 2,600), because it holds a 261-bit master register file and two 245-bit snapshot banks. The top is compared with its estimate of 12,000 cells in the runs table.

Release 1.1
-----------

Release 1.1 raises the read rate that release 1.0 kept (*Kinoite-RDC design review*, "After the RTL freeze", F1), and the change was reviewed in the same document under "Release 1.1 review". It changes only ``rdc_read_port``, as described under `Read port (rdc_read_port)`_ and `Throughput`_, and it is built as a functional ECO on the released top. The partition, the SRAMs, the pins, the outline, the clocks and the constraints do not change.

The released RTL, testbench and flow scripts stay as they are, so the build still rebuilds release 1.0. The RTL and testbench changes are patches in ``eco/``, which the Makefile applies to a copy under ``build/eco/src``. The layout ECO starts from the released top's routed database before fill and puts in what the patched RTL synthesizes to. The unit of the patch is a register together with its clock gate. The gate-enable cones are therefore copied with the data cones, and the read port's clock gates are replaced by the patched ones with their test enables on ``scan_en``. The steps of the ECO and its own sign-off are given in *Kinoite-RDC integration notes*, "Release 1.1".

The four-word buffer of 42-bit words takes 168 flip-flops, and its pointers and count 7 more, in place of the 43 of the one-word skid. Synthesis of the patched top gives 9,898 cells and 2,336 registers, against 9,397 and 2,204 in release 1.0. It infers no clock gate in the read port in either release, so the buffer's enables are multiplexers. The cones that the patch copies hold 1,078 cells, more than the 400 that were planned, because each buffer bit and each bit of the port register takes a multiplexer.

Release 1.2
-----------

Release 1.2 is the top's next full-layer spin: release 1.1's read port and testbench are rolled into the RTL and the bench, and the top is built again from synthesis, with its area and power brought back toward release 1.0's at their causes (*Kinoite-RDC design review*, "Release 1.2 review"). The partition's RTL and layout, the wrappers, the outline, the pins and their order, the partition and SRAM places, the clocks, the modes, the constraints and the limits stay as released, so chip integration sees the same block.

* Roll-in. The patches of release 1.1 are applied to ``rtl/rdc_read_port.sv`` and to the top's testbench as release 1.1 applied them, and ``eco/`` is empty. The ECO's method stays in the flow for a next late change.
* Outline and pins. The channels keep release 1.0's width (147.15 um as its derivation gave it) instead of growing with the read port, and every signal pin takes its place from a list generated from release 1.0's floorplan. Left to the pin placer, 47 pins of the east edge moved with the larger read port.
* Read-port clock gating. Each of the eight capture words and the four buffer words has an ``rdc_clock_gate`` of its own, opened by its load condition, with its test enable on ``scan_en``; ``rdc_top`` passes ``scan_en`` to the port. Synthesis had inferred no gate there in either earlier release, because the enables come from registers that the synchronized dclk reset clears (``tools/README.rst``). The 424 capture and buffer flip-flops now load without a multiplexer and take no clock while they hold. The other units' enabled registers (ring node 474, burst controller 264, the read port's control 154, segment controllers 152) keep their multiplexers; they are reported by ``scripts/enable_report.py`` and were not gated in this release.
* Clock trees. The tree builder is also given the nets behind dclk's own gates, and a synchronizer's later stage joins the clock leaf of the stage before it (the nets between the stages take no buffer, so their hold rests on the clock alone).
* Repair classes. The growth by class counts the timing-driven placement's buffers as electrical repair, which is what the sizing of each repair buffer at placement and global route showed them to be. The flow's hold margins (0.08 ns at the trees and global route, 0.1 ns after routing) and the SRAM write clock's lead of 0.3 ns stay as released.

Targets of release 1.2, in the top's own sign-off configuration beside the locked limits: top cell area at most 262,353 um2 and top power on the workload at most 95.33 mW (release 1.0's figures), and a read rate of at least 0.99 words per dclk cycle. The setup slack of the top may fall, but not below zero in any scene. The measured figures, the growth by class against releases 1.0 and 1.1 and what limits each class are recorded with the release run (``runs/``) and summarized in the README.


Release 1.3
-----------

Release 1.3 is a full-layer spin of both levels that prepares the base layers for metal-only changes, times the capture cycle and holds a hold margin at sign-off (*Kinoite-RDC design review*, "Release 1.3 review"). The RTL, the testbench, the outline, the pins and their order, and the partition and SRAM places are release 1.2's, so chip integration sees the same block.

Spare cells
~~~~~~~~~~~

Each level carries groups of spare cells on a grid over its standard-cell rows, so that a later change of about twenty gates and four flip-flops anywhere in the block costs the metal masks only. A group holds the cells that a small fix needs.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - In a group
     - Partition netlist
     - Top netlist
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 2,009 (12.3%)
     - 1,437 (16.0%)
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - 2
     - 1,477 (9.1%)
     - 581 (6.4%)
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - 2
     - 1,171 (7.2%)
     - 468 (5.2%)
   * - AND-OR-invert
     - ``sg13g2_a22oi_1``
     - 1
     - 2,240 a22oi, 1,010 a21oi, 408 a221oi
     - 1,411 a22oi, 336 a21oi, 53 a221oi
   * - OR-AND-invert
     - ``sg13g2_o21ai_1``
     - 1
     - 1,649 (10.1%)
     - 802 (8.9%)
   * - XOR
     - ``sg13g2_xor2_1``
     - 1
     - 2,093 XOR and XNOR (12.8%)
     - 223 (2.5%)
   * - 2:1 multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 155 (1.0%)
     - 6 (0.1%)
   * - buffer, drive 4
     - ``sg13g2_buf_4``
     - 1
     - 296 buffers (1.8%)
     - 572 (6.3%)
   * - reset scan flip-flop
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 2,877 flip-flops (17.7%), scan flip-flops after the swap
     - 2,336 (25.9%)
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 2, in the top's logic channels only
     - none
     - none

The netlist figures are the synthesized netlists' cells by function (``scripts/cell_census.py``). The mix follows them with two differences. The AND-OR-invert is the two-by-two ``a22oi``, the most used one at both levels, and with one input tied high it also stands in for the ``a21oi``. The multiplexer is rare in the netlists but is kept, because the usual late change selects between two values and a multiplexer does that in one cell. The delay cells serve hold at the SRAM inputs, which need up to about 1 ns at the slow corner with the write clock's lead of 0.2 to 0.3 ns; a group's buffer and inverters give about 0.4 ns.

Each group's inputs go to tie cells of its own, at most eight pins on a tie cell: every input low, but the flip-flops' ``RESET_B``, which is tied high so that a flip-flop taken into a change without a reset keeps that pin as it is. Outputs are left open, and the flip-flops' clock pins are tied low. The spares sit on no clock tree and in no scan chain, and every spare cell's name begins with ``spare_``.

The grid is set by the distance that a change's wire may run: every point of a level's standard-cell rows lies within 100 um (Manhattan) of a group's centre, and most of it within 100 um of two groups. The flow lays the grid over each span of free rows (rows less the macros and the placement blockages) of width w and height h with n_c = round(w / 113.28 um) columns and n_r = ceil(h / (2 (97 um - w / 2 n_c))) rows of groups at the centres of that division, which keeps 3 um of the 100 um for the group's own extent and legal places.

* Partition: one span, the core of 1,699.2 by 321.3 um. The grid is 15 by 4 groups at 113.28 by 80.33 um, whose farthest point is 56.6 + 40.2 = 96.8 um from a centre.
* Top: the rows outside the partition stack's soft blockage are the west margin (15.4 um wide), the two logic channels between the SRAM columns (107 um each) and the east edge (5.5 um), each over the core's height of 1,425 um. That gives 1 by 8 groups in each edge strip and 1 by 17 in each channel. The edge strips are narrower than the spare flip-flop (16.8 um), so their groups hold the mix without the flip-flops. The gaps between the partitions carry the sclk trunk and take no grid, but each partition's regional gate gets a group beside it, in the gap, west of its region buffers. The write region's gate moves to the trunk's end in the middle of logic channel 1, where a grid group stands.

The groups go in after global placement and before the repairs, on legal sites at their planned centres, fixed. The global placement then spreads the logic around them once more from its own places. The flow's own checks that look for scan flip-flops, unclocked register pins or chain members pass the spares by, each with the reason beside it, and the growth report counts them as a class of their own. The spare report (``scripts/spare_report.py``) gives, for each level's layout, the spares by type with their area, each group's mix and ties, the farthest distance from a row point to a group, the share within reach of two, and the spare capacity within 100 um of the units that a change most likely touches. It fails above 100 um.

Capture mode
~~~~~~~~~~~~

``capture`` is constrained at both levels as ``shift`` is (``tck`` at the top's ``tck`` port and at the partition's ``sclk`` and ``rclk`` ports, ``test_mode`` at 1, 8 ns on ``tck`` for the scan ports and the held functional ports), with ``scan_en`` left free and its 8 ns input budget on ``tck``. The scan-enable tree to every scan flip-flop's ``SCE`` and every clock gate's test enable is then timed for setup and hold, and so is each gate's functional enable with the gate no longer held open. In test mode each reset reaches its domain's clear pins past its bypassed synchronizer, so each of ``sclk_rst_n``, ``dclk_rst_n`` and ``rclk_rst_n`` has a crossing entry for ``capture``, and the release is timed at the clears as recovery and removal against ``tck``.

Hold at sign-off
~~~~~~~~~~~~~~~~

Hold slack is at least 0.05 ns in every mode at both corners at both levels in sign-off, and in flat timing across the hierarchy. It is reached at the ends that need it only: after the route, a hold stage reads sign-off's own extraction of the routed layout at every corner and repairs the ends under 0.055 ns (the goal and the 5 ps by which flat timing reads less), and sign-off extracts each round's layout again. The flow's own extraction takes the technology LEF's via resistance, as sign-off's does.

Clock skew and placement at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of release 1.3 (run r21) left three of the project's layout checks at the top over their limits: dclk skew 0.581 ns against 0.5, sclk skew with the 5% derate 0.685 ns against 0.6, and the routed floorplan check's starting utilization 0.541 against the band of 0.52 within 0.02. Release 1.3 closes them in the top's flow, with no change to the RTL, the outline, the pins or the macro places:

* dclk's gated branches. The read port's eight capture words and four buffer words each have a clock gate. The gates leave the tree that the tree builder made on dclk's root, for feed buffers of their own on that root: gates with a like latency inside (their registers' mean arrival after the gate's clock pin) share a feed, at most eight to one, and the feed stands at their centre. The latest feed's registers set the target: the tree's first buffer gets pads in front of it up to that, and each feed then gets pads in front of it up to the ungated registers' mean. Before, each gate moved up its own branch to a net with room under the fan-out limit, and in r21 three buffer-word gates found only full nets ahead and stayed 0.25 ns late.
* Capture registers at the pins. Each SRAM read data bit goes straight into its capture register at the macro pin ("Clock trunk"). The flow now places each such register at its B_DOUT pin, on the row of the pin's height by the halo's edge, before global placement, and holds it there. Left to the placement, whose routability mode spreads the crowded logic channels, a build of release 1.3 put two capture words in the die's west margin, 2 mm from their SRAMs, and their gated trees 0.5 ns late.
* The SRAM write clock's lead. Each ``A_CLK`` moves up its leaf's branch to the net that comes nearest 0.2 ns before its leaf, and never to one that would lead by more. The lead counts into sclk's skew over all sinks; in r21 one pin led by 0.37 ns, and the skew with the derate came to 0.685 ns. The partitions' own spread (about 0.17 ns), the lead and the derate on the uncommon path (about 0.2 ns) then stay within the 0.6 ns limit. The plan's range for the lead is 0.2 to 0.3 ns.
* SRAM tie cells. A tie cell takes up to eight neighbouring pins of one polarity, no more than 55 um of the pin edge from the first to the last. Release 1.3's first build tied four pins a cell everywhere (529 cells), after one tie net of eight pins along an SRAM's pin edge broke the antenna ratio; the bound keeps each tie net's span along the edge near that of four pins of the kind that stands once in each bit slice (17.68 um apart, 53 um for four), which routed clean, while eight pins of the kinds that stand six to a slice span about 20 um.

The trunk report also fails now on sclk skew with the derate, not only on the nominal figure, as the clock limits ask.

Targets of release 1.3, in each level's own sign-off configuration beside the locked limits: hold slack of at least 0.05 ns at both levels, and at the top power on the workload of at most 95.33 mW and a read rate of at least 0.99 words per dclk cycle. Release 1.2's area goal belonged to the respin without spares and is withdrawn. The area of the cells other than spares is reported by class against release 1.2's 263,215 um2 with the release run (``runs/``).

Release 1.3.1
-------------

Release 1.3.1 adds one register bit, ``CTRL.read_hold``, to the top as a metal-only change on release 1.3's spare cells. The partition is not touched and keeps its release 1.3 layout and views. The ports, the pins and the footprint stay as released.

Read hold
~~~~~~~~~

The deformatter can stop the read port today only by holding ``rd_ready`` low, and that stops the port inside a segment. A deck that changes the deformatter's mode (shuttle, another format) needs the port to stop at a segment boundary and to resume there.

``CTRL.read_hold`` acts at the segment selection of `Read port (rdc_read_port)`_. Its master register sits with the ring node's rclk registers and reaches the read port through a two-stage synchronizer in dclk. While the synchronized value is 1, the port selects no new segment:

* The segment being read and every word already in flight leave as usual, and the last of them carries ``rd_last``.
* The reader still takes every full buffer, and the packers keep writing. A head whose two buffers both wait drops its next segment and counts it, as under `Packers (rdc_packer)`_.
* When the bit returns to 0, the round-robin goes on after the head served last, each head's segments leave in the order written, and no segment is read twice.

A ring write takes effect at the selection within 3 dclk cycles after it lands in the master register. The exact cycle is left free, and a segment selected in that window is read whole. The synchronizer starts at 0 after a dclk reset, so a segment selected within 3 dclk cycles of the reset's release is also read whole. ``rclk_rst_n`` clears the bit, and reading resumes. With the bit at 0 the block behaves exactly as release 1.3, so the released tests, the workload, the read rate and the power figures stand. The register is listed in *Kinoite-RDC interface*, "Top registers (node 4)".

Change in metal
~~~~~~~~~~~~~~~

We make the change on the top's routed release 1.3 layout by rewiring spare cells alone:

* No cell is added, removed, moved or resized, and no tie, antenna or fill cell is added.
* Every new net is named with the prefix ``eco_read_hold``.
* The changed nets are routed on Metal1 to Metal4 with Via1 to Via3. Metal5, which carries the SRAM supply stripes, every layer above it and every base layer stay unchanged.
* Antenna ratios are repaired by routing only, because a diode is a base-layer cell. Hold, where a new path needs it, is repaired only with the spare delay cells and buffers of the nearby groups.
* A used spare keeps its instance name, and the ECO stage's connection list names it.

The logic takes three flip-flops, six gates and a buffer from three spare groups, two by the ring node and one by the read port.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare kind
     - Count
   * - master register, by the ring node's rclk registers
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - master register's load
     - ``sg13g2_mux2_1``
     - 1
   * - ring data bit 4 for the load, taken inverted from the ring output stage
     - ``sg13g2_inv_1``
     - 1
   * - master's output towards the read port, about 700 um away
     - ``sg13g2_buf_4``
     - 1
   * - ring read-back of address 0x00
     - ``sg13g2_a22oi_1``, ``sg13g2_inv_1``
     - 1, 1
   * - synchronizer, at the read port
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - read port's segment select
     - ``sg13g2_inv_1``, ``sg13g2_nor2_1``
     - 1, 1

The ECO stage takes the nearest free spare of each kind, and the exact spare instances are in the connection list that it writes (``eco/rdc_top_metal.connections.csv``), with every connection made and broken. Two cells go beyond the first count of the change. The fourth partition's net of ring data bit 4 runs on Metal5, and a net that gains a pin is routed again on the ECO's layers, so the master's load takes the bit behind the ring output stage's inverter through a spare inverter. The master's output crosses from the first logic channel to the second, beyond the 100 um reach of an ECO net, so a spare buffer beside the master drives it. Any net that the change routes again whole has no shape on the held layers. A net that only gains a pin keeps its wires, and the router adds the branch.

Each used flip-flop is reset by its own domain's synchronized reset in place of its tied ``RESET_B``, and joins the nearest link of a top scan chain of its domain with ``scan_en`` on its scan-enable pin. The first synchronizer stage is stitched directly before the second.

Each used flip-flop is clocked from an ungated leaf net of its domain, and never from a net below one of the read port's word gates. Those gates open only when their word is loaded. With the port held no word is loaded, so a synchronizer below such a gate would hold still and the port would never resume. Both synchronizer stages share one leaf, because two leaves of the tree can differ in arrival by more than the stages' clock-to-output, and the net between the stages takes no hold cell. The leaves are built to eight loads. The stage picks a leaf with room for both stages within 100 um of them, or else a spare leaf driver on a tree net with room, of the polarity that the leaves give (an inverter on dclk's tree, whose leaf drivers invert), and reports its arrival against the dclk skew limit.

The reference model's read port (``RdcReadPort``) takes the bit, with the cycle at which a write takes effect given by the caller within the window. ``scripts/model_compare.py --read-hold`` plays the cases ``tests/cases/*.hold`` against it, and must fail on ``tests/cases/read_hold_bad``.

Release 1.4
-----------

Release 1.4 is a second grade of the block for a deck whose tape runs 11% faster and reads the same format at a 128 MHz sample clock. The channel bits per track do not change, so the drum period, the windows and every count that the registers hold stay the same in sclk cycles, and each cycle is shorter. The grade has the function of release 1.3.1 (the partition's RTL as locked, the top's RTL with the patches of ``eco/``) and release 1.3's outline, pins, pin order, partition places and SRAM places, so chip integration can place either grade in the same footprint. It was released beside release 1.3.1 and does not replace it. The findings on the grade are in *Kinoite-RDC design review*, "Release 1.4 review" (K1 to K4).

Levels and clocks
~~~~~~~~~~~~~~~~~

The grade's levels are ``rdc_channel_fast`` and ``rdc_top_fast``, and their modules stay ``rdc_channel`` and ``rdc_top``. Their flow settings (``flow/rdc_channel_fast.tcl``, ``flow/rdc_top_fast.tcl``) source the 115.2 MHz levels' and change only the constraints and the pin places, which are generated from the 115.2 MHz partition's floorplan, and, in the top, three settings of the clock tree stage (see `Release 1.6.1`_). The RTL and testbench are the main line's copy (see `Release 1.6`_).

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.4
     - Release 1.3.1
   * - ``sclk``
     - 7.8125 ns (128 MHz), setup uncertainty 0.235 ns, hold 50 ps
     - 8.680 ns (115.2 MHz), setup uncertainty 0.261 ns, hold 50 ps
   * - ``dclk``, ``rclk``, ``tck``
     - as released
     - 10.0 ns, 40.0 ns, 40.0 ns

sclk's period and setup uncertainty come from the grade's clock file (``constraints/sclk_fast.sdc``), and the uncertainty stays at 3% of the period. The modes, the resets and every port name are as released. The counts that the specification gives in sclk cycles keep their values, and their durations shrink with the period. These include the drum period, the window delay and length (in units of 16 sclk cycles), the 72-cycle drain, the segment of 16,384 decisions, the reset length of 4 cycles (31.25 ns for ``sclk_rst_n``) and the hand-over windows of `Resets of one domain`_.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets stay as released, in nanoseconds, because the front end's and the servo's launch and the board's flight do not scale with the block's period. The time left inside the block at sclk shrinks with the period and the uncertainty. For the samples it is 7.8125 - 4.3 - 0.235 = 3.28 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - ``func`` budget
     - Left inside, release 1.4
     - Left inside, as released
   * - samples
     - ``sclk``
     - input 4.3 ns
     - 3.28 ns
     - 4.12 ns
   * - head switch
     - ``sclk``
     - input 4.6 ns
     - 2.98 ns
     - 3.82 ns
   * - scan, sclk chains
     - ``sclk``
     - 1.736 ns each way
     - 5.84 ns
     - 6.68 ns
   * - read port, ``rd_ready``
     - ``dclk``
     - input 4.0 ns
     - 5.7 ns
     - 5.7 ns
   * - read port, outputs
     - ``dclk``
     - output 4.5 ns
     - 5.2 ns
     - 5.2 ns
   * - register ring
     - ``rclk``
     - 16.0 ns each way
     - 22.8 ns
     - 22.8 ns

The sclk chains' scan ports keep release 1.3's 1.736 ns and are not set to 20% of the new period. Every budget in ``shift`` and ``capture`` is 8.0 ns on ``tck``, as released.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's own budgets are derived again at 7.8125 ns. They are set in the grade's constraints through its clock file and checked by the partition's sign-off configuration (``signoff/rdc_channel_fast.toml``). The samples keep 5.0 ns, the top's 4.3 ns from the board and 0.7 ns of the top's port buffer and route, which do not scale either. The top's own sclk paths (``on_tape``, the reset, the neighbour buses and the decisions) take the same share of the period as at 8.68 ns, so each released budget is scaled by 7.8125 / 8.68 and rounded to 0.01 ns. The rclk side is unchanged. With P - U = 7.5775 ns the partition keeps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func`` budget, release 1.4
     - Inside, release 1.4
     - ``func`` budget and inside, as released
   * - ``sample_data``, ``sample_valid``
     - in
     - ``sclk``
     - 5.0 ns
     - 2.58 ns
     - 5.0 ns, 3.42 ns
   * - ``on_tape``
     - in
     - ``sclk``
     - 3.15 ns
     - 4.43 ns
     - 3.5 ns, 4.92 ns
   * - ``sclk_rst_n``
     - in
     - ``sclk``
     - 3.60 ns
     - 3.98 ns
     - 4.0 ns, 4.42 ns
   * - ``nbr_n_in_*``, ``nbr_s_in_*``
     - in
     - ``sclk``
     - 5.40 ns
     - 2.18 ns
     - 6.0 ns, 2.42 ns
   * - ``nbr_n_out_*``, ``nbr_s_out_*``
     - out
     - ``sclk``
     - 5.40 ns
     - 2.18 ns
     - 6.0 ns, 2.42 ns
   * - ``dec_data``, ``dec_valid``
     - out
     - ``sclk``
     - 3.60 ns
     - 3.98 ns
     - 4.0 ns, 4.42 ns
   * - ``ring_in_*``, ``ring_out_*``, ``cfg_pending``, ``rclk_rst_n``, ``node_id``
     - in, out
     - ``rclk``
     - 20.0 ns
     - 18.8 ns
     - 20.0 ns, 18.8 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``sclk``
     - 1.736 ns
     - 5.84 ns
     - 1.736 ns, 6.68 ns
   * - ``scan_in[1]``, ``scan_out[1]``
     - in, out
     - ``rclk``
     - 8.0 ns
     - 30.8 ns
     - 8.0 ns, 30.8 ns

In ``shift`` and ``capture`` every port keeps 8.0 ns on ``tck``. A neighbour bus leaves 5.40 + 5.40 - 7.58 = 3.22 ns for the wire across the channel if both ends use their whole share (3.58 ns as released).

Clock trunk, crossings and the SRAM write port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable path to each regional gate (see `Clock trunk`_) keeps 7.8125 - 0.235 - (4.2 - 1.8) - 0.2, about 5.0 ns, for the enable register's clock-to-output and its short wire. The sclk targets do not move: insertion at most 4.6 ns and skew at most 0.6 ns, both nominal and with the 5% derate on the uncommon path.

Each crossing keeps a bound of one period of the faster clock of its pair, so sclk's crossings with dclk and with rclk are bounded by 7.8125 ns at both levels, and dclk's with rclk by 10 ns as released. The bound from ``sclk_rst_n`` to its synchronizer is one sclk period, 7.8125 ns.

The SRAMs' write port runs on the write region's sclk. Its Liberty sets no minimum period beyond a pulse width of 0.4 ns, and hold at its inputs does not depend on the period. The read side stays on dclk at 100 MHz.

Power and hold
~~~~~~~~~~~~~~

Full-load power scales with the clock. Release 1.3.1's 94.66 mW (run r23) becomes about 105.2 mW at 128 MHz before any upsizing, and release 1.3's power goal per sample (95.33 mW at 115.2 MHz) becomes 105.9 mW. Builds of release 1.3's unchanged RTL at one clock have spread over 1.09 mW, from 94.64 mW in r22 to 95.73 mW in r20, which is 1.2 mW at 128 MHz (K1). The grade's goal for power on the workload is therefore at most 107.1 mW, the released goal per sample with that spread and no more. The four partitions carry about 86% of the top's power, so the release run records each level's own power against its release 1.3.1 figure scaled to 128 MHz. Idle power is at most 15% of full load, both measured at 128 MHz.

Hold slack is at least 0.05 ns in every mode at both corners at both levels, as in release 1.3 (see `Hold at sign-off`_). Each level carries spare groups on release 1.3's grid (see `Spare cells`_), so the grade can take a metal-only change too.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The outline is not derived again. The grade's floorplan check holds each level's die, signal pins, macros and keep-outs to release 1.3's final DEF of that level and reports the starting utilization (K3). After the grade's first synthesis the synthesized cells with their scan flip-flops take:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with scan flip-flops
     - Free core
     - Start, release 1.4
     - Release 1.3
   * - partition
     - 317,105 um2
     - 545,953 um2
     - 0.581
     - 316,607 um2, 0.580
   * - top
     - 209,870 um2
     - 390,850 um2
     - 0.537
     - 209,701 um2, 0.537

The top grows by 169 um2, the read hold's synchronizer and gates, which the grade synthesizes from the RTL where release 1.3.1 wired spare cells. The top's band of 0.52 within 0.02 belongs to the outline's derivation at RTL freeze (see `Outline`_), and the grade keeps that outline, so its floorplan check reports the figure and does not fail on the band. Here both levels stay inside their bands.

Testbench
~~~~~~~~~

The locked testbench and release 1.3.1's patched tests run at the grade's period, since the sign-off bench applies each clock's period. The workload writes 4 bits per sclk cycle into the buffers, 512 Mb/s at 128 MHz, and gives the activity for power at that clock. At one read word per dclk cycle a full segment holds the read port for 514 dclk cycles, which is about 658 sclk cycles at 128 MHz against 592 at 115.2 MHz. The overflow limitation of *Kinoite-RDC integration notes*, "Known limitations", is restated in those cycles.

The grade's patch set holds one patch, of the top's testbench (``fast/rdc_top_tb.sv.patch``), and changes no RTL. In release 1.3.1's bench a test chained with ``+then`` inherited the first test's stimulus phase across the resets, while the resets returned each timing loop to tau = 2.0, and the 1100 preamble does not acquire such a phase (see `Timing recovery (chan_timing)`_). The ``read_hold`` test therefore failed behind ``ring``, ``phase`` and ``crosstalk``. The patch restarts the stimulus and the reader after the resets of a chained run, so the second test starts as in a run of its own. The first test of a run and every run without ``+then`` are unchanged.

The grade's function is therefore release 1.3.1's. Its equivalence reference is the RTL with release 1.3.1's patches and the grade's applied. The grade's patch changes no RTL, so that reference equals release 1.3.1's patched RTL. The patches in ``eco/`` stay as release 1.3.1 built them (K2), and later patch sets are applied after them.

Sign-off
~~~~~~~~

Each grade level has its own sign-off configuration (``signoff/rdc_channel_fast.toml``, ``signoff/rdc_top_fast.toml``) with the locked limits of its name and its own design file at the grade's clock. Its ``[frozen]`` table starts from the 115.2 MHz final DEF of the same level and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``, which proves the shared footprint. The project's checks run on the grade's layouts as on release 1.3.1's: the trunk report, idle power, flat timing in three modes at both corners, scan shift, the four-state reset check, the floorplan check and the spare report.

Release 1.3.1's ECO started from release 1.3's routed top as ``make`` rebuilt it, so no change made for the grade could move release 1.3's layout. The grade's changes are settings of its own levels, with three rearrangements that the released levels share: sclk's period and uncertainty come from one clock file per grade, the floorplan stage links a level's named module and takes a fixed partition width, and the sign-off settings that both grades share stand in common files. With them the released levels' build commands and their constraints as the layout tool writes them out were unchanged, and a rebuild gave release 1.3's and 1.3.1's final DEFs byte for byte. Until release 1.6 every ``make signoff`` also checked the SHA-256 digests of the released final DEFs against ``runs/released_layouts.sha256`` and failed when a rebuild differed (K4).

Targets of release 1.4, in each grade level's own sign-off configuration beside the locked limits: hold slack of at least 0.05 ns at both levels, and at the top power on the workload of at most 107.1 mW and a read rate of at least 0.99 words per dclk cycle.

Release 1.5
-----------

Release 1.5 is a derivative top, ``rdc_top_1k``, built as a level and a module of that name beside release 1.3.1's ``rdc_top``. The kit's two-port SRAM also comes as 1,024 words of 32 bits (``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 by 385.37 um), and one such macro holds both 2,048-byte segments of a head. Four of them replace the eight 512x32 buffers and take 1,056,669 um2 against 1,205,201 um2, which is 12% less. The top then needs four SRAM halos instead of eight and one logic channel instead of two.

The derivative is a second part beside the 115.2 MHz top and does not replace it. The findings on the derivative are in *Kinoite-RDC design review*, "Release 1.5 review" (L1 to L4).

What is kept and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``rdc_top_1k``
     - Release 1.3.1 (``rdc_top``)
   * - ports, directions and port budgets (ns)
     - as release 1.3
     - as release 1.3
   * - clocks
     - ``sclk`` 8.68 ns with 0.261 ns setup uncertainty, ``dclk`` 10 ns, ``rclk`` and ``tck`` 40 ns
     - the same
   * - modes and resets
     - ``func``, ``shift`` and ``capture``, resets as released
     - the same
   * - function
     - release 1.4's, with the patch set ``1k/``
     - locked RTL with the patches of ``eco/``
   * - partition
     - ``rdc_channel``, the 115.2 MHz partition
     - the same
   * - module name
     - ``rdc_top_1k``
     - ``rdc_top``
   * - segment buffers
     - four 1024x32 SRAMs (``u_sram_<h>.u_macro``)
     - eight 512x32 SRAMs
   * - logic channels
     - one
     - two
   * - die
     - 2,840.16 by 1,432.62 um, derived again
     - 3,022.56 by 1,432.62 um
   * - pins
     - release 1.3's, with the east edge and the north and south pins moved
     - release 1.3's

The function is the main line's (see `Release 1.6`_). The derivative's own patch set ``1k/`` is applied after the main line's patches to a copy under ``build/1k/src``, and ``rtl/`` and ``tb/`` stay as locked. Because the module is named ``rdc_top_1k``, its LEF macro, GDS cell and Liberty cell never share a name with release 1.3.1's ``rdc_top``.

The hardened partition is the 115.2 MHz level ``rdc_channel``, with the same netlist, DEF, GDS, abstract and timing views, and with release 1.3's instance names, places and orientations at the top.

Segment buffers in one macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each head h has one macro, ``u_sram_<h>.u_macro``, inside the wrapper ``rdc_sram_2p_1k``. The wrapper ties the BIST pins, sets ``A_DLY`` and ``B_DLY`` to 1 and writes with the full bit mask. Segment b of head h lies at addresses 512·b to 512·b + 511, so address bit 9 selects the segment. Port A writes on the write region's gated sclk and port B reads on dclk, as in release 1.3.

Ownership does not change. Each head keeps two segment controls (``u_segment_<h>_<b>``), one for each segment, with the released four-phase handshake of `Segment buffers and ownership (rdc_segment_ctrl)`_. A head whose next segment is still owned by the reader drops its decisions up to the next segment boundary and counts the lost segment, as under `Packers (rdc_packer)`_.

The macro's two ports are independent and have no handling of a conflict between them. The ports do not meet on one segment, because the handshake hands a segment to the reader only after the writer has closed it, and back to the writer only after the reader has released it. An assertion in the wrapper (``segment_owner`` in ``rdc_sram_2p_1k``) checks on each write at the macro's port that the segment written is not one that the reader has taken and not yet read out. It stands in the RTL rather than in the testbench, because the sign-off command's bench may not reach inside the design, and every bench run fails when it fires.

Address registers
~~~~~~~~~~~~~~~~~

Every address bit of both ports, bit 9 included, comes from a register without reset that loads only with an access. Only the enables carry the reset.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Driven by
     - Reset
   * - ``A_ADDR[9]``
     - packer's segment bit ``sram_wr_seg``
     - none
   * - ``A_ADDR[8:0]``
     - packer's word address
     - none
   * - ``A_MEN``, ``A_WEN``
     - OR of the packer's two segment write enables
     - sclk domain
   * - ``B_ADDR[9]``
     - read port's segment bit ``sram_rd_seg``
     - none
   * - ``B_ADDR[8:0]``
     - read port's word address
     - none
   * - ``B_MEN``, ``B_REN``
     - OR of the read port's two segment read enables
     - dclk domain

With one macro a head, bit 9 alone keeps the writer out of the segment that the reader holds. Taken from a register with reset, the bit could flip at an asynchronous sclk reset shortly before an ``A_CLK`` edge while ``A_MEN`` is still high, since ``MEN`` needs up to 0.97 ns of setup at the slow corner. The word would then land in the segment being read, which must be delivered whole (see `Resets of one domain`_). With the rule, a word written at an sclk reset can be lost only in the writer's own segment, and that reset discards the segment anyway.

A structural check on the netlist (``scripts/check_sram_address.py``, run by ``make sram-address-rdc_top_1k``) fails when any address pin is driven from a register with a reset. On the synthesized netlist all 80 address pins pass.

Read path at dclk
~~~~~~~~~~~~~~~~~

The read path stays the tightest at dclk. ``B_CLK`` to ``B_DOUT`` of the 1024x32 is 7.41 to 7.71 ns at the slow corner over the slews and loads of its Liberty, against 6.56 to 6.70 ns for the 512x32. The 5% derate adds about 0.38 ns. The path then keeps about 10 - 0.3 - 7.7 - 0.38 - 0.1 ns, near 1.5 ns, for the clock skew between the macro's pin and the capture register and for the wire.

The capture registers therefore stand at the pin edge, as in release 1.3. Each head has two capture words, one for each segment, which take the same read data, and the two registers of a bit stand one above the other at the ``B_DOUT`` pin. The macro's setup and hold tables equal the 512x32's at all three corners. Hold into the macro's inputs is met by delay cells at the pins, as released.

Floorplan and outline
~~~~~~~~~~~~~~~~~~~~~

The die keeps release 1.3's height of 1,432.62 um, which the four partition strips of 330 um, the three 30 um channels between them and the 10 um margins set. The partitions keep their places, their orientations (R0, R0, MX, MX) and their west pins.

East of the partitions stand two columns of two turned macros, each 385.37 um wide and 685.49 um tall. Column 0 is turned R90 and column 1 R270, so all four pin edges face one vertical logic channel between the columns. Heads 0 and 1 lie north and heads 2 and 3 south.

.. list-table::
   :header-rows: 1

   * - Instance
     - Column
     - Row
     - Orientation
   * - ``u_sram_0.u_macro``
     - 0
     - north
     - R90
   * - ``u_sram_1.u_macro``
     - 1
     - north
     - R270
   * - ``u_sram_2.u_macro``
     - 0
     - south
     - R90
   * - ``u_sram_3.u_macro``
     - 1
     - south
     - R270

The halos are 20 um at the SRAMs and 10 um at the partitions. The macros block Metal1 to Metal4, so the read port's wires cross column 1 on Metal5 to the east pins, and the decisions cross column 0 on Metal5.

The outline is derived at the derivative's first synthesis, at a starting utilization of 52% of the free rows, within the floorplan check's band of 0.50 to 0.54. The fixed widths are the west margin (30 um), the partitions (1,708.8 um), the gap to column 0 (40 um), the two SRAM columns (385.37 um each) and the east margin (30 um), 2,579.54 um in all. The logic channel takes the rest.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - synthesized cells, first synthesis
     - 173,800 um2
   * - added by the scan swap (2,347 flip-flops)
     - 34,067 um2
   * - planned cells
     - 207,867 um2
   * - free rows needed at 0.52
     - 399,744 um2
   * - logic channel, first estimate
     - 314.9 um, whose layout left 478,006 um2 of free rows
   * - logic channel, corrected
     - 260.18 um (220.18 um between the halos)
   * - die
     - 2,840.16 by 1,432.62 um, 4,068,870 um2 (4.07 mm2), aspect 1.98
   * - free rows
     - 400,027 um2
   * - starting utilization
     - 0.520 planned, 0.523 in the floorplan check after the scan swap

The fixed widths and the channel come to 2,839.72 um, which is 2,840.16 um on whole 0.48 um sites. The die is 3.1% under the locked ceiling of 4,200,000 um2. Release 1.3's top is 3,022.56 by 1,432.62 um (4.33 mm2) and starts at 0.537. From here on the channel keeps its width (``cfg(channel_width_kept)`` in ``flow/rdc_top_1k.tcl``).

Pins
~~~~

Every pin of release 1.3 stands on the same edge, on the same layer and with the same shape, and each edge keeps release 1.3's order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
   * - west
     - release 1.3's places
   * - east
     - release 1.3's heights on the new east edge, 182.40 um west of release 1.3's
   * - north and south
     - release 1.3's places moved east by 165.60 um, so the pins stand over the logic channel

The north and south pins move with the logic channel by the width that the wider SRAM adds to column 0, 165.60 um on the 0.48 um track grid. The sign-off's ``[frozen]`` table keeps ``ports`` and ``pin_order`` against release 1.3's final DEF. Sign-off reads that start with the derivative's views, which lack the 512x32 SRAM, so it gets the DEF's header, die, pins and partitions alone, under the derivative's module name (``scripts/def_interface.py``). The floorplan check, run with ``--derived-from``, holds the die's height, the partitions and the west and east pins to release 1.3's final DEF, and checks that no north or south pin stands over a macro.

Clock, spares and test
~~~~~~~~~~~~~~~~~~~~~~

The clock trunk is built as released (see `Clock trunk`_). The sclk pin at mid-west feeds the test mux and the root, and the trunk runs to the four partition gates. The write region's gate stands at the logic channel's west edge at the middle of the die, and the ungated branch is balanced to the same leaf latency. The write region holds four ``A_CLK`` pins instead of eight. dclk reaches the four ``B_CLK`` pins, the capture registers and the read port.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - sclk insertion
     - at most 4.6 ns
   * - sclk skew, nominal and derated
     - at most 0.6 ns
   * - dclk skew
     - at most 0.5 ns
   * - idle power
     - at most 15% of full load
   * - hold slack at sign-off
     - at least 0.05 ns

Spare groups stand on the derivative's own grid with the 100 um reach of `Spare cells`_. The grid is planned at 94 um, 3 um less than release 1.3's 97 um, because the channel's rows beside the pins hold two capture registers and a group planned there stands a few um inward. The top's scan chains stay one for each clock domain (``scan_in[8]`` for sclk, ``[9]`` for dclk, ``[10]`` for rclk).

Power goal
~~~~~~~~~~

Sign-off measures power at the typical corner, since no ``[power]`` corner is set. There a write of the 1024x32 takes 58.92 pJ against 42.32 pJ for the 512x32, and a read 48.27 pJ against 36.01 pJ. The workload writes and reads 14.4 million words a second (four heads, one word every 32 sclk cycles), which adds 0.42 mW.

The derivative is a new top from synthesis on a new floorplan, so its builds vary as release 1.3's did, by 1.09 mW between runs r22 and r20. Following the rule of release 1.4's goal, we take release 1.3.1's goal with both:

.. list-table::
   :header-rows: 1

   * - Term
     - Power
   * - release 1.3.1's goal on the workload
     - 95.33 mW
   * - larger macros at the typical corner
     - 0.42 mW
   * - spread between builds
     - 1.09 mW
   * - goal of ``rdc_top_1k``, at most
     - 96.8 mW

The release record gives the macros' power and that of the rest of the top against release 1.3.1's measured 94.66 mW. The other goals are ``hold_slack_ns`` of at least 0.05 and ``bench_read_words_per_cycle`` of at least 0.99.

Sign-off and the released builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rdc_top_1k.toml`` includes the locked limits of that name and the common top settings, and it takes ``rdc_channel``'s views. The locked limits are release 1.3's top limits with a die-area ceiling of 4,200,000 um2. Each top's configuration names its own SRAM macro. The common file no longer does, because an included file's entries can only be added to and a derivative could not drop the 512x32. Equivalence compares the layout's netlist with the derivative's patched RTL synthesized again.

``make signoff`` builds and signs off the derivative beside the other levels. The project's checks run on its layout as on the grade's, and each of them was seen to fail on its case.

Release 1.6
-----------

Release 1.6 mends three faults of the RTL from which every level is built, and lays every level out again from synthesis: ``rdc_channel`` and ``rdc_top`` at 115.2 MHz, the grade's ``rdc_channel_fast`` and ``rdc_top_fast`` at 128 MHz, and the derivative ``rdc_top_1k``. The rules stand in their sections:

* `Burst controller (rdc_burst)`_: after an sclk reset a head's window opens only once its partition has its configuration back, so no decision made with a configuration that software did not set is delivered as data.
* `Crosstalk canceller (chan_canceller)`_: delta follows the difference of the two heads' phases, k and f, so a neighbour bit keeps its tap where a phase crosses a whole sample. The neighbour buses carry the phase register, and the k that travelled with each sample through the interpolator, equalizer and preliminary detector is gone.
* `Configuration copies`_: the top's copy index and data have no reset.

Sources and levels
~~~~~~~~~~~~~~~~~~

Every level builds from a copy of ``rtl/`` and ``tb/`` under ``build/src``, with the patch sets ``eco/`` (release 1.3.1's function), ``fast/`` (release 1.4's bench correction) and ``fix/`` (this release) applied in that order. The derivative applies ``1k/`` after them under ``build/1k/src``. ``rtl/`` and ``tb/`` stay as locked.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Releases 1.3.1 to 1.5
   * - top ports, pins, pin order and port budgets
     - as release 1.3
     - the same
   * - partition ports
     - ``nbr_*_in_delay`` and ``nbr_*_out_delay`` 7 bits wide (the phase register), the rest as release 1.3
     - ``nbr_*_delay`` 2 bits wide (k)
   * - partition outline
     - 1,708.8 by 330 um at both grades
     - the same
   * - partition pins
     - placed by the floorplan's groups, with 20 more on the north and south edges
     - release 1.3's
   * - ``rdc_top``
     - release 1.3.1's function, laid out from synthesis on release 1.3's floorplan
     - release 1.3.1: a metal-only change on release 1.3's routed top
   * - floorplans of the tops
     - release 1.3's for ``rdc_top`` and ``rdc_top_fast``, release 1.5's for ``rdc_top_1k``
     - the same
   * - targets
     - each level's own, as its release set them (see Targets)
     - the same

The partition keeps release 1.3's width because the tops are floorplanned around it. Its cells now plan to 0.578 of the free core, under the 0.58 that set the width. The 20 new pins lie in the same groups on the north and south edges, so the neighbour buses still cross each channel straight.

The metal-only change of release 1.3.1 and the digest check of the released layouts are not built any more, because every level is laid out again. Their scripts stay in the tree.

Targets
~~~~~~~

No target is relaxed. ``rdc_top``'s power on the workload is at most 95.33 mW, as since release 1.2, the grade's at most 107.1 mW and the derivative's at most 96.8 mW, whose goals were set with the spread of a new build when those levels were planned. Every level keeps hold of at least 0.05 ns and every top a read rate of at least 0.99 words per dclk cycle. A target that a build misses stays in force, and the miss is recorded with its figure until it is met.

Release 1.6.1
-------------

Release 1.6.1 lays out the 128 MHz top ``rdc_top_fast`` again, with release 1.6's function, synthesized netlist, floorplan and targets, so that its sclk trunk meets the skew limit with the derate (0.6 ns; release 1.6's top read 0.817 ns). Every other level is release 1.6's layout.

The top's tree stage takes three settings of its own (``flow/rdc_top_fast.tcl``). The pads that balance the sclk regions, the trunk's ends and the partitions' enable leaves go each to the nearest free site as they are tried, and stay there. In release 1.6 they were put on top of each other at the two middle partitions' pins and left to legalization, which strung them along the middle channel's two free rows. The write tree's cells move to the free site nearest the centre of their loads. The cells under the write gate and the ungated tap take a larger size where their loads see a slower slew than 0.10 ns. The burst controller's and the packers' registers that stand in the west channels otherwise came up to 0.3 ns after their trees' means.

Two rules of the flow apply to every level and change no other level's layout. A write clock pin on a leaf cell of its own leads the registers of the leaf that the cell stands for, not its own cell. The hold stage also repairs a driver that breaks a slew or capacitance limit on the flow's own extraction.

Release 1.6.2
-------------

Release 1.6.2 lays out the partition ``rdc_channel`` again, and the two tops built around it, ``rdc_top`` and ``rdc_top_1k``, with release 1.6's function, synthesized netlists, floorplans, pins and targets, so that ``rdc_top`` meets its power goal on the workload of at most 95.33 mW. The grade's two levels are release 1.6.1's layouts.

The partition's clock tree aims its leaves at a slew of 0.12 ns at the slow corner, 4/5 of the 0.15 ns to which the tree holds the clock pins there, where it aimed at the libraries' pace of 84 ps. Most leaves are then buffers or inverters of size 2 where they were of size 4, and the tree's power on the workload falls by about 0.5 mW a partition, four times over at the top. The partition's clock pins then see a slew of about 77 ps at typical, against the limit of 150 ps. The tops balance their sclk regions to the partition's new timing views as before.
