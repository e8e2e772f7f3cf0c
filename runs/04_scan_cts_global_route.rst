Run 04: scan stitching, clock tree and global routing (trial)
=============================================================

``make flow-scan-stitch flow-cts flow-cts-reports flow-global-route
FLOW_BUILD=build/flow_next`` on the RTL and constraints of commit a1006f7,
with the stage scripts added in the commit of this record, 4 threads. Stage
times: scan stitching 19 s, clock tree with repair 691 s, global routing
410 s. Detailed routing was not run.

Scan
----

Sixteen chains hold all 9,149 scan flops: core chains 0 to 14 hold 603 or
604 flops each, chain 15 holds the 100 register-port flops, stitched by
location in serpentine bands 4.32 um tall. The clock switch's four flops stay
off, and no chain ends on a synchroniser's first stage.
``scripts/check_scan_chains.tcl`` traces every chain from ``scan_in`` to
``scan_out`` and passes; it fails on ``tests/cases/scan_chain_meta_end.tcl``
("chain 15 ends on the synchroniser first stage") and on
``tests/cases/scan_chain_unbalanced.tcl`` ("core chains of 603 to 605"). The
chains invert at every flop, since SDFH has only QN.

Clock tree
----------

Late arrivals with 5% derate, placement parasitics, clock wires as M5:

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_a, full span, SS
     - clk_a, full span, FF
     - clk_b, alternate rate, SS
     - Limit or target
   * - Insertion (ps)
     - 358.3
     - 225.5
     - 358.5
     - 350
   * - Skew over every sink (ps)
     - 66.8
     - 43.0
     - 66.8
     - 80
   * - Flop spread (ps)
     - 35.4
     - 28.4
     - 35.4
     - 35
   * - Macro lead (ps)
     - -9.9 to 53.2
     - -12.4 to 30.6
     - -9.9 to 53.2
     - 35 to 45 at SS

Nine of the 18 macros land in the lead window. The per-macro lead loop can
hang a late macro's buffer on the OR3 output, and that load slowed the whole
flop tree by about 30 ps; an earlier version without that option gave
insertion 333.2 ps, skew 60.6 ps and lead -19.3 to 41.3 ps. One buffer stage
moves a macro by 85 to 140 ps here, so the loop oscillates around a 10 ps
window. The next attempt tunes leaf-buffer sizes only.

Timing and constraints
----------------------

Repair after the tree added 1,064 hold buffers. With the committed mode
constraints the functional modes fail by about 3.1 ns (full span SS WNS
-3,362 ps, hold -312 ps), all on scan ports: holding ``scan_en`` at 0 does not
disable the SDFH SI checks in OpenSTA, so ``scan_in`` to SI and chain ends to
``scan_out`` are timed against the core clock with the 4 ns scan budget. With
a bound of 10 ns from ``scan_in`` and to ``scan_out`` in the functional modes
(hold cut), tried in the run folder only and not committed, full span at SS
has +1.9 ps of setup and +19.7 ps of hold after the tree, and -1.7 ps of hold
at FF. The scan-shift mode leaves 19,290 endpoints unconstrained, because
``scan_mode`` held at 1 passes no clock through the scan gate in OpenSTA; its
figures are not yet meaningful.

Global routing on M2 to M7 has no overflow on any layer (853,263 um of
wire). With the trial scan-port bounds and global-route parasitics, full span
at SS has WNS -31.6 ps (TNS -585.6 ps), alternate rate meets setup, and hold
is -11.9 ps on SI pins of tap shadow flops.

Open from this run: insertion 8 ps over, the macro lead, the scan-port
constraints in the mode SDCs, the scan-shift mode's unconstrained endpoints,
and detailed routing.
