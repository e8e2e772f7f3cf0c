Run 29: release 1.4
===================

Release 1.4 brings the output overrange register and the mend of a
core-register read met by a core reset. The register was first built as a
functional ECO on release 1.3's layout (runs 26 and 27), whose release run
never ran. Release 1.4 is instead a full build of the merged RTL with
release 1.3's flow, so that one layout carries both changes. The
synthesized design has 48,827 cells (release 1.3's synthesis: 48,706), and
the floorplan sizes the die from them at 161.352 x 200.610 um (release 1.3:
161.298 x 200.340 um).

Build 29a: a scan input the timing ECO could not lift
-----------------------------------------------------

The first build, of the merged RTL at commit 2c9ead2 in a persistent
folder at 8 threads, routed with 0 violations and then stopped in the
timing ECO:

.. code-block:: text

   eco: hold round 0, 1 endpoints, 0 cells slower
   u_snapshot.g_band[3].g_half[1].u_memory.enable_pin_reg/SI (SDFHx1_ASAP7_75t_R)  243.4  242.3   -1.1 (VIOLATED)
   worst hold slack -1.1 ps
   Error: eco.tcl, 95 eco check: scan_shift at fast misses timing after the swaps

The flop heads scan chain 2, and its path from ``scan_in[2]`` runs through
the port buffer alone (already RVT), so no flavour swap can add delay. The
input budget's reference pin had its clock at 202.3 ps at FF and the head's
leaf at 235.7 ps, and global routing had repaired the path against
``constraints/flow.sdc``'s early budget of -10 ps without seeing it at
risk: routing and extraction took about 20 ps from it.

Build 29b: the repair that left the path alone
----------------------------------------------

``flow/global_route.tcl`` then repaired the 16 scan inputs against a
budget of -30 ps (commit dbfb69b). The stage still ended with the head at
-18.6 ps against that budget. Its hold repair had found 496 endpoints, the
worst at -7.4 ps on another flop, and this path was not among them: it lost
its slack in the incremental routes and legalization after the repair. A
probe session on the stage's database, with the same constraints and the
placement's parasitics, read -7.2 ps, and one more ``repair_timing -hold``
fixed it with two delay buffers (+10.4 ps against the -30 ps budget). The
stage now repairs hold a second time on its final routes (commit bbb698a),
which found 2 endpoints and added 4 buffers, and the stage ended at +9.0 ps
of hold and +34.1 ps of setup.

Build 29c and the release run
-----------------------------

With the second hold pass the build in the persistent folder (29c) went
through the timing ECO (hold +6.0 ps at FF in every session after the
swaps) to GDS. Its sign-off run failed two checks. The crossings check
found 20 unlisted crossings in each functional mode from
``u_overrange.write_count_clear_reg``, which is the ``cfg_clk`` flop of
``command_wdata[8]`` that synthesis named after the overrange block's input
that it drives. It joined the qualified command crossing (commit cc16521).
The record check compared against release 1.3's record, which the release
run renews. ``make flow-check-clocks`` read 78.7 ps of skew at SS against
release 1.3's goal of 70 ps.

The release run started as ``make signoff SIGNOFF_RUN_ARGS=--record`` on a
fresh clone of commit bbb698a with an empty build folder, at 8 threads.
While its flow was in the timing ECO, the clone was moved to commit cc16521,
which changes only ``signoff/seille_hfb.toml`` and ``signoff/pending``,
neither of them an input of any flow stage, so the sign-off command and the
own checks read the release commit's configuration. The flow took about 95
minutes, shared with other work on the machine. The sign-off command
ended with:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 500 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  clocks       21 of 21 items passed, 956 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... die_area_um2=32369 core_area_um2=30824 cell_area_um2=8600.4 wire_length_um=4.4995e+05
     power_mw=54.335 period_ns=1 setup_slack_ns=0.045878 hold_slack_ns=0.006445 ...
   SIGNOFF PASS seille_hfb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable there because the clone's folder has no locked
limits beside it. ``signoff run signoff/seille_hfb.toml --release`` on the
same build, with its own output folder and the locked limits beside the
clone, compared the lock and the renewed record:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that ``make signoff`` runs after the command:

.. code-block:: text

   PASS utilization                56.0% routed (cells 8698 um2, macros 8567 um2, core 30824 um2), allowed 55.5% to 56.5%
   PASS slvt_share                 1088 of 56458 placed cells SLVT (1.93%), allowed 28%
   PASS core_balance: core chains of 604 to 605 flops, cfg chain of 94
   PASS full_span slow insertion target    322.5 ps  limit 330.6 ps
   FAIL full_span slow skew target         77.4 ps  limit 70 ps
   PASS full_span slow macro lead min      32.7 ps  limit at least 32 ps
   PASS full_span slow macro lead max      41.0 ps  limit 42 ps
   PASS alt_rate slow insertion target    323.2 ps  limit 330.6 ps
   FAIL alt_rate slow skew target          77.4 ps  limit 70 ps
   PASS full_span typical clock-pin slew     38.0 ps  limit 50 ps
   PASS mode mean arrival difference 0.7 ps (307.9 and 308.6)  limit 3 ps

Every other own check passed and refused its bad inputs: the floorplan,
scan and clock cases, the scan shift and four-state simulations, the rate
switch (shortest phase 474.9 ps at SS and 486.3 ps at FF, new clock within
5.04 ``clk_b`` cycles, 40 of 40 switches), the views and their cases, the
proofs, and the bench's planted faults and RTL edits. The run ended after
10,446 s with exactly the two listed misses:

.. code-block:: text

   calibration-hold: BENCH FAIL (1 mismatches), see build/calibration_hold/run.log
   signoff: failed: flow-check-clocks calibration-hold

The skew
--------

Both builds have one flop, ``correlation[184]_reg``, at 245.1 ps at SS in
full span (244.5 ps in 29c), 31 ps ahead of every other flop. It hangs on
``clkbuf_1_1__f_u_correlator.accumulate_clk``, the first-level buffer of the
correlator's accumulate-gate tree. The tree builder clustered that tree's
320 sinks into 20 groups and gave only 19 of them a leaf buffer:

.. code-block:: text

   [INFO CTS-0098] Clock net "u_correlator.accumulate_clk"
   [INFO CTS-0099]  Sinks 320
   [INFO CTS-0100]  Leaf buffers 19
   [INFO CTS-0102]  Path depth 2 - 3

Without that flop the earliest sinks are the macros, 266.9 ps in 29c, which
would give about 56 ps of skew. The specification's limit of 80 ps is met,
and hold and setup close in every mode. Release 1.3's goal of 70 ps is
missed and stands in ``signoff/pending``. A fix belongs in the tree stage
(a leaf buffer for a one-sink cluster, or balanced levels), which needs a
rebuild from the tree.

Figures
-------

========================================  ==============  ==============  ==============
Figure                                    29c             release         release 1.3
========================================  ==============  ==============  ==============
setup, SS, ps                             +45.2           +45.9           +41.9
hold, FF, ps                              +6.1            +6.4            +6.2
skew at SS, ps                            78.7            77.4            58.7
insertion at SS, full span / alt, ps      323.2 / 324.1   322.5 / 323.2   326.0 / 328.3
macro lead at SS, ps                      32.5 to 41.0    32.7 to 41.0    33.2 to 40.9
power at TT, mW                           54.34           54.34           54.20
IR drop VDD / VSS, %                      2.00 / 1.39     2.00 / 1.39     1.82 / 1.29
cell area, um2                            8,600.8         8,600.4         8,537.7
wire, mm                                  449.9           450.0           448.6
========================================  ==============  ==============  ==============

Not checked in this run: a second release build of the same commit, and
the rate switch and views of build 29c, whose own checks were not run.
