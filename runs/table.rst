Runs
====

One row for each run of the flow that decided something. Slack is the
worst over both modes at the corner named, in ps; hold is the worst hold
slack. Overflow is the global router's count of gcell edges over capacity
after its last pass. DRC counts router violations and sign-off DRC rules
beyond those that stock blocks break. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 9 7 7 10 10 13 12

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 536eeb0
     - placement, k = 3, 4, 5
     - +2.1, +6.2, +16.7
     - 0
     - +0.9, +1.6, +2.2
     - not routed
     - not run
     - 12,110 at k = 4
     - r01-size.rst
   * - 02
     - 536eeb0
     - placement, k = 6 (make variable)
     - -70.4
     - -70.4
     - +2.1
     - not routed
     - not run
     - 13,276
     - r02-k6-place.rst
   * - 03
     - bc90763
     - GDS, ECO, full sign-off
     - +38.2
     - 0
     - +6.8
     - not recorded
     - 0, 0
     - 12,802
     - r03-first-signoff.rst
   * - 04
     - 7fe84f1
     - GDS, ECO
     - +29.4 (flow)
     - 0
     - +12.8 (flow)
     - not recorded
     - 41, not run
     - 12,802
     - r04-grid.rst
   * - 05
     - 2d18a4c
     - GDS, ECO, full sign-off: PASS
     - +31.3
     - 0
     - +16.1
     - 0 short of tracks; 297 edges over the adjusted capacity
     - 0, 0
     - 12,802
     - r05-signoff-pass.rst
   * - 06
     - 675b5dc
     - make signoff, clean checkout: PASS
     - +31.3
     - 0
     - +16.1
     - as run 05
     - 0, 0
     - 12,802
     - r06-clean-rebuild.rst
   * - 07
     - 98acbfb
     - GDS, ECO, full sign-off: PASS
     - +28.7
     - 0
     - +17.1
     - 0 short of tracks; 306 edges over the adjusted capacity
     - 0, 0
     - 12,802
     - r07-reset-fix.rst
   * - 08
     - 8848484
     - make signoff, clean checkout: PASS
     - +28.7
     - 0
     - +17.1
     - as run 07
     - 0, 0
     - 12,802
     - r08-clean-rebuild.rst
   * - 09
     - 0b74f57
     - make signoff on the new locked limits: PASS; drop with an edge feed
     - +28.7
     - 0
     - +17.1
     - as run 07
     - 0, 0
     - 12,802
     - r09-lock-rebuild.rst
   * - 10
     - af1547b
     - GDS, ECO; sign-off logic, timing, layout: 19 passed
     - +31.6
     - 0
     - +17.1
     - 0 short of tracks; 1 edge over the adjusted capacity
     - 0, not run
     - 12,802
     - r10-closure-changes.rst
   * - 11
     - 44af698
     - make signoff --record, clean checkout: PASS
     - +31.6
     - 0
     - +17.1
     - 0 short of tracks; 1 edge over the adjusted capacity
     - 0, 0
     - 12,802
     - r11-closure-signoff.rst
   * - 12
     - a20adc4
     - release 1.0: make signoff --release and make handoff, clean checkout: PASS
     - +31.6
     - 0
     - +17.1
     - as run 11
     - 0, 0
     - 12,802
     - r12-release.rst
   * - 13
     - b42471c
     - release 1.1 ECO on release 1.0's routed database, make signoff-single_issue --record: PASS
     - +31.6
     - 0
     - +17.3
     - 39 nets routed again
     - 0, 0
     - 12,802
     - r13-eco.rst
   * - 14
     - 0705572
     - release 1.1 candidate: make signoff --release (both configurations) and both hand-off sets, clean checkout: PASS
     - +31.6
     - 0
     - +17.1, +17.3
     - as runs 12 and 13
     - 0, 0
     - 12,802
     - r15-release.rst
   * - 15
     - 30eec45
     - release 1.1: make signoff --release (both configurations, faults included) and both hand-off sets, clean checkout: PASS
     - +31.6
     - 0
     - +17.1, +17.3
     - as runs 12 and 13
     - 0, 0
     - 12,802
     - r15-release.rst
   * - 16
     - 72c48f1
     - make signoff --release after the shared-code commits, clean checkout: PASS for both configurations
     - +31.6
     - 0
     - +17.1, +17.3
     - as runs 12 and 13
     - 0, 0
     - 12,802
     - r15-release.rst
   * - 17
     - c1800bd
     - 1.0 GHz grade, first build on release 1.0's settings: GDS, ECO, full sign-off; FAIL on record only (no row yet)
     - +30.5
     - 0
     - +16.9
     - 0 short of tracks; 10 edges over the adjusted capacity
     - 0, 0
     - 12,802
     - r17-grade.rst
   * - 18
     - c1800bd
     - 1.0 GHz grade, make signoff-1ghz --record on run 17's build: PASS
     - +30.5
     - 0
     - +16.9
     - as run 17
     - 0, 0
     - 12,802
     - r17-grade.rst
   * - 19
     - 589a0fc
     - make signoff --release, three configurations, clean checkout: stopped after release 1.0, whose GDS differed from run 15's in its merge date only
     - +31.6 (1.0)
     - 0
     - +17.1 (1.0)
     - as run 11
     - 0, 0
     - 12,802
     - r20-release.rst
   * - 20
     - 57cb7b3
     - release 1.2: make signoff --release (three configurations, 1.0 and 1.1 sets equal to run 15's) and make handoff-1.2, clean checkout: PASS
     - +31.6, +31.6, +30.5
     - 0
     - +17.1, +17.3, +16.9
     - as runs 11 and 17
     - 0, 0
     - 12,802
     - r20-release.rst
   * - 21
     - 57cb7b3
     - release 1.2 rebuilt to its ECO stage's GDS: routed DEF sum recorded in full, GDS equal to run 20's with the header dates zeroed
     - as run 20
     - 0
     - as run 20
     - as run 17
     - not run
     - 12,802
     - r21-release-1.2-def.rst
   * - 22
     - 5382654, settings before closure
     - compact derivative, trial on its die with release 1.0's settings: global route
     - +14.2 (flow)
     - 0
     - +20.0 (flow)
     - 40 edges one track over the adjusted capacity, none short of tracks
     - not routed
     - 11,467
     - r22-compact-trial.rst
   * - 23
     - 5382654, settings as listed
     - compact derivative, 14 closure steps judged at global route, most over two placement draws
     - +13.0 to +26.4 (flow)
     - 0
     - +20.0 (flow)
     - 91 down to 1 to 4
     - not routed
     - 11,467
     - r23-compact-closure.rst
   * - 24
     - 5382654, 0fc410a
     - compact derivative routed: GDS, ECO, full sign-off twice: FAIL on sdc (reference register up to 2.5 ps off the mean) and record, then PASS with --record and every own check
     - +48.1
     - 0
     - +13.0
     - 1 edge over the adjusted capacity, free tracks
     - 0, 0
     - 11,467
     - r24-compact.rst
   * - 25
     - be5046c
     - release 1.3: make signoff --release (four configurations; the 1.0, 1.1 and 1.2 sets equal to their manifests) and make handoff-1.3, clean checkout: PASS
     - +31.6, +31.6, +30.5, +48.1
     - 0
     - +17.1, +17.3, +16.9, +13.0
     - as runs 11, 17 and 24
     - 0, 0
     - 12,802; 11,467
     - r25-release.rst
   * - 26
     - f5051db
     - low-power build, first routed build with release 1.0's settings, full sign-off: 13.375 mW, FAIL on frozen (release 1.0 not built) and record only; global-route trials of placement settings
     - +34.4
     - 0
     - +12.3
     - 18 edges over the adjusted capacity, free tracks
     - 0, 0
     - 12,802
     - r26-lowpower-first.rst
   * - 27
     - dd0d911, 2337c4e
     - low-power build with its closure settings (placer aim 0.85, threshold voltages recovered by slack in the ECO stage), full sign-off twice: 12.997 mW, PASS with --record and every own check
     - +32.9
     - 0
     - +12.5
     - 1 edge over the adjusted capacity, free tracks
     - 0, 0
     - 12,802
     - r27-lowpower.rst
   * - 28
     - 3730aee
     - release 1.4: make signoff --release (five configurations; the 1.0 to 1.3 sets equal to their manifests) and make handoff-1.4, clean checkout: PASS
     - +31.6, +31.6, +30.5, +48.1, +32.9
     - 0
     - +17.1, +17.3, +16.9, +13.0, +12.5
     - as runs 11, 17, 24 and 27
     - 0, 0
     - 12,802; 11,467
     - r28-release.rst
   * - 29
     - 3730aee
     - release 1.4's commit rebuilt to its ECO stage's GDS on a clean clone: routed DEF identical to run 28's, GDS equal with the header dates zeroed; no sign-off
     - n/a
     - n/a
     - n/a
     - as run 27
     - n/a
     - 12,802
     - r29-release-1.4-def.rst
   * - 30
     - 851ded8
     - wide-memory derivative, SRAM arrangement: strip and facing pair, two placement draws each, through global route with the congestion map; facing pair kept
     - +13.2 to +18.5 (global route)
     - 0
     - +20.0 (global route)
     - 0 or 1 edge over the adjusted capacity, free tracks
     - n/a
     - 12,802
     - r30-widemem-arrangement.rst
   * - 31
     - 9981d39
     - wide-memory derivative, first routed build on the low-power build's settings, full sign-off: 12.629 mW, drop 0.41%; FAIL on frozen (the 256x64 view not read) and record only
     - +30.4
     - 0
     - +15.0
     - 1 edge over the adjusted capacity, free tracks
     - 0, 0
     - 12,802
     - r31-widemem-first.rst
   * - 32
     - 03dd798
     - wide-memory derivative with the seed spare cluster beside its SRAM, make signoff-widemem with --record: PASS (29 checks) and every own check; 12.659 mW, drop 0.44%
     - +30.0
     - 0
     - +15.6
     - 1 edge over the adjusted capacity, free tracks
     - 0, 0
     - 12,802
     - r32-widemem.rst
   * - 33
     - 96dfb6f
     - release 1.5: make signoff with --release for all six configurations on a clean clone, 103 minutes; every one PASS, the 1.0 to 1.4 sets equal to their manifests; make handoff-1.5
     - +31.6, +31.6, +30.5, +48.1, +32.9, +30.0
     - 0
     - +17.1, +17.3, +16.9, +13.0, +12.5, +15.6
     - as runs 11, 17, 24, 27 and 32
     - 0, 0
     - 12,802; 11,467
     - r33-release.rst
   * - 34
     - 4f06351
     - release 1.6's ECO on release 1.5's routed database, five attempts: the decision path -6.8, -14.0, +13.3, +8.9 and +16.5 ps routed on the flow's extraction; the fifth kept, with the VDD via change over the SRAMs; equivalence PASS, and FAIL with one ECO gate swapped
     - +16.5
     - 0
     - +16.4
     - 53 nets routed again
     - 0, 0
     - 12,802
     - r34-rounding-eco.rst
   * - 35
     - 4f06351
     - release 1.6: make signoff-rounding with --record: PASS (29 checks) and every own check; 12.660 mW, drop 0.44%, every strap end at most 1.03 mA; a first run failed on record alone
     - +27.1
     - 0
     - +15.6
     - as run 34
     - 0, 0
     - 12,802
     - r35-rounding.rst
   * - 36
     - d9a94dd
     - release 1.6: make signoff with --release for all seven configurations on a clean clone, 110 minutes; every one PASS, the 1.0 to 1.5 sets equal to their manifests, release 1.6's routed DEF equal to run 35's; make handoff-1.6
     - +31.6, +31.6, +30.5, +48.1, +32.9, +30.0, +27.1
     - 0
     - +17.1, +17.3, +16.9, +13.0, +12.5, +15.6, +15.6
     - as runs 11, 17, 24, 27, 32 and 34
     - 0, 0
     - 12,802; 11,467
     - r36-release.rst
   * - 37
     - 62b24c0
     - release 1.7's ECO on release 1.6's routed database (two NAND2 spares on the age register's hold term, six nets routed again), then make signoff-ordering with --record: PASS (30 checks, the planted release 1.6 rule caught) and every own check, 12.671 mW; a first run failed on the bench's thirteenth run alone
     - +27.1
     - 0
     - +15.6
     - 6 nets routed again
     - 0, 0
     - 12,802
     - r37-ordering.rst
   * - 38
     - b1fe07c
     - release 1.7: make signoff with --release for all eight configurations on a clean clone, 107 minutes; releases 1.0 to 1.6 PASS with their sets equal to their manifests, release 1.7 FAIL on its record check alone (its rows were committed later)
     - +31.6, +31.6, +30.5, +48.1, +32.9, +30.0, +27.1, +27.1
     - 0
     - +17.1, +17.3, +16.9, +13.0, +12.5, +15.6, +15.6, +15.6
     - as runs 11, 17, 24, 27, 32, 34 and 37
     - 0, 0
     - 12,802; 11,467
     - r38-release.rst
   * - 39
     - bb79b38
     - release 1.7: make signoff-ordering with --release on run 38's build, PASS (31 checks); make handoff-1.7
     - +27.1
     - 0
     - +15.6
     - as run 37
     - 0, 0
     - 12,802
     - r38-release.rst
