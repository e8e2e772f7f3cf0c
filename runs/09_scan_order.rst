Run 09: scan chain order
========================

Run 06 left 158 scan inputs over the 320 ps slew limit at SS once
extracted, worst 476 ps at ``correlation[275]_reg/SI``. Its chains were cut
from one serpentine over the whole core in 4.32 um bands, so a chain's
neighbours could lie on either side of the core wherever a band held few
flops, and the repair on the global-route estimate did not see how long
those wires came out.

The scan stage of this record's commit takes the order from the placement
instead. Each of the 15 core chains takes a strip of the core cut by x so
that every strip holds the same count (603 or 604 flops), runs south down
the west half of its strip and back north up the east half, and so begins
and ends near the scan ports on the north edge. The synchronisers' first
stages (9 flops) are now plain flops and on no chain, and the chain check
refuses a chain that holds one (``tests/cases/scan_chain_first_stage.tcl``).

``flow/scan_stitch.tcl`` reports the longest hop between two flops of each
chain, and ``scripts/scan_hops.tcl`` every hop from the cell that drives a
scan input to its flop, port buffers and repair buffers included.

.. list-table::
   :header-rows: 1

   * - Database
     - Hops
     - Median (um)
     - Longest (um)
     - Over 50 um
     - Over 100 um
   * - run 06, routed
     - 9,149
     - 20.0
     - 127.2
     - 527
     - 4
   * - run 10, stitched
     - 9,140
     - 1.8
     - 164.1
     - 13
     - 7

The longest flop-to-flop hop is now 60.7 um (chain 13). The hops over
100 um run from the scan-in port buffers on the north edge to the strips at
the far west and east, where the tree and global-route repairs buffer them.
