Kinoite-RDC interface
=====================

This note gives what is seen at the ports and registers of ``rdc_top`` and of the partition ``rdc_channel``. Behaviour behind the ports is in *Kinoite-RDC read channel specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``sample<h>_data``
     - in
     - 8
     - sclk
     - west, head order north to south
     - sample of head h, two's complement
   * - ``sample<h>_valid``
     - in
     - 1
     - sclk
     - west
     - sample of head h is valid
   * - ``sclk``, ``sclk_rst_n``
     - in
     - 1
     -
     - west, middle
     - sample clock and its reset
   * - ``head_switch``
     - in
     - 1
     - sclk
     - south
     - drum head-switch pulse from the servo block
   * - ``tck``, ``test_mode``, ``scan_en``
     - in
     - 1
     - tck
     - south
     - test clock, test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - tck
     - south
     - scan chains (see the specification's test section)
   * - ``dclk``, ``dclk_rst_n``
     - in
     - 1
     -
     - east
     - deformatter clock and its reset
   * - ``rd_valid``
     - out
     - 1
     - dclk
     - east
     - a word is offered
   * - ``rd_ready``
     - in
     - 1
     - dclk
     - east
     - the deformatter takes the word
   * - ``rd_data``
     - out
     - 32
     - dclk
     - east
     - decisions, oldest in bit 0
   * - ``rd_head``
     - out
     - 2
     - dclk
     - east
     - head of the segment
   * - ``rd_first``, ``rd_last``
     - out
     - 1
     - dclk
     - east
     - first and last word of a segment
   * - ``rd_bits``
     - out
     - 6
     - dclk
     - east
     - valid bits in this word, 32 except in the last word (1 to 32)
   * - ``rclk``, ``rclk_rst_n``
     - in
     - 1
     -
     - north
     - register ring clock and its reset
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1
     - rclk
     - north
     - frame flags
   * - ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 3, 8, 16
     - rclk
     - north
     - frame target, address and data
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - rclk
     - north
     - the frame 6 rclk cycles later

Port budgets of the top are the specification's: samples 4.3 ns input and ``head_switch`` 4.6 ns input on sclk, the read port 4.0 ns input and 4.5 ns output on dclk, and the ring 16 ns each way on rclk, each counted from the mean clock arrival at the registers.

Read port
~~~~~~~~~

A word is transferred on each rising dclk edge at which ``rd_valid`` and ``rd_ready`` are both 1. While ``rd_valid`` is 1 and ``rd_ready`` is 0, every ``rd_*`` output holds. ``rd_ready`` may be held low for any time, and the port never drops a word. During a dclk reset ``rd_valid`` is 0, and a transfer in progress ends. The words still in flight are dropped, so the segment being read at the reset can end without ``rd_last``. The first word after a reset is offered no earlier than the third dclk edge after the reset pin rises.

Release 1.1 keeps these rules and every port and budget of the read port. Within a segment it can offer a new word in every dclk cycle, where release 1.0 offers three in every five, and between segments it leaves two cycles without a new word. The rates and the words that a dclk reset can drop are given in the specification under "Throughput" and "Resets of one domain".

From release 1.3.1 the port can also be stopped at a segment boundary with ``CTRL.read_hold`` (see `Top registers (node 4)`_), where ``rd_ready`` stops it inside a segment. While the bit's dclk-synchronized value is 1, the port selects no new segment. The segment being read and every word in flight leave as usual, ending with ``rd_last``. Writes go on meanwhile, and a head whose two buffers both wait drops its next segment and counts it in ``SNAP_OVERFLOW``, as specified. When the bit returns to 0, reading resumes in the specified order and no segment is read twice. With the bit at 0 the block behaves exactly as release 1.3.

Register ring
~~~~~~~~~~~~~

A frame is sampled at ``ring_in_*`` on every rclk edge and returns at ``ring_out_*`` exactly 6 edges later, whether or not a node acted on it. A frame with ``ring_in_valid`` at 0 is carried but never acted on. A frame that arrives with ``ack`` at 1 passes unchanged. A returning frame with ``ack`` at 1 was performed. One with ``ack`` at 0 went to no node, an unmapped address or a read-only register (for a write).

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge (R0)
     - Budget
   * - ``sample_data``, ``sample_valid``
     - in
     - 8, 1
     - sclk
     - west
     - input 5.0 ns
   * - ``sclk``
     - in
     - 1
     -
     - south, middle
     -
   * - ``nbr_n_in_valid``, ``nbr_n_in_dec``, ``nbr_n_in_delay``
     - in
     - 1, 1, 7
     - sclk
     - north
     - input 6.0 ns
   * - ``nbr_n_out_valid``, ``nbr_n_out_dec``, ``nbr_n_out_delay``
     - out
     - 1, 1, 7
     - sclk
     - north
     - output 6.0 ns
   * - ``nbr_s_in_*``, ``nbr_s_out_*``
     - in, out
     - as north
     - sclk
     - south
     - 6.0 ns each way
   * - ``on_tape``
     - in
     - 1
     - sclk
     - east
     - input 3.5 ns
   * - ``dec_data``, ``dec_valid``
     - out
     - 1, 1
     - sclk
     - east
     - output 4.0 ns
   * - ``sclk_rst_n``
     - in
     - 1
     - sclk
     - east
     - input 4.0 ns, synchronized in the top
   * - ``rclk``, ``rclk_rst_n``
     - in
     - 1
     - rclk
     - east
     - reset input 20 ns, synchronized in the top
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 30 each
     - rclk
     - east
     - 20 ns each way
   * - ``cfg_pending``
     - out
     - 1
     - rclk
     - east
     - output 20 ns, synchronized in the top
   * - ``node_id``
     - in
     - 2
     - rclk
     - east
     - tied by the top
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - tck
     - east
     - 8 ns each way in shift

``nbr_*_out_delay`` carries the partition's phase register, k in bits [6:5] and f in bits [4:0], from its output register. Partitions 0 and 1 stand in R0, so their north side is the previous head and their south side the next. Partitions 2 and 3 stand mirrored (MX), so their south side faces north and is the previous head. Across the middle channel the south edges of partitions 1 and 2 face each other, and the top crosses the in and out pairs there. The north side of partition 0 and the north side of partition 3 have no neighbour, and the top ties their inputs to 0.

Channel registers (nodes 0 to 3)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0x001B
     - [0] gain_adapt, [1] timing_adapt, [2] eq_adapt, [3] cancel_en, [4] cancel_adapt
   * - 0x01
     - ``GAIN``
     - rw
     - 256
     - [9:0] gain loaded into the gain loop (256 is unity)
   * - 0x02
     - ``LOOP``
     - rw
     - 0x00A4
     - [3:0] kp, [7:4] ki (right shifts of the timing loop)
   * - 0x03
     - ``ADAPT``
     - rw
     - 0x0092
     - [2:0] GAIN_MU, [5:3] EQ_MU, [8:6] CANCEL_MU
   * - 0x04
     - ``STATUS_CLEAR``
     - w
     - 0
     - writing 1 to bit 0 clears ``STATUS.phase_sat``, reads 0 (a set in the same cycle wins)
   * - 0x05
     - ``SNAPSHOT``
     - rw
     - 0
     - a write requests a snapshot, [0] busy reads 1 until it has been taken, and a write while busy requests one more
   * - 0x06
     - ``STATUS``
     - r
     - 0x0002
     - [0] phase_sat (sticky, read live through a synchronizer, not from the snapshot), [1] cfg_pending (1 from reset until the first copies are done; registered, so a read in the frame right after a write to the same partition returns 0 before the copy has started, and it reads 1 from the second frame after the write)
   * - 0x10 + j
     - ``EQ_COEF[j]``
     - rw
     - 128 at j = EQ_TAPS/2, else 0
     - [9:0] coefficient j, signed, for j below ``EQ_TAPS`` (addresses from ``EQ_TAPS`` on are unmapped)
   * - 0x20 + i
     - ``CANCEL_N[i]``
     - rw
     - 0
     - [7:0] tap i of the north side, signed
   * - 0x28 + i
     - ``CANCEL_S[i]``
     - rw
     - 0
     - [7:0] tap i of the south side, signed
   * - 0x40
     - ``SNAP_GAIN``
     - r
     - 0
     - [9:0] adapted gain
   * - 0x41
     - ``SNAP_PHASE``
     - r
     - 0
     - [6:5] k, [4:0] f
   * - 0x50 + j
     - ``SNAP_EQ[j]``
     - r
     - 0
     - [9:0] adapted coefficient j
   * - 0x60 + i
     - ``SNAP_CANCEL_N[i]``
     - r
     - 0
     - [7:0] adapted north tap i
   * - 0x68 + i
     - ``SNAP_CANCEL_S[i]``
     - r
     - 0
     - [7:0] adapted south tap i
   * - 0x7F
     - ``INFO``
     - r
     - 
     - [11:8] ``EQ_TAPS``, [1:0] node number

Sign-extended fields read back sign-extended to 16 bits. Unlisted bits read 0.

Top registers (node 4)
----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - rw
     - 0
     - [3:0] head_enable, [4] read_hold (from release 1.3.1)
   * - 0x05
     - ``SNAPSHOT``
     - rw
     - 0
     - a write requests a snapshot, [0] busy
   * - 0x06
     - ``STATUS``
     - r
     - 0
     - [0] cfg_pending (reads 1 in the frame right after a write to the top)
   * - 0x10 + 4h
     - ``WIN_CFG[h]``
     - rw
     - 0
     - [0] falling (window starts on the falling edge of ``head_switch``)
   * - 0x11 + 4h
     - ``WIN_DELAY[h]``
     - rw
     - 0
     - [15:0] delay in units of 16 sclk cycles
   * - 0x12 + 4h
     - ``WIN_LENGTH[h]``
     - rw
     - 0
     - [15:0] length in units of 16 sclk cycles
   * - 0x40 + h
     - ``SNAP_OVERFLOW[h]``
     - r
     - 0
     - [15:0] lost segments of head h, saturating
   * - 0x44
     - ``SNAP_DRUM_LO``
     - r
     - 0
     - [15:0] drum period in sclk cycles, low half (0 after an sclk reset until the second rising edge of ``head_switch``)
   * - 0x45
     - ``SNAP_DRUM_HI``
     - r
     - 0
     - [7:0] drum period, high bits (0 after an sclk reset until the second rising edge of ``head_switch``)

``CTRL.read_hold`` resets to 0 on ``rclk_rst_n`` and reads back on the ring like the other ``CTRL`` bits. It has no copy on sclk. The read port synchronizes it to dclk itself (see `Read port`_). It shares ``CTRL`` with the head enables, so a write of the enables alone also writes the hold: software must read, modify and write ``CTRL``. An rclk reset clears the hold and the head enables together.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more segments close in the same sclk cycle
     - each is taken, order between heads is free, and each head's segments leave in written order
   * - a head's both buffers are owned when its next segment starts
     - its decisions are dropped to the next segment boundary and ``SNAP_OVERFLOW`` counts one, other heads continue
   * - a ring write and an LMS update of the same coefficient in one sclk cycle
     - the written value wins when its copy lands, the LMS step of that cycle is dropped, and adaptation continues from the written value
   * - ring writes at the full rate to a partition whose clock is stopped
     - every write is acknowledged, the master keeps the last value, ``cfg_pending`` opens the gate, and the last value written reaches the datapath
   * - two writes to one register before its copy lands
     - the last value written is the one that arrives
   * - a ring read of a register with a copy in flight
     - returns the master value
   * - a segment in hand-over at an sclk reset
     - delivered whole or discarded if it closed less than 3 dclk cycles before the reset, else delivered whole
   * - a segment in hand-over at a dclk reset
     - delivered whole after the reset or discarded if taken less than 3 sclk cycles before the reset, else discarded
   * - the first ring frame after an rclk reset
     - the frame sampled on the third rclk edge after ``rclk_rst_n`` rises is performed
   * - a ring write of ``CTRL.read_hold``
     - it takes effect at the port within 3 dclk cycles after it lands in the master register, and a segment selected in that window is read whole
   * - a segment selection within 3 dclk cycles after ``dclk_rst_n`` rises, with ``CTRL.read_hold`` at 1
     - the synchronizer starts at 0, and a segment selected is read whole
   * - an rclk reset with ``CTRL.read_hold`` at 1
     - the bit clears and reading resumes
   * - the first read after a dclk reset
     - ``rd_valid`` rises no earlier than the third dclk edge after ``dclk_rst_n`` rises, with word 0 of a taken segment, each head's oldest first
   * - the first samples after an sclk reset
     - ignored until the burst controller and the head's partition have their configuration back and a window opens
