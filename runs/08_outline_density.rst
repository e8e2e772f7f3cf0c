Run 08: outline and placement density
=====================================

Run 06 routed at 58.3% on a core sized for 56%, and its picture showed the
standard cells packed into the middle of the core with the west third nearly
empty. This record sets the outline for 56% routed and decides the placer's
density target. Both placements below ran the flow of this record's commit
through detailed placement, at the new outline, with the density target as
the only difference (``FLOW_PLACE_DENSITY=0.70`` for the second, at 5 and 6
threads, so their figures are not those of the main run).

Outline
-------

From synthesis to routing, run 06's cells grew from 7,890.5 um2 (counted as
scan flops) to 9,563 um2, by 21%. The floorplan stage now grows the cells by
21% and rounds the core down to the site and row grid, which gives a core
of 160.866 by 200.880 um (height 1.2487 times the width) and a die of
165.186 by 205.200 um, 33,896 um2 against the goal of 33,960 um2. The
floorplan check now holds a routed block to 56% plus or minus 1 point and a
placed one to 50% to 57%, since run 06 gained 3.8 points after global
placement. The placed block of this run stands at 52.5%.

Density
-------

The macros leave 23,747 um2 free, which the cells (8,083 um2 at global
placement) fill to 34.0%. ``scripts/placement_spread.tcl`` gives the cells'
share of the free area in each third of the core and in 20 um bins.

.. list-table::
   :header-rows: 1

   * - Density target
     - West third
     - Middle third
     - East third
     - Emptiest / fullest bin
     - Wire length (HPWL, mm)
     - Worst setup slack at placement (ps)
   * - 0.70 (run 06's)
     - 15.4%
     - 52.7%
     - 32.2%
     - 0.3% / 70.7%
     - 313
     - +5.6
   * - 0.44 (free area's 34% plus 0.10)
     - 33.8%
     - 38.2%
     - 32.7%
     - 15.3% / 45.5%
     - 361
     - +5.3

The lower target spreads the cells over the whole free area for 15% more
wire and no loss of slack at placement, and it takes the fullest bin from
71% to 46% full, and the peak current density that the grid carries with
it. The flow now sets the target to the
free area's utilization plus 0.10 (``flow/global_place.tcl``).
