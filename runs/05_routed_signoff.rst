Run 05: first routed database and full sign-off run
===================================================

The placed design went through scan stitching, the clock tree, global
routing with repair at SS and FF, detailed routing, fill and GDS, and the
whole ``signoff run signoff/seille_hfb.toml`` ran on it in every mode and
corner. The flow scripts are those of the commit that adds this record,
except for the clock tree's macro branch (see below) and the branch's net
names. That version named each new net like its buffer, which makes the
written netlist illegal Verilog, so the final stage renamed 54 nets. The
committed tree gives them a suffix. The verdict was
SIGNOFF FAIL with 21 checks passed, and every miss is listed in
signoff/pending.

Scan-port bounds
----------------

Run 04 showed the chain ends timed against scan_clk in the functional
modes, where scan_en is held low and neither scan_in nor scan_out carries a
live value. The functional mode constraints now give both one scan_clk
period and cut their hold checks. At global route, before repair, the worst
setup slack went from -3606.3 ps (run 04) to -38.4 ps.

Clock tree
----------

The macro lead loop of run 04 could hang a macro's leaf buffer on the OR3
output. This database was built with a version that hung late leaves on the
macro root instead. The macro root then drove 88 fF of long wire with a
274 ps slew, the loop oscillated, and the tree missed every target.

A second tree (the committed cts.tcl) keeps every leaf on its group buffer
as a repeater, starts from stronger buffers (root BUFx24, groups BUFx16f,
leaves BUFx12), and gives a group whose macros stay late at full leaf size a
root buffer of its own beside the OR3. It converged in 8 rounds, with the
tap memories of bands 2 and 3 on their own root. It reached global route,
but there was no time left to route it in detail.

.. list-table:: Tree after repair, SS, full span (placement parasitics)
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Flop spread (ps)
     - Macro lead (ps)
   * - run 04
     - 358.3
     - 66.8
     - 35.4
     - -9.9 to 53.2
   * - routed here
     - 384.9
     - 114.9
     - 30.6
     - -71.0 to 43.9
   * - second tree
     - 332.7
     - 56.0
     - 30.7
     - 36.1 to 43.4

The targets are at most 350 ps of insertion, 80 ps of skew and a lead of
35 to 45 ps, so only the second tree meets them. At FF it gives 212.6 ps
and 32.5 ps, with a macro lead of 10.3 to 21.7 ps. The lead is a target at
SS only.

Routing
-------

Global routing had no overflow on any layer (M3 at 56% usage). Repair with
global-route parasitics took the flow view's worst slack from -38.4 ps
(setup) and -106.5 ps (hold) to -0.3 ps and -0.8 ps. Detailed routing took
3778 s at 8 threads. It started with 21,366 violations and ended with 0, and
placed 332,180 fill cells. ASAP7's LEF has no antenna rules, so antenna
repair found nothing.

Sign-off
--------

These checks passed: lock, size, structure, placement, design, equiv, grid,
lvs, coverage (98.8% of lines, 96.6% of branches), bench, parasitics,
corners, routing, macros, rtl, drc, constrained, exceptions, sdc, mutants
and goals.

.. list-table:: Misses
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim, power, ir
     - not run
     - synthesis splits the bus ports into bits (splitnets -ports)
   * - crossings
     - 2186 unlisted
     - chain ends to scan_out, cfg_rst_n, command registers to the tap clock gate
   * - slack, setup
     - -25.9 ps, 4 endpoints
     - band_read_band[1]_reg to u_correlator.sample[40]_reg
   * - slack, hold at FF
     - -2.7 ps, 2 endpoints
     - write address flop to a tap memory's waddr_in
   * - slack, hold in scan shift
     - -36.6 ps
     - cfg_rst_n to its reset synchroniser against a 0 ns hold budget
   * - clocks
     - 65.9 ps slew against 60
     - clk_a and clk_b reach the switch's synchronisers with no tree
   * - electrical
     - 1539 pins, worst 511 ps
     - long scan hops at SI, and 23 ports without a buffer
   * - record
     - none
     - runs/signoff.csv is recorded on the first clean run

Own checks on this database: the floorplan check fails on utilization
(59.5% against 56% plus or minus 3). The SLVT share is 3.67% (2109 of 57,407
cells). The scan-chain trace passes, and so does the scan shift simulation
through all 16 chains (9149 flops). The four-state RTL run also passes.

The clock-tree check (flow/report_clocks.tcl with FLOW_CLOCK_LIMITS, on
OpenRCX parasitics) gives lower delays than the placement estimate. It fails
at SS and passes at FF.

.. list-table:: Routed tree, extracted
   :header-rows: 1

   * - Mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Macro lead (ps)
   * - full span, SS
     - 226.8
     - 117.5
     - 3.1 to 102.4
   * - full span, FF
     - 140.5
     - 75.4
     -
   * - alternate rate, SS
     - 227.1
     - 117.5
     - 3.1 to 102.4
   * - alternate rate, FF
     - 140.9
     - 75.4
     -

The rate-switch simulation (scripts/rate_switch/check.py) cuts an 89-cell
cone of routed cells with SDF delays from the extracted database. It passed
at SS and FF, both ways, at five phase offsets. The shortest phase at the
OR3 output was 474.1 ps (limit 450), and the new clock reached the sampled
flops within 5.00 cycles of clk_b (limit 8). Both bad inputs were refused.

Because the estimate and the extraction differ this much, the second tree's
lead loop should run on global-route parasitics, or its lead should be
checked again after routing.

Lines from the sign-off log::

  FAIL  crossings    2 of 4 items passed, 58 s
  ERROR gatesim      0 of 2 items passed, 97 s
  ERROR power        0 of 1 items passed, 105 s
  ERROR ir           0 of 1 items passed, 105 s
  FAIL  electrical   12 of 19 items passed, 313 s
  FAIL  slack        48 of 54 items passed, 314 s
          fail setup/full_span/SS: -0.025882 ns (at least 0), band_read_band[1]_reg/QN to u_correlator.sample[40]_reg/D; 4 of 19509 endpoints miss, by 0.04563 ns in all
          fail hold/full_span/FF: -0.002718 ns (at least 0), u_tap_bank.g_band[1].g_phase[1].u_memory.write_address_pin[0]_reg/QN to u_tap_bank.g_band[1].g_phase[1].u_memory.u_macro/waddr_in[0]; 2 of 19482 endpoints miss, by 0.003411 ns in all
  FAIL  clocks       15 of 21 items passed, 708 s
  ERROR record       0 of 1 items passed, 0 s
  figures: bench_latency_clocks=8 bench_output_samples_per_kclk=2000 bench_tap_refresh_cycles=4096 synth_cells=48688 die_area_um2=30908 core_area_um2=29399 cell_area_um2=8774.9 wire_length_um=7.5226e+05 period_ns=1 setup_slack_ns=-0.025882 hold_slack_ns=-0.036558 timed_endpoints=58770 exceptions=31 excepted_endpoints=1096 max_delays_ns=32.25 latency_mode_difference_clocks=0
  SIGNOFF FAIL seille_hfb (not signed off): 21 passed; failed: gatesim, crossings, power, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

The second tree was not routed in detail. The own checks were run one by
one on this database, not yet by one make signoff.
The bus-port fix, crossing entries, port buffers and slew repair on the
chains were not made.
