r30: release 1.6.1, the 128 MHz top's sclk tree laid out again
===============================================================

Release 1.6 left one project check open: the trunk report of the 128 MHz
top ``rdc_top_fast`` read a derated sclk skew of 0.817 ns against the limit
of 0.6 ns (``runs/r29_release_1_6.rst``). Run r30 of 26 December 2026 mended
the top's tree stage in a development build and then built release 1.6.1
from a clean clone of commit 7cb5c7c with an empty build folder.

Development
-----------

The development build started from a copy of r29's build. Each trial
changed the tree stage of ``rdc_top_fast`` (``flow/trees.tcl``,
``flow/trunk.tcl``, ``flow/trunk_lib.tcl``) and was routed, and the trunk
report read the derated sclk skew on the flow's own extraction of the
routed top (release 1.6's layout read 0.817 ns on sign-off's SPEF). The
development build and its reports are not kept; the figures below were
taken from those reports as each trial ended, in the order of the trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - Derated sclk skew
     - Kept
   * - region, trunk-end and enable-leaf pads each at the nearest free site as it is tried, held there (``cfg(pad_free_sites)``)
     - 0.834 ns
     - yes: the pads no longer string along the middle channel's free rows
   * - tree cells under the write gate and the ungated tap one size up while their loads see a slew over 0.15 ns
     - 0.677 ns
     - replaced by the next
   * - the same with a slew limit of 0.10 ns (``cfg(tree_slew_limit)``)
     - 0.607 ns
     - yes
   * - a write clock pin on a leaf cell of its own led from the registers of its model's leaf, with pads if still early
     - 0.650 ns
     - yes: the lead was taken from the wrong registers before; the rise is the write tree's, mended by the next trials
   * - the tree cells of both the write and the ungated tree moved to the free site nearest their loads' centre
     - 0.649 ns
     - no
   * - the write tree's cells alone moved (``cfg(tree_cells_to_loads)``, 20 um)
     - 0.533 ns
     - yes
   * - ``cfg(cts_max_skew)`` 0.1 ns; an SRAM lead of 0.05 ns
     - no change
     - no
   * - repeaters on the long wires of the write tree
     - 0.751 ns
     - no
   * - the late leaves moved toward their tree's root
     - 0.857 ns
     - no

The hold stage also gained an electrical round: a driver that breaks a slew
or capacitance limit on the flow's own extraction takes the next size of its
kind. In the development build the rules that apply to every level left the
final DEFs of ``rdc_channel``, ``rdc_channel_fast``, ``rdc_top`` and
``rdc_top_1k`` equal to r29's, byte for byte (SHA-256 compared with r29's
build).

Release run
-----------

The release run cloned commit 7cb5c7c (the flow at 62b6a54 and the notes
that describe it) into a fresh folder with an empty build folder, and ran:

.. code-block:: text

   make -j3 route-rdc_channel route-rdc_channel_fast route-rdc_top route-rdc_top_fast route-rdc_top_1k \
       fast-sources d1k-sources build/rdc_top_1k/released_interface.def
   signoff run signoff/LEVEL.toml --release --out build/signoff/LEVEL -j 6    (the four other levels)
   signoff run signoff/rdc_top_fast.toml --record --out build/signoff/rdc_top_fast -j 6
   signoff run signoff/rdc_top_fast.toml --release --out build/release/rdc_top_fast -j 6
   make -k -j2 -o signoff-LEVEL ... signoff     (the project's checks, each sign-off run held back)
   make -k -o signoff-LEVEL ... test-layout-checks-bad
   make -k -o signoff-LEVEL ... handoff
   make -k read-hold-hosts-rdc_top read-hold-hosts-rdc_top_fast read-hold-hosts-rdc_top_1k

The layouts took 5 minutes. Their final DEFs have the SHA-256 that the
development build gave: ``rdc_channel`` 2bbe7d199ed9..., ``rdc_channel_fast``
81b8159e5667..., ``rdc_top`` 533b61633174..., ``rdc_top_1k``
453aeec2e328... (r29's) and ``rdc_top_fast`` 8a94230f7a58... (new).

.. code-block:: text

   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_channel_fast: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rdc_top_1k: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS rdc_top_fast: 31 passed; not applicable: rebuilt, faults, record    (--record)
   SIGNOFF PASS rdc_top_fast: 32 passed; not applicable: rebuilt, faults            (--release)

Every verdict above but the one with ``--record`` is of ``--release``, with
the record check comparing each level with ``runs/signoff.csv``; the
project has no fault entries, so ``faults`` had nothing to judge. The
``--record`` run wrote the new figures of ``rdc_top_fast`` into
``runs/signoff.csv`` (cell area, hold and setup slack, power, wire length),
and the other four levels' rows stayed as r29 wrote them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rdc_channel``
     - ``rdc_top``
     - ``rdc_channel_fast``
     - ``rdc_top_fast`` (r29)
     - ``rdc_top_1k``
   * - setup, slow corner
     - +0.649 ns
     - +2.016 ns
     - +0.827 ns
     - +0.116 ns (+0.808)
     - +1.315 ns
   * - hold, worst mode and corner (goal 0.05 ns)
     - +0.061 ns
     - +0.080 ns
     - +0.097 ns
     - +0.077 ns (+0.086)
     - +0.095 ns
   * - power on the workload, typical corner
     - 20.52 mW
     - 95.98 mW (goal 96.42)
     - 22.51 mW
     - 106.01 mW (104.81; goal 107.1)
     - 94.97 mW (goal 96.8)
   * - cell area, routed
     - 364,032 um2
     - 279,287 um2
     - 368,722 um2
     - 284,355 um2 (285,741)
     - 269,271 um2
   * - wire length
     - 775,508 um
     - 1,555,786 um
     - 797,133 um
     - 1,599,122 um (1,565,680)
     - 847,581 um
   * - static IR drop
     - 0.018%
     - 0.086%
     - 0.019%
     - 0.111% (0.084%)
     - 0.078%
   * - mutants caught (all; control)
     - 27 of 30; 20 of 20
     - 27 of 30; 20 of 20
     - 27 of 30; 20 of 20
     - 27 of 30; 20 of 20
     - 26 of 30; 20 of 20

The 128 MHz top's worst setup path is now ``u_burst.on_tape[1]`` into
``u_channel_1``'s ``on_tape`` input at the slow corner (+0.116 ns). In r29
that partition's sclk region arrived 0.42 ns after two others, which gave
paths into it that much more time; with the regions' means now 0.072 ns
apart the path keeps 0.116 ns. The top's clock power is 6.38 mW of its
106.01 mW, under the goal of 107.1 mW. The survivors of the top's mutants
are r29's: 11, 19 and 24.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``rdc_top``
     - ``rdc_top_fast``
     - ``rdc_top_1k``
   * - trunk, on sign-off's slow SPEF: sclk insertion; skew nominal (derated); dclk skew
     - 2.916 ns; 0.240 (0.483) ns; 0.270 ns
     - 3.076 ns; 0.268 (0.525) ns; 0.312 ns
     - 2.890 ns; 0.175 (0.421) ns; 0.221 ns
   * - idle power against full load
     - 10.1% (10.35 of 102.10 mW)
     - 10.1% (11.39 of 113.20 mW)
     - 9.8% (9.89 of 101.10 mW)
   * - flat timing, worst setup; worst hold
     - +0.522 ns; +0.081 ns
     - +0.118 ns; +0.080 ns
     - +0.522 ns; +0.091 ns
   * - scan shift, top chains 8, 9, 10
     - 1,247, 768, 332
     - 1,247, 768, 332
     - 1,251, 772, 332
   * - reset-domain crossings
     - none (11,610 registers with a reset)
     - none (11,610)
     - none (11,610)
   * - hold cells (project's count)
     - 1,394
     - 1,320
     - 1,434

The 128 MHz top's trunk report by region (slow corner, ns):

.. code-block:: text

   region            gate  sinks   first    mean    last  spread  derated
   u_channel_0      1.343   2308   2.877   2.931   2.992   0.115    0.201
   u_channel_1      1.315   2308   2.879   2.933   2.994   0.114    0.200
   u_channel_2      1.315   2308   2.844   2.898   2.958   0.115    0.200
   u_channel_3      1.204   2308   2.808   2.862   2.922   0.114    0.200
   write            1.321    712   2.824   2.890   3.058   0.234    0.301
   ungated              -    543   2.882   2.928   3.076   0.193    0.454
   sclk                 -  10487   2.808   2.907   3.076   0.268    0.525
   dclk                 -    776   1.289   1.469   1.602   0.312    0.421

The latest sinks are the ungated tree's and the write tree's (3.076 and
3.058 ns); the four partitions' regions lie within 0.072 ns of each other.

The partitions: scan shift through chains of 2,308 and 535 registers at
both grades, the four-state reset clean, the floorplan checks (the grade's
levels against the 115.2 MHz footprint, the derivative against its
partitions and west and east pins) with no finding, the spare reports and
the scan-enable slack passing, reset-domain crossings none (2,592 registers
with a reset), 573 and 991 hold cells.

Every check that reads a layout failed on its case: 11 with the 115.2 MHz
layouts, 10 with the grade's and 10 with the derivative's
(``make test-layout-checks-bad``).

Hand-off: ``build/handoff/`` 48 files, ``build/handoff_fast/`` 50 files and
``build/handoff_1k/`` 29 files, every report passing. ``read_hold`` behind
each other test of the bench: 14 of 14 hosts at each of the three tops, each
resuming 79.3 ns after the clear.

CI (``make ci``) on a clean clone of 7cb5c7c with an empty home folder
passed in 1,061 s while the release run shared the machine.

Not run: the stricter antenna deck and the kit's density rules.

.. image:: r30_rdc_top_fast.png
   :width: 600

``build/rdc_top_fast/final.png`` of the release run.
