Runs
====

Every run that decided something has a record here. Figures are placed slow-corner timing with ideal clocks, scan flip-flops, clock gates, 5% derates and uncertainty in, unless the record says otherwise. Hold, overflow and DRC need a routed layout, so they stay empty until a run reaches routing. From r10 on, figures of a routed run are the flow's own on the extracted layout (the hold of r13's partition includes the 0.35 ns margin that its repairs keep between its two domains in shift), and those of a sign-off run are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - rdc_channel
     - 1f5a0b8
     - placement
     - -1.291 (sclk)
     - -105.3
     -
     -
     -
     - 294,372
   * - r02
     - rdc_top
     - 1f5a0b8
     - placement
     - -4.43 (sclk)
     -
     -
     -
     -
     -
   * - r03
     - rdc_channel
     - 6b51f96
     - placement
     - +0.336 (sclk)
     - 0.000
     -
     -
     -
     - 274,847
   * - r04
     - rdc_top
     - 04e9765
     - placement
     - +1.448 (sclk)
     - 0.000
     -
     -
     -
     -
   * - r05
     - rdc_top
     - cd71643
     - placement
     - +1.759 (sclk)
     - 0.000
     -
     -
     -
     - 170,958
   * - r06
     - rdc_channel
     - c8d8e07
     - global route (failed)
     - +0.644 (sclk, tree)
     - 0.000
     - +0.080
     - 166,750
     -
     - 341,084
   * - r07
     - rdc_channel
     - 4019637
     - GDS, sign-off (logic, timing, layout, decks)
     - +1.130 (sclk)
     - 0.000
     - +0.088
     - 0
     - 0
     - 340,523
   * - r08
     - rdc_top
     - 3de35fa
     - GDS, whole sign-off
     - +1.879 (sclk)
     - 0.000
     - +0.093
     - 0
     - 0
     - 262,525
   * - r09
     - both
     - 28db331
     - whole sign-off, PASS at both levels
     - +1.130, +1.879
     - 0.000
     - +0.088, +0.093
     - 0
     - 0
     - 340,523, 262,525
   * - r10
     - rdc_channel
     - 616c4f2
     - GDS at the 58% start
     - +1.083 (sclk)
     - 0.000
     - +0.087
     - 0
     - 0
     - 347,536
   * - r11
     - rdc_top
     - 616c4f2
     - global route at the 52% start (failed)
     - +0.254 (sclk, trees)
     - 0.000
     - +0.080
     - 3,581 edges
     -
     -
   * - r12
     - rdc_top
     - 2089400
     - GDS at the 52% start
     - +1.216 (sclk)
     - 0.000
     - +0.110
     - 0
     - 0
     - 258,242
   * - r13
     - both
     - 784cd62
     - GDS, flat timing in both modes
     - +1.052, +1.628
     - 0.000
     - +0.056, +0.107
     - 0
     - 0
     - 348,341, 262,357
   * - r14
     - both
     - 942da59
     - whole sign-off, recorded
     - +1.027, +1.549
     - 0.000
     - +0.094, +0.106
     - 0
     - 0
     - 348,340, 262,350
   * - r15
     - both
     - e13c841
     - release 1.0 from a clean checkout: make signoff, make handoff, --release
     - +1.027, +1.549
     - 0.000
     - +0.094, +0.106
     - 0
     - 0
     - 348,340, 262,350

   * - r16
     - both, ECO
     - 744d3a3
     - release 1.1 from a clean checkout: the ECO of the read port on the released top, make signoff, make handoff, --release
     - +1.027, +0.816
     - 0.000
     - +0.094, +0.106
     - 0
     - 0
     - 348,340, 276,342

   * - r17
     - ECO
     - 3a2d8ec
     - the ECO configuration whole with the strengthened queued-segment case, same layout
     - +0.816
     - 0.000
     - +0.106
     - 0
     - 0
     - 276,342

   * - r18
     - rdc_top
     - c85363a to 396aa8f
     - release 1.2 in the working build: the baseline (rolled-in RTL, released flow), the sizing, the read port's gates and the tree fixes, to sign-off; trials that did not land
     - +1.159 (baseline), +0.933 (gated build)
     - 0.000
     - +0.110, +0.022
     - 0
     - 0
     - 277,530 (baseline), 265,120 (gated build)

   * - r19
     - both
     - b417210 (b99187c for the hand-off)
     - release 1.2 from a clean checkout: make signoff, the record, the project's checks, make handoff, --release
     - +1.027, +1.249
     - 0.000
     - +0.094, +0.008
     - 0
     - 0
     - 348,340, 263,215

   * - r20
     - both
     - d45787e to 00c6fad
     - release 1.3 in the working build: spares, capture, the hold stage; the overflow with spares legalized at once, the SRAM clock slew, the top's power over its goal from the tree builder's clustering
     - +0.821, +1.855
     - 0.000
     - +0.101, +0.075
     - 0
     - 0
     - 367,314, 281,248

   * - r21
     - both
     - 00c6fad to 5bce660 (one checkout)
     - release 1.3 from a clean checkout: five top faults fixed on the way, make signoff with the record, the project's checks, make handoff, --release
     - +0.811, +1.048
     - 0.000
     - +0.095, +0.064
     - 0
     - 0
     - 366,413, 288,194

   * - r22
     - both
     - 6286f94
     - release 1.3 again from a clean checkout with an empty build folder: dclk's word gates on feeds, capture registers held at their SRAM pins, the write clock lead at most 0.2 ns, SRAM ties by span; make signoff with the record, the project's checks (trunk report, floorplan check) all passing, make handoff, --release
     - +0.811, +1.484
     - 0.000
     - +0.095, +0.080
     - 0
     - 0
     - 366,413, 274,600
   * - r23
     - both, and the ECO
     - bc69adc
     - release 1.3.1: release 1.3 rebuilt from a clean checkout with an empty build folder (r22's layouts byte for byte), then CTRL.read_hold as a metal-only change from ten spares; make signoff with the record for rdc_channel, rdc_top and rdc_top_metal, the project's checks on the ECO layout, the mask report, make handoff, --release
     - +0.811, +1.484
     - 0.000
     - +0.095, +0.080
     - 0
     - 0
     - 366,413, 274,600
   * - r24
     - rdc_channel_fast, rdc_top_fast
     - 02e6e8f to 1023084
     - the 128 MHz grade's first run at release 1.3's settings: placement (the baseline, partition below), then through routing and sign-off with the same settings
     - -0.016 (placement); +0.589, +0.865 (sign-off)
     - -0.030 (placement); 0.000
     - +0.085, +0.083
     - 0
     - 0
     - 365,796, 278,989
   * - r25
     - both levels of both grades, and the ECO
     - d7ff01c
     - release 1.4 from a clean checkout with an empty build folder: release 1.3 and 1.3.1 rebuilt (the digests equal), the grade built; make signoff with the record for all five configurations, the project's checks on both grades' layouts, make handoff, --release
     - +0.811, +1.484 (release 1.3); +0.589, +0.865 (release 1.4)
     - 0.000
     - +0.095, +0.080; +0.085, +0.083
     - 0
     - 0
     - 366,413, 274,600; 365,796, 278,989
   * - r26
     - rdc_top_1k
     - 5ed5762
     - the derivative's first run at release 1.3's top settings on its derived outline: placement and global route (the baseline, overflow and one antenna), then with the fix through routing and sign-off
     - -1.439 (placement, a scan port); +1.383 (sign-off)
     - -1.439 (placement); 0.000
     - +0.080
     - 1,704 edges (first run); 0
     - 0
     - 263,335
   * - r27
     - all six configurations
     - e7147c6
     - release 1.5 from a clean checkout with an empty build folder: releases 1.3, 1.3.1 and 1.4 rebuilt (the digests equal), the derivative built; make signoff with the record for all six configurations, the project's checks on the three parts' layouts, make handoff, --release
     - +1.383 (release 1.5)
     - 0.000
     - +0.080 (release 1.5)
     - 0
     - 0
     - 263,335 (release 1.5)
   * - r28
     - all five levels
     - 94a84c0 to ccb858b
     - release 1.6's development: the three fixes shown by their tests before and after, the model and its cases, the first layouts of the five levels and the flow's mends that their checks called for
     - +0.620, +1.527 (115.2 MHz); +0.591, +0.517 (128 MHz); +1.331 (derivative), first layouts
     - 0.000
     - +0.055 to +0.090 (flow's extraction)
     - 319 nets across 216 tracks (one trial, dropped); 0
     - 0
     - 366,037 (partition, first layout)
   * - r29
     - all five levels
     - b8e3331
     - release 1.6 from a clean checkout with an empty build folder, updated between five passes: make signoff with the record for all five levels, the project's checks, the checks' cases, make handoff, read_hold behind every other test
     - +0.649, +2.016; +0.827, +0.808; +1.315
     - 0.000
     - +0.061, +0.080; +0.097, +0.086; +0.095
     - 0
     - 0
     - 364,032, 279,287; 368,722, 285,741; 269,271
   * - r30
     - all five levels
     - 62b6a54 (development), 7cb5c7c
     - release 1.6.1: the 128 MHz top's tree stage mended in a development build (trials judged on the derated sclk skew), then every level built from a clean checkout with an empty build folder: --release on all five levels (the 128 MHz top's figures recorded first), the project's checks, the checks' cases, make handoff, read_hold behind every other test
     - +0.649, +2.016; +0.827, +0.116; +1.315
     - 0.000
     - +0.061, +0.080; +0.097, +0.077; +0.095
     - 0
     - 0
     - 364,032, 279,287; 368,722, 284,355; 269,271
   * - r31
     - rdc_channel, rdc_top, rdc_top_1k (all five built and judged)
     - aeb43f7 (its flow change tried first in a development build)
     - release 1.6.2: the partition's tree stage trials judged on power at the tree stage, then every level built from a clean checkout with an empty build folder: the three changed levels recorded, --release on all five levels, the project's checks, the checks' cases, make handoff, read_hold behind every other test
     - +0.977, +1.924; +0.827, +0.116; +1.301
     - 0.000
     - +0.093, +0.083; +0.097, +0.077; +0.088
     - 0
     - 0
     - 362,512, 280,038; 368,722, 284,355; 264,100

Records: `r01 and r03, channel timing <r01_r03_channel_timing.rst>`_ `r02 and r04, top enable paths <r02_top_enables.rst>`_ `r05, buffer placement <r05_top_buffers.rst>`_ `r06 and r07, partition routing <r06_r07_channel_route.rst>`_ `r08, top routing <r08_top_route.rst>`_ `r09, sign-off <r09_signoff.rst>`_, `r10 to r13, the outline at the starting utilization <r10_r13_outline.rst>`_ `r14, sign-off at the new outline <r14_signoff.rst>`_ `r15, release 1.0 <r15_release.rst>`_ `r16 and r17, release 1.1 <r16_release_1_1.rst>`_ `r18 and r19, release 1.2 <r18_r19_release_1_2.rst>`_ `r20 and r21, release 1.3 <r20_r21_release_1_3.rst>`_ `r22, release 1.3's second release run <r22_release_1_3.rst>`_ `r23, release 1.3.1 <r23_release_1_3_1.rst>`_, `read_hold behind every other test <read_hold_hosts.rst>`_, `r24, the 128 MHz grade's first run <r24_grade_first_run.rst>`_, `r25, release 1.4 <r25_release_1_4.rst>`_ `r26, the derivative's first run <r26_derivative_baseline.rst>`_ `r27, release 1.5 <r27_release_1_5.rst>`_, `r28, release 1.6's development <r28_release_1_6_development.rst>`_ `r29, release 1.6 <r29_release_1_6.rst>`_ `r30, release 1.6.1 <r30_release_1_6_1.rst>`_ and `r31, release 1.6.2 <r31_release_1_6_2.rst>`_.
