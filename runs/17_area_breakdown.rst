Run 17: where release 1.1's area goes
=====================================

Before anything was changed for release 1.2, we measured release 1.1's
build (run 16, commit cdb482f) stage by stage. ``scripts/area/breakdown.sh``
lists the standard cells of every stage's database, compares each stage with
the one before, and sorts what was added by the name that the adding command
gives its cells. It also follows every hold buffer to the path it delays,
and every repair buffer up to the net that its tree splits.
``make area-breakdown`` runs it on the build folder. Its full output for
run 16 is ``runs/17_area_breakdown.txt``, which that script generated.

The same run holds two measurements on run 16's routed database that
findings E1 and E2 of the design review ask for.

Growth by cause
---------------

Synthesis leaves 7,890.5 um2 of cells once each flop is counted as its scan
twin, which is what the floorplan sizes the core from. The routed database
holds 8,848.1 um2 without fill, 957.6 um2 (12.1%) more. The scan swap's
666.3 um2 is already in the floorplan's count, so the growth is the rest:

==================================  ============  ========  ===================================
Cause                               Stage         um2       Cells, main masters
==================================  ============  ========  ===================================
hold repair                         tree          263.3     3,612 BUFx2 (R)
hold repair                         global route  14.8      203 BUFx2 (R)
timing-driven rebuffering           placement     176.8     2,106 BUFx2 to BUFx6f (L)
clock tree                          tree          139.1     379 BUFx8, 312 BUFx12 (SL)
endcaps (tap cells at row ends)     tap cells     130.1     4,460 TAPCELL
slew and long-wire repair           placement     120.7     370 BUFx16f (R)
taps                                tap cells     33.3      1,142 TAPCELL
tie cells, one per pin              scan swap     28.7      512 TIEHI, 145 TIELO
port buffers                        scan stitch   24.9      342 BUFx2 (R)
slew and long-wire repair           tree, route   11.5
macro clock branch                  tree          6.5       45
setup repair                        all           4.5
resizing (drive strength)           all           4.7       223 cells
==================================  ============  ========  ===================================

The resizing that the repairs do is small: 223 cells grew by 4.7 um2 in
all. The cells that are sized far past their load are a tree. The
placement's slew repair splits ``scan_en``, which reaches every scan flop's
SE pin, under 372 buffers (119.4 um2), of which 371 are BUFx16f. Each drives
about 27 SE pins within a few micrometres.

Hold buffers
------------

The 3,815 hold buffers (278.1 um2), by the path they delay:

=============================================  ========  ======
Path                                           Buffers   um2
=============================================  ========  ======
scan hop, flop to the next flop's SI           2,132     155.5
flop to an inverter or gate (functional)       606       44.2
buffer or gate to a flop's D                   258       18.8
band inputs (shift and functional budgets)     510       37.2
macro inputs                                   172       12.5
register-port inputs (``cfg_*``)               46        3.4
scan inputs                                    20        1.5
other                                          71        5.2
=============================================  ========  ======

Most are on scan hops. A hop is the launching flop's clock-to-output and a
short wire, so it needs delay wherever the capturing flop's leaf is later
than the launching flop's. The port paths take 576 buffers (42.1 um2), of
which the shift-mode early budget of -10 ps in ``constraints/flow.sdc`` adds
part.

Changes taken from this
-----------------------

In order of the area expected:

1. Hold margin of 9 ps in place of 12 ps at the tree and global-route
   stages, with the ECO acting at its margins (finding E1). Routing took
   4.5 ps of hold from the global-route figure in run 16 (11.9 to 7.4 ps),
   so about 4.5 ps would be left for the ECO to lift to 6 ps. Expected: a
   quarter of the hold buffers, about 70 um2.
2. The scan-enable tree at BUFx4f (0.117 um2) in place of BUFx16f
   (0.321 um2): about 68 um2.
3. No endcaps. The tap insertion then leaves short rows to the flow's own
   gap fill, which puts one tap within 25 um of every site (the sign-off
   bar is 30 um). Expected: about 60 um2.
4. The shift-mode early budget back to 0 ps, once the ECO lifts the few
   port paths that routing takes below 6 ps: about 20 um2.
5. Not taken: one tie cell per pin (28.7 um2) stays, because the macros'
   tie pins sit on their pin edges next to the signal pins.

Timing-driven placement's rebuffering (176.8 um2) was tried in run 18.

Finding E1: the ECO at its margins
----------------------------------

``find_timing_paths -slack_max`` takes ps, and ``flow/eco.tcl`` now gives it
4 ps for setup and 6 ps for hold. The hold margin is 6 ps, not 5 ps,
because the functional modes' hold bar for release 1.2 is release 1.0's
+5.5 ps. To show the loops acting on paths between zero and their margins,
``flow/eco.sh`` ran on run 16's routed database with study margins of
25 ps for setup and 8 ps for hold (``FLOW_ECO_SETUP_MARGIN_PS``,
``FLOW_ECO_HOLD_MARGIN_PS``), at 4 threads in a folder of its own:

.. code-block:: text

   eco: margins 25 ps setup, 8 ps hold
   eco: setup round 0, 3 endpoints, 20 cells faster
   eco: hold round 0, 1 endpoints, 1 cells slower
   eco: hold round 1, 1 endpoints, 1 cells slower

The new check sessions then timed every mode at both corners with all 22
swaps in place:

==========================  ==============  ===============
Session                     before (ps)     after 22 swaps
==========================  ==============  ===============
full span, SS, setup        22.2            50.1
full span, FF, hold         7.4             8.0
alt rate, SS, setup         292.6           292.6
alt rate, FF, hold          8.0             8.0
scan shift, SS, hold        22.7            22.7
scan shift, FF, hold        8.0             8.0
==========================  ==============  ===============

The two hold swaps slowed the scan hop ``partial_p1[130]`` to
``partial_p1[131]`` (both flops to RVT), and no setup figure in another
mode or corner fell. A miss in any check session now stops the ECO stage.

Finding E2: the macro branch's estimate
---------------------------------------

The tree stage brings each macro's clock pins into a window ahead of the
flop mean, judged with the placement estimate. Run 16 held 35 to 45 ps
there and read 39.8 to 55.3 ps extracted, so the skew at SS (the flops'
spread above their mean, 21.4 ps, plus the largest lead) came to 76.6 ps.
On run 16's final database, the estimate with the platform's M5 values put
the leads at 36.6 to 44.4 ps, 15.3 ps short for the farthest tap memories.
Scaling the clock wires' resistance and capacitance, the estimate matched
the extraction (SS, full span) best at 0.9 times M5's resistance and 0.65
times its capacitance:

============================  ==================  ===============  ===============
Clock wires                   flops min/mean/max  leads (ps)       lead error (ps)
============================  ==================  ===============  ===============
extracted (sign-off SPEF)     275.4/309.4/330.8   39.8 to 55.3
M5                            309.6/337.9/352.1   36.6 to 44.4     -15.3 to -0.2
0.8 R, 0.6 C                  270.1/298.2/314.2   44.8 to 59.4     -0.2 to +5.9
0.85 R, 0.7 C                 280.0/308.2/323.6   43.9 to 55.5     -0.5 to +4.1
0.9 R, 0.65 C                 276.6/304.7/320.1   42.8 to 54.5     -1.9 to +3.0
1.0 R, 0.6 C                  274.2/302.1/317.4   40.9 to 51.7     -5.0 to +1.1
============================  ==================  ===============  ===============

The tree's clock nets are routed on M5 and M6 at double spacing, which
plausibly explains the lower capacitance. The macro branch is now tuned with
those wires, into a window of 32 to 42 ps, and the timing repair after it
still times the tree with M5 values. Note that the fit reads the flops' late
end 10.7 ps early, so it serves the leads, not the skew itself.

Not checked
-----------

The breakdown sorts cells by the names that OpenROAD gives them. A cell
that a command adds under another command's prefix would be counted under
the wrong cause. The fit was made on one database and one mode.
