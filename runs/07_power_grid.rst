Run 07: power grid, feed points and SRAM power
==============================================

Run 06 missed the 3% IR limit with 5.13% on VDD and 5.51% on VSS, worst at
the south-east tap memory. This record splits that drop into its parts,
finds the power behind it, and gives the grid and feed points that run 10
routed. The studies ran OpenROAD's grid analysis through
``scripts/ir_study.tcl`` with the instance powers of run 06's sign-off
report (``power/instances.tsv``), on run 06's databases. With run 06's own
powers and feed points it gave 35.89 mV and 38.58 mV, the same as sign-off,
so the script reads resistances and feed points as sign-off does.

Power
-----

Run 06's 136.5 mW at TT broke down as follows (sign-off's figures).

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Clock
     - 11.3
   * - Sequential
     - 13.9
   * - Combinational
     - 13.0
   * - Macros
     - 98.3
   * - Total (internal 94.0, switching 14.0, leakage 2.5)
     - 136.5

The macros' 98.3 mW were 72.3 mW of placeholder power in the kit's SRAM
views (2.82 mW for each 256x64 and 256x32, 5.51 mW for each 128x64 register
file) plus the specification's estimates of 26.0 mW that the configuration
adds to each instance. The specification gives the estimates as each
SRAM's whole draw, so the power analysis now reads the kit's typical views
without their power groups (``scripts/macro_views/power_free.py``, named as
``lib`` under each ``[[macro]]``). ``signoff run --only power`` on run 06's
database then gave 64.2 mW.

Parts of run 06's drop
----------------------

Each row gives the worst drop with the named layers made almost ideal in
turn, from the top down, so the differences are the parts. The worst point
moves between rows, so the split is approximate.

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VDD (mV)
     - VSS (mV)
     - Part
   * - none
     - 35.89
     - 38.58
     - 
   * - M9
     - 21.60
     - 14.65
     - feed and M9 spreading: 14.3 and 23.9
   * - and V8, M8
     - 9.72
     - 9.45
     - M8: 11.9 and 5.2
   * - and V7, M7, V6
     - 8.74
     - 7.83
     - M7 landings: 1.0 and 1.6
   * - and M6, V5, M5
     - 7.84
     - 7.06
     - M5 and M6: 0.9 and 0.8
   * - and V4, V3, V2
     - 6.64
     - 5.24
     - via stacks to M5: 1.2 and 1.8
   * - (what is left)
     - 
     - 
     - rails on M1 and M2: 6.6 and 5.2

M9 and M8 carried 26 of VDD's 36 mV and 29 of VSS's 39 mV. They carry no
signals, yet their straps took 15% of each layer for each net (1.6 um at a
pair pitch of 10.8 um).

Grid and feed points
--------------------

The straps on M8 and M9 are now 1.8 um wide at a pair pitch of 5.6 um, 32%
of each layer for each net, at the 1 um spacing that the rules ask between
wide parallel runs and under their 2 um width limit. The other layers stay
as they were. The feed points follow the specification's integration
assumption (section "Power grid"): a 50 um bump array for each rail, the VSS
array 25 um across and up from VDD's, 16 um pads, and the block at its worst
placement on the array. Run 06's points had given VDD 12 pads and VSS 9 by
a different rule for each rail. On the die of run 08 the worst placement is the
VDD array origin at (7.5, 7.5) um, with 6 VDD pads and 12 VSS pads and a
core point 78.3 um from the nearest VDD pad.

Each step was judged on run 06's placement after the tree, with the
specification's SRAM power (62.2 mW matched):

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points
     - VDD
     - VSS
   * - run 06
     - run 06
     - 1.99%
     - 1.95%
   * - run 06
     - worst placement
     - 3.75%
     - 1.50%
   * - M8, M9 at 1.8 / 5.6 um
     - worst placement
     - 1.93%
     - 1.26%

The SRAM power alone brings run 06's grid under the limit with its own feed
points, but not at the worst placement, where VDD has half the pads. The
wider straps take it back to 1.9%.
