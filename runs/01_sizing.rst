Run 01: first synthesis and the choice of TAPS
==============================================

The first full synthesis and placement ran at the planned TAPS = 3 on commit
3f7ab16, and then at TAPS = 2 and 4 with the same RTL and scripts
(``FLOW_TAPS=N make flow-detail-place FLOW_BUILD=build/flow_tapsN``). The
placed count is every standard cell in the detailed-placement database
except taps, fill and the 18 macros, counted with ``scripts/layout_boxes.tcl``.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells at synthesis
     - Core (um)
     - Placed standard cells
     - WNS at SS, full span (ps)
   * - 2
     - 28,246
     - 136.9 x 171.2
     - 30,161
     - not reported
   * - 3
     - 38,581
     - 145.4 x 181.7
     - 40,926
     - 0 (worst slack +24)
   * - 4
     - 48,617
     - 153.3 x 191.7
     - 51,437
     - 0 (worst slack +8)

The synthesis counts include the 18 macros and 23 clock gates. At TAPS = 3
the netlist holds 7,427 flops (DFFHQNx1, swapped for scan flops after
placement) and no buffers.

TAPS = 4 comes nearest the planned 50,000 placed cells (1,437 over, against
9,074 under at TAPS = 3), so the RTL default is set to 4. Nothing was padded
or removed to reach the count: the size follows from two more multipliers per
band lane and two more multiply-accumulates in the correlator per added tap.
The core grows to 153.3 um wide, which still holds the 134 um macro rows, so
the output macros stay in the rows.
