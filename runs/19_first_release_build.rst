Run 19: first release build of 1.2
===================================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran on a fresh clone of commit
5aa7f5f with an empty build folder, at 8 threads, from 15:18. It carried
run 18's S2 settings with the core sized for 10.1% growth and a setup margin
of 35 ps at global routing. The flow took 71 minutes of stage time. The
sign-off command ended in SIGNOFF PASS (28 checks) with ``die_area_um2`` at
32,314 and ``power_mw`` at 54.14, but hold in scan shift at FF was +2.0 ps,
under release 1.0's +4.8 ps, and the insertion delay in the alternate rate
rose to 333.2 ps, so this build is not the release.

The miss
--------

Without the shift-mode early budget, the global-route stage left the
register port's ``command_wdata[30]`` at +4.9 ps of hold in scan shift,
and routing took it to -3.1 ps in the ECO's reading. The ECO then swapped
nine cells slower in its scan-shift session at FF and stopped:

.. code-block:: text

   eco: hold round 0, 7 endpoints, 7 cells slower
   eco: hold round 1, 2 endpoints, 2 cells slower
   eco: hold round 2, 1 endpoints, 0 cells slower

The path left is the port, its input buffer, one AO21 and the flop, all
RVT already, so no flavour swap can slow it further (sign-off's
``timing/scan_shift/FF/hold.rpt``):

.. code-block:: text

   0.2091 v cfg_wdata[30] (in)
   0.2288 v input7393/Y (BUFx2_ASAP7_75t_R)
   0.2494 v _61553_/Y (AO21x1_ASAP7_75t_R)
   0.2495 v command_wdata[30]_reg/D (SDFHx1_ASAP7_75t_R)
   slack 2.0 ps

Release 1.1 added the -10 ps budget for exactly these paths (run 15), so
it goes back into ``constraints/flow.sdc`` for run 20. Finding E1 asked
whether the ECO acting at its margin makes it unnecessary; this run shows
that it does not, since the ECO can only swap flavours.

Everything else
---------------

==================================  ==================  ==================
Figure                              1.1 (run 16)        run 19
==================================  ==================  ==================
die                                 33,101 um2          32,314 um2
utilization, routed (own check)     55.2%               56.0%
cell area, sign-off                 8,684.7 um2         8,564.3 um2
power, TT                           54.27 mW            54.14 mW
setup, full span SS                 +22.2 ps            +52.3 ps
hold, functional modes, FF          +7.4 ps             +6.1 ps
hold, scan shift, FF                +7.4 ps             +2.0 ps (miss)
insertion delay, SS, full span      330.6 ps            323.9 ps
insertion delay, SS, alt rate       330.5 ps            333.2 ps (miss)
skew, SS                            76.6 ps             59.7 ps
macro lead, SS                      39.8 to 55.3 ps     29.4 to 43.9 ps
clock-pin slew, TT                  39.8 ps             46.6 ps
IR drop, VDD                        1.78%               1.88%
wire                                455.0 mm            450.7 mm
==================================  ==================  ==================

In the alternate rate every sink sees ``clk_b`` 9.3 ps later than it sees
``clk_a`` in full span (flop mean 317.4 against 308.1 ps), so the
difference lies ahead of the clock switch's OR3: the gate's output sees
``clk_b`` at 61.9 ps and ``clk_a`` at 53.2 ps, from the routed nets of the
two pins to their gates. In run 16 the two modes differed by 0.1 ps.
That puts the insertion delay 2.6 ps over release 1.1's figure, a second
miss of this build.

The ECO swapped 32 cells to RVT in all: 23 in full span at FF, which lifted
that mode's hold from +4.3 to +6.1 ps, and 9 in scan shift. Its check
sessions then read every mode at both corners with the swaps in place.
The macro leads came out within about 3 ps of the 32 to 42 ps window that
the tree stage aimed at with the fitted clock wires, and the skew at SS
fell 16.9 ps. The worst setup path is now ``u_correlator.product_first_reg``
to ``correlation[316]_reg`` at +52.3 ps, and no read-address path of finding
E3 is among the five worst of ``clk_a`` in sign-off's report.

The own checks of ``make signoff`` were left to run on this build; run 20
is the release.
