Runs
====

One row per run that decided something. Figures at SS in full span unless
said otherwise. A blank cell is a figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Utilization (%)
     - Power at TT (mW)
   * - 01 sizing, TAPS = 2
     - 3f7ab16
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 23,442
     - 
     - 
   * - 01 sizing, TAPS = 3
     - 3f7ab16
     - detailed placement
     - 0 (+24.2)
     - 0
     - 
     - 
     - 
     - 26,424
     - 
     - 
   * - 01 sizing, TAPS = 4
     - 3f7ab16
     - detailed placement
     - 0 (+8.0)
     - 0
     - 
     - 
     - 
     - 29,388
     - 
     - 
   * - 02 calibration study
     - 34bc823
     - model only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 03 placement and tree trial
     - 37e6486
     - detailed placement, tree trial
     - 0 (+21.8)
     - 0
     - 
     - 
     - 
     - 29,399

     - 57.2 placed
     - 
   * - 04 scan, tree and global route (trial)
     - a1006f7
     - global routing
     - -31.6 (trial scan-port bounds)
     - -585.6
     - -11.9
     - 0
     - 
     - 29,399
     - 
     - 
   * - 05 first routed database and full sign-off
     - 41bbce2
     - GDS, signoff run
     - -25.9
     - -45.6
     - -36.6 (scan shift), -2.7 (FF)
     - 0
     - 0
     - 29,399
     - 59.5 routed
     - 
   * - 06 second routed database, ECO and full sign-off
     - this record's commit
     - GDS, signoff run
     - +22.9
     - 0
     - -0.28 (scan shift, FF)
     - 0
     - 0
     - 31,079
     - 58.3 routed
     - 136.5
   * - 07 power grid, feed points and SRAM power (study on run 06)
     - 91fce7c
     - grid analysis on run 06's tree database
     - 
     - 
     - 
     - 
     - 
     - 31,079
     - 
     - 64.2 (study on run 06)
   * - 08 outline and placement density (two placements)
     - fb970cd
     - detailed placement
     - 0 (+5.3)
     - 0
     - 
     - 
     - 
     - 32,315
     - 
     - 
   * - 09 scan chain order
     - 5c59d2e
     - scan stitching
     - 
     - 
     - 
     - 
     - 
     - 32,315
     - 
     - 
   * - 10 routed closure and full sign-off
     - 1de980c
     - GDS, signoff run, own checks
     - +21.8
     - 0
     - +4.7 (scan shift, FF)
     - 0
     - 0
     - 32,315
     - 54.7 routed
     - 61.0
   * - 11 rate switch at spread phase offsets
     - 0e330df (run 06), 1de980c (run 10)
     - simulation on the routed netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 12 release run: core sized for 15.5% growth, fresh clone, empty build
     - 8888913
     - GDS, signoff run (PASS, also ``--release``), own checks
     - +28.5
     - 0
     - +4.8 (scan shift, FF)
     - 0
     - 0
     - 31,538
     - 56.2 routed
     - 60.5
   * - 13 power breakdown of release 1.0 (report on run 12's routed database)
     - 0a59f9b
     - report
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 60.4 (34.4 logic, 26.0 SRAM estimates)
   * - 14 clock tree for power: five trees from run 12's scan-stitched database
     - 90afd8d
     - tree stage
     - +20.5 (tree_d, flow constraints)
     - 0
     - +10.3 (tree_d, flow constraints)
     - 
     - 
     - 31,538
     - 
     - 54.0 (tree_d at the tree stage: 28.0 logic, 26.0 SRAM estimates)
   * - 15 first routed build with the new tree (tree_d), fresh clone, empty build
     - 0a59f9b
     - GDS, signoff run (FAIL: clock slew at TT on one leaf net), own checks
     - +31.0
     - 0
     - +4.6 (scan shift, FF)
     - 0
     - 0
     - 31,538
     - 55.1 routed
     - 53.8 (clock 5.6, sequential 12.5, combinational 9.7, SRAM 26.1)
   * - 16 release 1.1: tree of 20-flop clusters, shift-mode input hold margin, fresh clone, empty build
     - cdb482f
     - GDS, signoff run (PASS, also ``--release``), own checks
     - +22.2
     - 0
     - +7.4 (FF, every mode)
     - 0
     - 0
     - 31,538
     - 55.2 routed
     - 54.3 (clock 6.0, sequential 12.4, combinational 9.7, SRAM 26.1)
   * - 17 area breakdown of release 1.1 (report on run 16's databases), ECO at study margins on run 16's routed database
     - ff05808
     - report; ECO and its check sessions
     - +22.2 (+50.1 after 20 setup swaps at a 25 ps study margin)
     - 0
     - +7.4 (+8.0 after 2 hold swaps at an 8 ps study margin)
     - 
     - 
     - 31,538
     - 55.2 routed (cells 8,848 um2, 957.6 um2 added after synthesis)
     - 
   * - 18 S1, outline and macro lead alone, 6 threads
     - ff05808
     - GDS (not signed off); ECO with check sessions, tree check
     - +41.8 (ECO session)
     - 0
     - +8.1 (FF, every mode)
     - 0
     - 0 router violations
     - 31,079
     - 56.5 at global routing (cells 8,983 um2); skew at SS 52.2 ps
     - 
   * - 18 S2a, placer reverting its repairs, 6 threads
     - ff05808
     - global placement
     - -364.9 (placement, ideal clocks)
     - 
     - 
     - 
     - 
     - 30,676
     - 56 placed (2,656 repair buffers)
     - 
   * - 18 S2, release settings at 9.3% growth, 6 threads
     - ff05808
     - global routing
     - +30.1 (-31.5 before repair)
     - 0
     - +9.0
     - 0
     - 
     - 30,676
     - 56.2 at global routing (cells 8,685.6 um2)
     - 
   * - 18 S3, S2 with the read-address registers pulled, 3 threads
     - ff05808
     - global routing
     - +30.1 (-31.6 before repair)
     - 0
     - +5.8
     - 0
     - 
     - 30,676
     - 56.3 at global routing (cells 8,689.5 um2)
     - 
   * - 19 first release build of 1.2, fresh clone, empty build
     - 5aa7f5f
     - GDS, signoff run (PASS), own checks (all passed)
     - +52.3
     - 0
     - +2.0 (scan shift, FF; under release 1.0's +4.8)
     - 0
     - 0
     - 30,771
     - 56.0 routed (cells 8,662 um2)
     - 54.1 (clock 6.0, sequential 12.4, combinational 9.6, SRAM 26.1)
   * - 20 release 1.2: area recovery, ECO at its margins, fresh clone, empty build
     - 4edabf4
     - GDS, signoff run (PASS, also ``--release``), own checks (all passed)
     - +44.7
     - 0
     - +6.0 (FF, every mode)
     - 0
     - 0
     - 30,771
     - 56.1 routed (cells 8,680 um2)
     - 54.2 (clock 6.0, sequential 12.4, combinational 9.7, SRAM 26.1)
   * - 21 clock-net record of runs 19 and 20
     - 221c419
     - record only (runs 19 and 20's final databases)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 22 S5, clock rule and layers from run 20's scan-stitched database
     - 9e803bb's flow with the platform's M6 and M7 wire figures, before commit
     - detailed routing
     - +44.6 (before the ECO)
     - 0
     - +5.7
     - 0
     - 0
     - 30,771
     - 
     - 
   * - 23 release 1.3's build, fresh clone, empty build (9e803bb to detailed routing)
     - 89eea1a
     - GDS, signoff run (PASS), own checks (flow-check-clocks fails: macro lead)
     - +41.9
     - 0
     - +6.2 (FF, every mode)
     - 0
     - 0
     - 30,771
     - 55.9 routed (cells 8,538 um2)
     - 54.2 (clock 6.1, sequential 12.4, combinational 9.6, SRAM 26.1)
   * - 23 second build of 89eea1a, fresh clone, empty build
     - 89eea1a
     - final database, signoff run --only timing (8 of 8 passed)
     - +37.8
     - 0
     - +6.4 (FF, every mode)
     - 
     - 
     - 30,771
     - 
     - 
   * - 24 macro lead trim on run 23's routed database (copy of its build folder)
     - 33e8a4a
     - ECO and final database, flow clock reports (every target met)
     - +42.2 (ECO check)
     - 0
     - +6.1 (FF, ECO check)
     - 
     - 
     - 30,771
     - 
     - 
   * - 24 leaf ECO at a study limit of 33 ps on run 23's routed database
     - 1655014
     - leaf ECO stage (2 drivers upsized, 0 router violations)
     - 
     - 
     - 
     - 
     - 0
     - 30,771
     - 
     - 
   * - 25 release 1.3, fresh clone, empty build
     - 1655014
     - GDS, signoff run (PASS, also --release), every own check passed
     - +41.9
     - 0
     - +6.2 (FF, every mode)
     - 0
     - 0
     - 30,771
     - 55.9 routed (cells 8,538 um2)
     - 54.2 (clock 6.1, sequential 12.4, combinational 9.6, SRAM 26.1)
   * - 25 second build of 1655014, fresh clone, empty build
     - 1655014
     - final database, flow-check-clocks (PASS), signoff run --only timing (8 of 8 passed)
     - +41.9
     - 0
     - +6.2 (FF, every mode)
     - 
     - 
     - 30,771
     - 
     - 
   * - 26 overrange ECO trials on run 25's release build (study folder)
     - 70e8ebe, changed between tries
     - ECO routed and timed, signoff run (FAIL: frozen, parasitics, electrical, power, ir, goals, record)
     - +12.6
     - 0
     - +6.1 (FF, every mode)
     - 
     - 0
     - 30,771
     - 56.0 routed
     - 
   * - 27a overrange ECO by make eco on run 25's release build
     - b2cd62a
     - ECO GDS, signoff run (29 passed, record failed), own checks (eco-check-clocks failed: 331.6 ps)
     - +51.6
     - 0
     - +6.1 (FF, every mode)
     - 
     - 0
     - 30,771
     - 56.0 routed
     - 54.30
   * - 27b overrange ECO by make eco, clock stage by leaf arrival
     - 38d6dde
     - ECO GDS, signoff run --record (PASS), every own check of the ECO passed
     - +51.7
     - 0
     - +6.0 (FF, every mode)
     - 
     - 0
     - 30,771
     - 56.0 routed (cells 8,579 um2)
     - 54.31

   * - 28 calibration estimate: study and bench test
     - 2c9ead2
     - floating-point study, ``make calibration-hold`` (fails: 32 of 32 designed taps moved)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 29a release 1.4, merged RTL, first build
     - 2c9ead2
     - detailed route (0 violations), timing ECO stopped: hold -1.1 ps at FF in scan shift on scan_in[2]'s chain head
     - 
     - 
     - -1.1 (FF, scan shift)
     - 
     - 0
     - 30,824
     - 
     - 
   * - 29b scan inputs repaired against -30 ps
     - dbfb69b
     - global route, stopped: hold -18.6 ps against that budget on the same head
     - +34.1 (global route)
     - 0
     - -18.6 (budget -30 ps)
     - 
     - 
     - 30,824
     - 
     - 
   * - 29c second hold pass at global route
     - bbb698a
     - GDS, sign-off run (27 passed, crossings and record failed), flow-check-clocks (skew 78.7 ps against the goal of 70)
     - +45.2
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 30,824
     - 
     - 54.34
   * - 29 release 1.4: make signoff --record on a fresh clone
     - cc16521
     - GDS, SIGNOFF PASS (27 checks; 29 with --release), own checks but calibration-hold and flow-check-clocks (skew 77.4 ps against the goal of 70)
     - +45.9
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 30,824
     - 56.0 routed (cells 8,600 um2)
     - 54.34

The signoff figures that later runs record go to ``runs/signoff.csv`` (``signoff
run --record``), first written by run 06.
