Seille-HFB release history
==========================

Every release of Seille-HFB is one commit. Its release run is
``make signoff SIGNOFF_RUN_ARGS=--record`` on a fresh clone of that commit
with an empty build folder, at 8 threads, which builds the block from
synthesis to GDS and runs the sign-off command and every own check. A
release is signed off when that run ends in SIGNOFF PASS at the level
``seille_hfb``, also with ``--release``, and every own check passes. The RTL
was frozen from run 05 to release 1.3, so releases 1.0 to 1.3 differ
only in the flow and its settings. Release 1.4 changes the RTL.

=======  =======  ===  =========  ==========  ===========  ===============  ==========
Release  Commit   Run  Die (um2)  Core (um2)  Utilization  Cell area (um2)  Power (mW)
=======  =======  ===  =========  ==========  ===========  ===============  ==========
1.4      cc16521  29   32,369     30,824      56.0%        8,600.4          54.3
1.3      1655014  25   32,314     30,771      55.9%        8,537.7          54.2
1.2      4edabf4  20   32,314     30,771      56.1%        8,583.0          54.2
1.1      cdb482f  16   33,101     31,538      55.2%        8,684.7          54.3
1.0      8888913  12   33,101     31,538      56.2%                         60.5
=======  =======  ===  =========  ==========  ===========  ===============  ==========

Cell area is the sign-off command's ``cell_area_um2``, which leaves the taps
out. Utilization is that of the routed block in the project's floorplan
check, which counts taps and macros. Power is at TT on the workload, with
the SRAMs at the specification's estimates.

Release 1.4
-----------

Release 1.4 is commit cc16521, and its release run is run 29 (run 29's
record). It adds the output overrange register, OVERRANGE and
OVERRANGE_TAKE (Seille-HFB interface specification, section "Output
overrange status"), and mends a core-register read met by a core reset,
which could return zero with ACCESS_DROPPED clear. The register was first
built as a functional ECO on release 1.3's layout (run 27), which was never
released. Release 1.4 is instead a new layout of the merged RTL with
release 1.3's flow. Its global routing repairs the scan inputs' hold
against an earlier budget and repairs hold a second time on its final
routes, because the first build stopped in the timing ECO on a scan-input
path that no flavour swap could lift. The floorplan sizes the core from the
synthesized cells, so the die grows by 0.27 um in height and 0.05 um in
width, to 161.352 x 200.610 um.

The sign-off command ended in SIGNOFF PASS with 27 checks passed and 8 of
8 goals:

.. code-block:: text

   SIGNOFF PASS seille_hfb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/seille_hfb.toml --release`` on the same build ended
with:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two own checks fail and stand in ``signoff/pending``. ``make
calibration-hold`` shows that calibration moves designed taps, which
requirement 5 forbids and which needs the customer's decision (Seille-HFB
specification, section "Open fault of the estimate"). ``make
flow-check-clocks`` reads a skew at SS of 77.4 ps against release 1.3's
goal of 70 ps, because one flop of the correlator's accumulate-gate tree
sits on a first-level buffer. The margins of release 1.4 against release
1.3:

==================================  =============  =============
Figure                              1.3 (run 25)   1.4 (run 29)
==================================  =============  =============
setup, SS, ps                       +41.9          +45.9
hold, FF, ps                        +6.2           +6.4
clock-pin slew at TT, ps            36.1           38.0
insertion at SS, full span, ps      326.0          322.5
insertion at SS, alt rate, ps       328.3          323.2
flop mean at SS, modes apart, ps    2.2            0.7
skew at SS, ps                      58.7           77.4
macro lead at SS, ps                33.2 to 40.9   32.7 to 41.0
power at TT, mW                     54.20          54.34
routed utilization                  55.9%          56.0%
cell area, um2                      8,537.7        8,600.4
SLVT share                          1.94%          1.93%
IR drop, VDD                        1.82%          2.00%
wire, mm                            448.6          450.0
==================================  =============  =============

Release 1.3
-----------

Release 1.3 is commit 1655014, and its release run is run 25 (run 25's
record). It routes every clock net that drives no flop or macro pin on M6
and M7 with double spacing, designs the leaf nets for their slew, and
trims the macro clock leads on the routed database in the timing ECO. The
sign-off command ended in SIGNOFF PASS with 28 checks passed and 8 of 8
goals, the new goal of at most 50 ps on the clock-pin slew at TT among
them. Every own check passed, and the run ended with:

.. code-block:: text

   signoff: the command and every own check passed

``signoff run signoff/seille_hfb.toml --release`` on the same build ended
with:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second build of the same commit from an empty folder wrote the same
final layout and passed the sign-off command's timing checks. The release
commit still lists run 23's miss of the macro lead window in
``signoff/pending``, which the sign-off command did not count against it;
the commit that records run 25 empties the file. Run 23, the
build of commit 89eea1a before the lead trim, met every target but the
macro lead window (33.2 to 49.5 ps). The margins of release 1.3 against
release 1.2:

==================================  =============  =============
Figure                              1.2 (run 20)   1.3 (run 25)
==================================  =============  =============
setup, SS, ps                       +44.7          +41.9
hold, FF, ps                        +6.0           +6.2
clock-pin slew at TT, ps            59.6           36.1
insertion at SS, full span, ps      324.0          326.0
insertion at SS, alt rate, ps       333.4          328.3
flop mean at SS, modes apart, ps    9.4            2.2
skew at SS, ps                      62.1           58.7
macro lead at SS, ps                33.0 to 46.3   33.2 to 40.9
power at TT, mW                     54.20          54.20
clock network power, mW             6.03           6.10
routed utilization                  56.1%          55.9%
cell area, um2                      8,583.0        8,537.7
SLVT share                          1.78%          1.94%
IR drop, VDD                        1.92%          1.82%
wire, mm                            451.2          448.6
==================================  =============  =============

Release 1.2
-----------

Release 1.2 is commit 4edabf4, and its release run is run 20 (run 20's
record). The flow took 70 minutes of stage time, and the whole run took 142
minutes, part of it beside run 19's own checks. The sign-off command ended
in SIGNOFF PASS with 28 checks passed, ``die_area_um2`` at 32,314 against
the release's goal of 32,650 and ``power_mw`` at 54.20 against 55.0. Every
own check passed, and the run ended with:

.. code-block:: text

   signoff: the command and every own check passed

``signoff run signoff/seille_hfb.toml --release`` on the same build then
ended with:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_latency_clocks=8 bench_output_samples_per_kclk=2000 bench_tap_refresh_cycles=4096 synth_cells=48688 die_area_um2=32314 core_area_um2=30771 cell_area_um2=8583 wire_length_um=4.5119e+05 power_mw=54.201 period_ns=1 setup_slack_ns=0.044749 hold_slack_ns=0.006035 timed_endpoints=58743 exceptions=31 excepted_endpoints=1096 max_delays_ns=32.25 latency_mode_difference_clocks=0
   SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 recovers area without changing what the block does. The flow
sizes the core from the cells' measured growth, drops the endcaps, builds
the scan-enable tree from smaller buffers and repairs hold to 9 ps before
routing. The ECO now acts at its margins and lifts what routing leaves
(run records "Run 17: where release 1.1's area goes" to "Run 20: release
1.2"). The die is 161.298 x 200.340 um around a core of 156.978 x
196.020 um. It is 787 um2 (2.4%) smaller than release 1.1's die, at 56.1%
routed utilization. ``make area-breakdown`` lists the cells that each stage
adds, by cause.

The margins against release 1.1 are:

=================================================  ================  ================
Figure                                             1.1 (run 16)      1.2 (run 20)
=================================================  ================  ================
die                                                33,101 um2        32,314 um2
utilization, routed                                55.2%             56.1%
power, TT                                          54.3 mW           54.2 mW
setup, full span SS                                +22.2 ps          +44.7 ps
hold, functional modes, FF                         +7.4 ps           +6.0 ps
hold, scan shift, FF                               +7.4 ps           +6.0 ps
insertion delay, SS, full span / alternate rate    330.6 / 330.5 ps  324.0 / 333.4 ps
skew, SS                                           76.6 ps           62.1 ps
skew, FF                                           41.5 ps           36.2 ps
clock-pin slew, TT                                 39.8 ps           59.6 ps
IR drop, VDD                                       1.78%             1.92%
SLVT share                                         2.03%             1.78%
wire                                               455.0 mm          451.2 mm
=================================================  ================  ================

The signed-off scope is the RTL, the layout and its constraints in the
modes full_span, alt_rate and scan_shift at every corner that the locked
limits name, the area and power goals, and the hand-off views that
``make views`` builds from that layout. Release 1.2 is not fully at its own
targets, because the alternate rate's insertion delay stands 2.8 ps over
release 1.1's. Commits after 4edabf4 change only records and documents.

The clock-pin slew of run 19, 46.6 ps at TT, is not a second reading of
this release. Run 19 was built from commit 5aa7f5f, without the shift-mode
early budget of -10 ps that commit 4edabf4 restores, and the budget changes
the hold repair of the tree stage and of global routing.

Release 1.1
-----------

Release 1.1 is commit cdb482f, and its release run is run 16 (run 16's
record). The flow took 83 minutes of stage time. The sign-off command ended
in SIGNOFF PASS with 28 checks passed and ``power_mw`` at 54.27 against the
goal of 55.0, the run passed every own check, and ``--release`` on the same
build also ended in SIGNOFF PASS. The die is 33,101 um2, as in release 1.0.

Release 1.1 cut the power of the clock network with a tree of 20-flop
clusters and no dummy loads, and it repaired the shift-mode inputs against
an early budget of -10 ps. The margins against release 1.0, from run 16's
record, are:

==================================  ==================  ==================
Figure                              1.0 (run 12)        1.1 (run 16)
==================================  ==================  ==================
power, TT                           60.5 mW             54.3 mW
setup, full span SS                 +28.5 ps            +22.2 ps
hold, functional modes, FF          +5.5 ps             +7.4 ps
hold, scan shift, FF                +4.8 ps             +7.4 ps
insertion delay, SS                 340.1 ps            330.6 ps
skew, SS                            65.8 ps             76.6 ps
utilization, routed                 56.2%               55.2%
die                                 33,101 um2          33,101 um2
cells placed                        59,778              56,869
SLVT share                          3.77%               2.03%
wire                                457.5 mm            455.0 mm
IR drop, VDD                        1.81%               1.78%
router violations, DRC, LVS         0, pass, pass       0, pass, pass
==================================  ==================  ==================

Release 1.0
-----------

Release 1.0 is commit 8888913, and its release run is run 12 (run 12's
record). It ended in SIGNOFF PASS, also with ``--release``, and passed every
own check, at 60.5 mW and 33,101 um2. The die is 163.242 x 202.770 um, with
the core sized for run 10's 15.5% cell growth. Its hold, +4.8 ps in scan
shift and +5.5 ps in the functional modes, is the bar that later releases
must not fall below.

Release 1.0's flow was built a second time from a fresh clone of commit
f1641a3 at 8 threads, and that build was not kept. After routing it read
2.3 ps less setup (+26.2 against +28.5 ps), 0.3 ps less hold in scan shift
at FF (+4.5 against +4.8 ps) and 0.09 mm more wire than run 12.
