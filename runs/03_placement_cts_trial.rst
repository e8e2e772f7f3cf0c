Run 03: first placement at TAPS = 4 and clock-tree trial
========================================================

``make flow-place flow-cts-trial`` on commit 37e6486 (4 threads), from
synthesis to detailed placement, the timing reports and the clock-tree trial
on a copy of the placed database. Stage times: synthesis 26 s, floorplan 8 s,
macro placement 7 s, grid 37 s, taps 6 s, scan swap 8 s, global placement
162 s, detailed placement 55 s, trial 61 s.

Placement
---------

.. code-block:: text

   standard-cell area (scan flops)      7890.5 um2
   macro area                           8567.3 um2
   core                                153.360 x 191.700 um
   utilization at synthesis               56.0 %
   scan flops: 9149 swapped, 580 of them RVT for macro inputs
   PASS utilization                57.2% placed (cells 8260 um2, macros 8567 um2, core 29399 um2), allowed 56% +- 3
   PASS macro_orientation          18 macros, all R0 or MY
   PASS pin_order                  west edge south to north: band 0, band 1, clocks and core reset, band 2, band 3

At SS in full span, with placement parasitics, scan flops, clock gates, 5%
OCV and 3% setup uncertainty, and ideal clocks, setup is met: WNS 0, TNS 0,
worst slack +21.8 ps. The worst paths end at the correlator's 40-bit
accumulators (a 3:2 compression and a 40-bit add behind a buffered fan-out).
The placed netlist holds 51,470 standard cells, of which 50,817 LVT, 628 RVT
and 25 SLVT (0.05%, against the 28% limit). Hold and the fast corner were not
run, since there is no clock tree in the flow yet.

The picture (``doc/images/placed.png``) shows the macro rows along the south
and north edges, the tap-memory blocks in the east corners and the clock
switch (red) at the centre. The logic clusters in the corridor's middle and
leaves its west third nearly empty, so the band capture registers stand some
way from their pins; this costs nothing at placement but is a point to watch
for port timing once the tree is built.

Clock-tree trial
----------------

The trial builds the core tree from the clock switch's OR3 with SLVT
buffers and M5 clock wiring, takes the macros off the main tree and gives
them their own small tree with delay buffers.

.. code-block:: text

   clock     flop_min flop_mean  flop_max  macro_min  macro_max  insertion      skew
   clk_a        296.2     314.8     327.2      290.3      370.4      370.4      80.0
   clk_b        296.4     315.0     327.4      290.5      370.6      370.6      80.0
   flops on the core tree 9049, macro clock pins 26, clock buffers 1249, macro delay buffers 10
   flop spread (clk_a) 31.1 ps
   macro lead over the flop mean (clk_a) -55.6 to 24.4 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Target
     - Trial at TAPS = 3 (commit 3f7ab16)
     - Trial at TAPS = 4 (commit 37e6486)
   * - Worst insertion from clk_a
     - 350 ps
     - 364.1 ps
     - 370.4 ps
   * - Skew over flops and macro pins
     - 80 ps
     - 77.1 ps
     - 80.0 ps
   * - Flop spread
     - 35 ps
     - 28.3 ps
     - 31.1 ps
   * - Macro lead over the flop mean
     - 35 to 45 ps
     - -48.4 to +28.7 ps
     - -55.6 to +24.4 ps

The flop tree itself fits the budget (flops at most 327 ps), but the macro
branch misses: the snapshot macros get a lead of 10 to 24 ps and the tap
memories in the east corners arrive 15 to 56 ps after the flop mean, which
also sets the worst insertion. The macro branch must be taken from nearer
the root, with the corner blocks fed first. This is review findings R6 and R7
still open; the fix belongs to the clock-tree stage, which is not built yet.
