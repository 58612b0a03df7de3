r20 and r21: release 1.3, spares, capture timed, hold margin at sign-off
=======================================================================

Runs of 25 December 2026. r20 is the working build (``build/`` under
/var/cache) of the commits from d45787e to 00c6fad, made by ``make`` from
the committed scripts; the trials named "trial" ran one stage in a copy of
the working tree with one setting changed and are not in the flow. r21 is
the release run from a clean checkout with an empty build folder (see
below). Figures are the sign-off command's unless a line says otherwise.

The flow's extraction against sign-off's (before the build)
-----------------------------------------------------------

``scripts/compare_extraction.tcl`` on release 1.2's routed layouts (r19),
sign-off's twenty worst hold checks of each level at the fast corner in
func. The platform's wire values put 2 ohm a cut into the database for
Via1 to Via4 (0.4 and 0.22 for the top vias), where the technology LEF and
sign-off's parasitics script take 20 (4 and 2.2), so the flow's nets carried
about a third of sign-off's resistance. The timer, Liberty (the SRAM's fast
view at -55 C included), SDC, derates and the corner scaling of C (1.12 and
0.88, R unscaled) were found the same on both sides: the flow's timer on
sign-off's own parasitics lands within 0.4 ps of sign-off.

.. code-block:: text

   level        flow - sign-off hold slack, 20 paths, fast      cause
                before                  after the fix
   rdc_top      -23.4 to +0.8 ps        +0.4 to +5.5 ps         cut resistance (x0.33 wire R)
   rdc_channel   -8.9 to +3.7 ps        +0.2 to +3.7 ps         cut resistance (x0.28 wire R)

   top, worst ends            sign-off   flow before   flow after
   u_sram_3_1 A_DIN[6]          0.0077      0.0052        0.0113
   u_sram_2_1 A_DIN[1]          0.0105      0.0070        0.0122
   u_sram_1_1 A_DIN[28]         0.0379      0.0145        0.0407
   u_sram_2_1 A_DIN[0]          0.0460      0.0446        0.0509

Left after the fix: the flow's extractor reads 2.6 to 3.1% more wire
capacitance than sign-off's with the same rules and database, so the flow's
hold stays slightly optimistic (up to +5.5 ps at fast, +13 ps at slow on the
top). Sign-off's 0.09 ns less at the SRAM inputs was not an extraction gap:
release 1.2's last hold repair was at global route, whose estimates read
0.086 to 0.164 ns at those twenty ends against sign-off's 0.008 to 0.059 ns.
The flow's hold figure is therefore not the gate; the hold stage on
sign-off's own parasitics is.

Capture on release 1.2's layouts (before the build)
---------------------------------------------------

Sign-off's timing and crossing checks in ``capture`` on r19's layouts, with
the capture constraints and configuration entries: every check passed at
both levels; capture's hold equals shift's (top +0.0077 ns fast), and its
worst setup is the scan-enable tree to the test enable of a read-port gate
(+16.497 ns slow; the top's tree takes about 13 ns through some 30 small
cells, sized only for slew while both modes held ``scan_en``). The crossing
check also passes without the three capture reset entries, since the resets
have an input delay on tck and count as synchronous; the entries are kept
as the plan asks.

r20: the working build
----------------------

The spare stage, the capture mode and the hold stage went in at d45787e to
00c6fad; r20 built both levels from them, in stages, and each fault below
was found on its layout and fixed before r21.

* Spares fixed over the global placement and legalized at once: the top's
  global route overflowed (GRT-0116; up to 502% near (28.8, 1022.4) um,
  2,932 congested gcells along the west margin and the gap between the
  first two partitions). The placement's repair had buffered 1,007 long
  wires with 4,488 buffers (741 and 3,147 in r19), and the west margin held
  1,638 cells against 1,350. With the placement spread once more around the
  fixed groups (incremental, from its own places), mean displacement fell
  from 26 to 14 um, repair buffered 731 long wires with 2,629 buffers, and
  global route closed.
* First spare stage: the cells were not on the rows' sites (DPL-0006, 864
  cells), and each tie net bore its tie cell's name, which sign-off's
  parasitics check took for 300 nets without wires.
* The SRAMs' read clock pins of the top column hung on a ``buf_1`` leaf
  795 um away: 1.03 ns of slew at ``u_sram_0_0`` B_CLK against the SRAM's
  0.6 ns.
* The hold stage, one round each: partition shift at the fast corner
  +0.049 ns before, +0.076 ns after (259 cells); top +0.016 ns before,
  +0.075 ns after (627 cells), on sign-off's parasitics.
* Sign-off of that build: the partition passed every check but the record
  (new layout); the top failed its power goal, 95.73 mW against 95.33.
  Clock power was 5.09 mW against 4.22 in r19, and the top's clock trees
  806 cells and 13,606 um2 against 597 and 10,603. The tree builder had
  split the write region's 704 sinks into 191 leaves of three or four
  (103 in r19). Trial: the same scripts on r19's trunk placement gave 103
  leaves, so the placement set it off; trial: the trees built without
  looking at the data paths gave 112 leaves and 629 cells (12,470 um2) on
  r20's placement. The flow now builds them so.
* The spare report failed at the top: 38 spare flip-flops had a scan-hop
  buffer on their scan data, because their tie nets are held like the
  nets between synchronizer stages.
* The rebuild with those fixes stopped at the route: a partition output
  with five loads and an antenna cell beside each broke the fan-out limit
  of 8.

Each trial ran the tree stage alone in a copy of the working tree.

r21: the release run
--------------------

A clean clone of 00c6fad in a folder of its own beside the locked
specification, with ``build/`` linked to an empty folder, ``make signoff
SIGNOFF_RECORD=--record``. The partition was built and signed off there at
00c6fad (SIGNOFF PASS, 28 checks and the record written). The top's build
then met five faults, each fixed in a commit of its own on main and pulled
into the same checkout, which rebuilt the top from the stage that the fix
touched. The last fix (5bce660, the hold stage's electrical repair) also
touched the partition's hold stage, so the partition's hold stage, fill and
views were made again and the partition was signed off again at 5bce660:

* 9fd0758: two registers on a leaf inverter that also drove two SRAM read
  clocks saw 156 ps of clock slew against 150 (sign-off's clock check).
  Every SRAM pin's leaf driver now takes the strong size of its kind.
* 5bee84f: one SRAM tie net of eight pins broke the antenna ratio after
  routing (216 against 200 on Metal2 to Metal4). Four pins a tie cell.
* d4e74d5: the placement's repair put 21 buffers between ``tck`` and the
  dclk mux; the trunk stage traced only 20.
* c8d68fa, 3ed2946: with trees built without the data paths the leaves are
  full, and a read clock found no leaf with room (1,100 um away). Such a
  pin now gets a leaf cell of its own; beside the SRAM it loaded the net
  above with the wire (dclk setup -2.3 ns at the tree stage), so it stands
  beside the nearest leaf's driver.
* 6653ee1: at 3ed2946 both levels passed sign-off (top power 94.87 mW, hold
  +0.109 ns), but the top's route stage had padded 194 ends to its 0.1 ns
  margin on the flow's extraction with 810 cells once one end read
  -0.010 ns. The route stage no longer repairs hold.
* 5bce660: the hold stage then added 505 cells, and one delay cell at an
  SRAM data input had 0.78 ns of slew against 0.6; the stage now repairs
  the electrical limits after its cells.
* a404bef, in between: the trunk report, flat through the partitions, took
  their spare flip-flops for unclocked registers.

The figures below are those of 5bce660's build (the make stamps show that
the commits after it change no input of a built step).

Verdicts (``make signoff SIGNOFF_RECORD=--record``, then ``signoff run ...
--release`` with an ``--out`` of its own):

.. code-block:: text

   SIGNOFF PASS rdc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release:
   SIGNOFF PASS rdc_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, rebuilt, faults

Hold before and after, by stage (worst of each level at the fast corner;
the hold stage's figures are on sign-off's parasitics of the route and of
its own layout, ``reports/5_3_hold.txt``):

.. code-block:: text

   level        route (sign-off's parasitics)       after the hold stage   sign-off
   rdc_channel  func +0.090, shift -0.212, capture +0.088   func +0.093, shift +0.080, capture +0.104   +0.095 (func), +0.104 (shift, capture)
   rdc_top      -0.012 in every mode (u_sram_2_1 A_ADDR[4])  +0.065 in every mode (u_sram_0_1 A_DIN[0])  +0.064 in every mode

   hold cells by the stage that added them (scripts/hold_pairs.tcl)
   level        4_1_cts          5_1_grt         5_3_hold        total
   rdc_channel  553 / 8,325 um2  6 / 44          154 / 1,477     713 / 9,845
   rdc_top      457 / 6,385      310 / 2,740     505 / 3,879     1,272 / 13,004

   by the mode and clock pair of the path that needs each most
   rdc_channel  func rclk 20 (145 um2), func sclk 2 (15), shift tck 691 (9,685), capture 0
   rdc_top      func sclk 614 (6,541), func dclk 141 (1,695), func rclk 1 (15), shift tck 514 (4,739),
                capture tck 2 (15): both on the scan-enable tree, the only paths that capture alone times

The partition's shift figure before the stage includes the 0.35 ns hold
margin that the flow keeps at the crossings' registers in shift; sign-off
reads the constraints without it.

Capture's scan-enable tree (``scripts/scan_enable_slack.tcl``, sign-off's
parasitics), worst setup and hold at a scan flip-flop's SCE and a clock
gate's test enable:

.. code-block:: text

   rdc_channel  slow  SCE setup +26.878 hold +0.398   gate TE setup +27.116 hold +0.792
                fast  SCE setup +29.236 hold +0.146   gate TE setup +29.347 hold +0.306
   rdc_top      slow  SCE setup +24.983 hold +1.169   gate TE setup +23.772 hold +2.116
                fast  SCE setup +28.612 hold +0.432   gate TE setup +28.086 hold +0.906

Spares (``scripts/spare_report.py`` on the hand-off's DEF of each level):

.. code-block:: text

   level        groups  cells   um2      farthest row point   within reach of two
   rdc_channel  60      1,080   16,221   97.7 um              85.3%
   rdc_top      54      1,010   13,691   97.7 um              60.0%   (50 on the grid, 16 of them
                                                                       strips without flip-flops; 4 at the gates)

   groups within 100 um (inverters, NAND2, NOR2, a22oi, o21ai, XOR, mux, buf_4: two, two, two, one
   each; flip-flops two a full group; delay cells two a channel group)
   rdc_top      read port 33 groups (66 flip-flops, 66 delay cells), burst controller 18 (32, 24),
                ring node 21 (34, 34), u_sclk_gate_0 to _3 1, 2, 2 and 1 groups, write gate 1 (with delay cells)
   rdc_channel  ring node 32, equalizer 20, Viterbi detector 18, canceller 32

The rows under the top's soft blockage (the gaps between the partitions,
59,416 um2) carry the trunk and take no grid; their farthest point lies
664 um from a group. The report leaves them out of the 100 um rule and
gives them on a line of their own.

Area by class of the top against release 1.2 (routed, cells / um2):

.. code-block:: text

   class                  release 1.2 (r19)   release 1.3 (r21)   change (um2)
   synthesized             8258 / 200829       8304 / 201500        +671
   tie cells                272 / 1974          529 / 3839         +1865  SRAM ties four pins a cell
   spares                     - / -            1010 / 13691       +13691
   port buffers             149 / 1626          157 / 1742          +116
   electrical repair       3588 / 30515        4023 / 35172        +4657  placement spread around the groups
   timing repair            704 / 4913          755 / 5946         +1033
   trunk and test clock      70 / 1911           67 / 1856           -55
   clock trees              525 / 8653          512 / 9506          +853  SRAM pins' own and strong leaf drivers
   hold cells              1001 / 11010        1272 / 13004        +1994  hold stage 505 cells, 3,879 um2
   antenna cells            324 / 1764          352 / 1916          +152
   total                  14894 / 263215      16984 / 288194      +24979
   total less spares      14894 / 263215      15974 / 274502      +11287 (4.3%)

Other figures of r21: top power 94.85 mW (goal 95.33), partition 20.36 mW;
setup +0.811 ns (partition) and +1.048 ns (top); IR drop 0.018% and
0.075%; mutants 28 of 30 and 20 of 20 (partition), 27 of 30 and 20 of 20
(top); read rate 0.9966. Project checks: scan shift through all eleven
chains at their lengths; four-state reset clean; idle power 10.0% (10.10
against 100.97 mW); flat timing met in three modes at both corners (worst
setup +0.708 ns, worst hold +0.068 ns); the spare reports pass; the outline
comparison with r19's floorplans found no difference (top die, 172 pins, 12
macros; partition die and 101 pins). The trunk report:

.. code-block:: text

   region            gate  sinks   first    mean    last  spread  derated
   write            1.308    712   2.263   2.635   2.671   0.407    0.435
   sclk                 -  10615   2.263   2.647   2.748   0.485    0.685
   dclk                 -    774   1.034   1.239   1.615   0.581    0.677
   FAIL: dclk skew 0.581 ns is over 0.5 ns

The dclk skew and the derated sclk skew (over 0.6 ns) are open, and so is
the routed floorplan check, whose starting utilization reads 0.541 against
0.54: the four-pin SRAM ties add 1,865 um2 at the kept outline. ``make
handoff`` wrote its 48 files and failed on the trunk report's line. Every
check that reads a layout failed on its case (``make
test-layout-checks-bad``). The stricter antenna deck on the top's merged
GDS found no marker (535 s).

Not done: the kit's density rules (no fill); a second full build of the
final commit from an empty folder (the stamps rebuilt every step whose
inputs changed after 00c6fad).
