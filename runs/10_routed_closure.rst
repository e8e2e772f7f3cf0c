Run 10: routed closure
======================

This run rebuilt the block from synthesis with the fixes of runs 07 to 09
and of the ECO, routed it, and ran ``make signoff SIGNOFF_RUN_ARGS=--record``
on commit 1de980c from a checkout of its own, with the flow's stages up to
date from the same files. The RTL was not changed. Sign-off's run ended in
SIGNOFF FAIL with 25 checks passed and three failed, and each of the three
failed only because a row of ``signoff/pending`` had nothing left under it:
IR drop, scan-hop slew and shift-mode hold all pass. Those rows are now
removed, and ``signoff run --only slack,electrical,ir`` on the same database
then passed all three (54, 19 and 2 items).

Changes since run 06
--------------------

.. list-table::
   :header-rows: 1

   * - Run 06 miss
     - Change
   * - IR drop 5.13% on VDD, 5.51% on VSS
     - SRAM power at the specification's estimates, M8 and M9 straps of
       1.8 um at a 5.6 um pair pitch, feed points at the block's worst
       placement on the bump array (run 07)
   * - utilization 58.3% routed
     - core sized for run 06's growth of 21% (run 08)
   * - cells packed into the middle of the core
     - density target from the free area's utilization, 0.44 (run 08)
   * - 158 scan inputs over the slew limit
     - chains in north-south strips, first stages off the chains (run 09)
   * - shift-mode hold -0.28 ps at FF
     - the flow's constraints repair hold against shift mode's budgets at
       every port; the tree and global-route repairs cut setup between band
       inputs timed on one PLL clock and captures on the other, which had
       held that repair at -1.2 ps in this run's first try; the ECO times
       each mode's sign-off constraints one corner a session, with the
       clock gates' views mended for shift mode (``flow/eco.tcl``,
       ``flow/eco.sh``)
   * - macro lead outside 35 to 45 ps
     - rule restated as timing in the specification; the lead is reported

Two faults of the flow showed on the way and were fixed before this run
went through: repair after the tree upsized a FIRM flop of the clock switch
into its neighbour (DPL-0033), so each repair's resizing of those cells is
undone before legalization; and ``dont_touch``, tried first, stopped repair
buffering their pins (RSZ-3006).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 10
   * - Setup, worst over modes and corners
     - +22.9 ps
     - +21.8 ps (full span, SS)
   * - Hold, functional modes
     - +5.2 ps
     - +6.3 ps (FF)
   * - Hold, scan shift
     - -0.28 ps (FF)
     - +4.7 ps (FF)
   * - IR drop, VDD / VSS
     - 5.13% / 5.51%
     - 1.85% / 1.28%
   * - Power at TT
     - 136.5 mW
     - 61.0 mW (26.1 macros, 12.8 clock, 12.4 sequential, 9.7
       combinational)
   * - Scan-hop slew over 320 ps
     - 158 pins
     - none
   * - Insertion / skew at SS, routed
     - 331.3 / 73.3 ps
     - 321.1 / 62.2 ps
   * - Insertion / skew at FF, routed
     - 231.8 / 69.3 ps
     - 203.3 / 35.5 ps
   * - Macro lead at SS / FF, routed
     - -7.1 to 55.6 ps / not recorded
     - 18.6 to 44.3 ps / 0.2 to 9.6 ps
   * - Utilization, routed (own check)
     - 58.3%
     - 54.7%
   * - Die
     - 162.00 x 201.42 um
     - 165.186 x 205.200 um (33,896 um2)
   * - SLVT share of placed cells
     - 5.92%
     - 4.03%
   * - Wire length
     - 789 mm
     - 459 mm
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Global routing took 867 s with no overflow and ended at +30.4 ps of setup
and +11.3 ps of hold on the flow's constraints; detailed routing ended with
0 violations. The ECO found nothing to swap: every mode's slack at SS and FF
was positive, and its shift-mode session read 3.5 ps of hold at FF on
``command_wdata[19]_reg`` (sign-off: +4.7 ps), below its 5 ps margin but
with no cell on the path that a flavour swap could slow.

What is still open
------------------

The routed block stands at 54.7% against 56% plus or minus 1 point. The
cells grew 15.5% from synthesis to routing, not the 21% of run 06, since
the spread placement needed less repair. The core needs sizing for that
growth, in a run of its own, and the row ``utilization`` in
``signoff/pending`` lists the miss.

The own checks ``sim-scan-shift`` and ``flow-scan-cases`` failed in this
run on two faults of their own: the scan shift simulation did not read the
stitching report's new hop column, and the unbalanced-chain bad input left
the chains balanced with this run's lengths. Both were fixed in 14cf24d and
rerun alone on this run's database. The scan shift simulation then passed
(16 chains, 1,464 shift cycles, 13,760 bits compared, none wrong), and
``make flow-scan-cases`` and ``make sim-scan-shift-cases`` refused their
bad inputs.

.. code-block:: text

   signoff: failed: signoff flow-check-final flow-scan-cases sim-scan-shift
   FAIL utilization  54.7% routed (cells 9116 um2, macros 8567 um2, core 32315 um2), allowed 55% to 57%
   SIGNOFF FAIL seille_hfb (not signed off): 25 passed; failed: ir, slack, electrical
   ir:         nothing fails under the pending row seille_hfb:ir: remove the row
   slack:      nothing fails under the pending row seille_hfb:slack:hold/scan_shift/FF: remove the row
   electrical: nothing fails under the pending row seille_hfb:electrical:slew/*: remove the row
