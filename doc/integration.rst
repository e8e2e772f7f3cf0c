Seille-HFB integration notes
============================

Seille-HFB is delivered as one flat hard block, ``seille_hfb``, in ASAP7.
One layout serves the three modes (full span on ``clk_a``, alternate rate on
``clk_b``, scan shift on ``scan_clk``), and the chip places eight copies of
it. The behaviour at the ports and registers is in the Seille-HFB interface
specification and the design behind it in the Seille-HFB specification.

Unless stated otherwise, the figures come from the release build of run 29,
the shipped layout of release 1.4 (run record "Run 29: release 1.4"). That
build is ``make signoff SIGNOFF_RUN_ARGS=--record`` on a fresh clone with an
empty build folder, at commit cc16521. The commit differs from bbb698a, on
which the clone's flow started, only in the sign-off configuration and the
list of open items, so no flow input changed. The build lays out the merged
RTL with release 1.3's flow, to which only two hold repairs in global
routing were added. The outline, pin and supply tables are printed from the
release build's final database. The clock figures come from ``make
flow-check-clocks`` and the sign-off command in that run, the rate-switch
figures from its ``make sim-rate-switch``, and the port budget figures from
the views that its ``make views`` wrote. Only the PLL pin nets' wire has no
source in the release build and is kept from run 23, which is named where it
stands. The sign-off command passed on the release build, and two own checks
of ``make signoff`` are open (section "Release 1.4").

Release 1.4
-----------

Release 1.4 adds the OVERRANGE and OVERRANGE_TAKE core registers and fixes
a core-register read met by a core reset. It is a new layout of the merged
RTL, built with release 1.3's flow (run 29). The registers were first built
as a functional ECO on release 1.3's layout (run 27), but that ECO is not
the shipped layout, and none of its figures apply to release 1.4. Against
release 1.3 the top sees the following changes:

* The outline. The floorplan sizes the core from the synthesized cells, so
  the die is now 161.35 x 200.61 um and the core 157.03 x 196.29 um
  (release 1.3: 161.30 x 200.34 um and 156.98 x 196.02 um).
* The pins. Every pin keeps its edge and layer, but the west and east pins
  moved with the taller die. On the west edge band 0 kept its place,
  band 1, band 2, ``clk_b`` and ``core_rst_n`` moved 0.096 um north, band 3
  moved 0.192 um and ``clk_a`` 0.384 um. The three pins between lanes 1
  and 2 therefore now run ``clk_b``, ``core_rst_n``, ``clk_a`` from south
  to north (release 1.3: ``clk_a``, ``clk_b``, ``core_rst_n``). On the east
  edge the span of the stream pins moved 0.192 um north, and
  ``m_axis_tvalid``, which sits among the TDATA pins, moved 2.016 um south.
  The north pins did not move. The top must take every pin from the new
  LEF.
* The supply. The M9 straps keep their width and x positions and now run
  up to 198.459 um (release 1.3: 198.189 um). The feed points that
  ``scripts/bump_sources.tcl`` writes from the release build's database are
  release 1.3's.
* The views. The netlist, the SPEF, the timing models, the LEF and the GDS
  are new. So is the scan stitching report of the flow's scan stage, which
  pattern generation must use. Every core chain now holds 604 or 605 flops
  (release 1.3: 603 or 604).
* The registers. The host can read OVERRANGE (0x030) and OVERRANGE_TAKE
  (0x031), which the Seille-HFB interface specification describes in
  section "Output overrange status". Releases 1.0 to 1.3 map nothing at
  0x030 and 0x031, so software written for them still works.
* A read met by a core reset. A core-register read whose acknowledge the
  core raised before a core reset now returns the register, or zero with
  ACCESS_DROPPED set. Before the fix such a read could return zero with
  ACCESS_DROPPED clear.
* Timing at the pins. The port registers see ``clk_a`` and ``clk_b`` at
  most 1.5 ps earlier than in release 1.3, and ``cfg_clk`` 11.8 ps earlier
  at SS (section "Clocks"). Every port budget is met (section "Port
  budgets"). The worst setup slack is +45.9 ps at SS and the worst hold
  slack +6.4 ps at FF in every mode (release 1.3: +41.9 and +6.2 ps).

On the release build the sign-off command ended in SIGNOFF PASS with 27
checks passed. With ``--release``, which also compares the locked limits and
the renewed record, it ended in SIGNOFF PASS with 29 checks passed and 20 of
20 record items. Two own checks of ``make signoff`` fail and stand as open
items. ``make calibration-hold`` fails because calibration moves designed
taps, which leaves requirement 5 open (Seille-HFB interface specification,
section "Calibration"). ``make flow-check-clocks`` fails on the flow's skew
goal (section "Clocks").

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. Inside
it the block uses M1 to M7 for signals (M2 to M7 are routed in release 1.4)
and M8 and M9 for its supply straps, on which the chip's grid lands. The
south edge carries no pin.

.. list-table:: Outline (release 1.4)
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
     - Origin (um)
   * - Die
     - 161.35 x 200.61
     - 32,369
     - (0.00, 0.00)
   * - Core
     - 157.03 x 196.29
     - 30,824
     - (2.16, 2.16)

Pins are on M4 on the west and east edges and on M5 on the north edge. A
position is the centre of the pin along its edge, measured from the die's
south-west corner, so it is a y value on the west and east edges and an x
value on the north edge. Every bus is placed as one group, and the closest
pins are 0.096 um apart.

.. table:: Pins per edge (release 1.4)

   =====  ====  =====  =========  =======  ============
   Edge   Pins  Layer  From (um)  To (um)  Closest (um)
   =====  ====  =====  =========  =======  ============
   west   199   M4     45.036     155.532  0.096
   north  114   M5     104.940    134.892  0.096
   east   33    M4     98.796     101.868  0.096
   =====  ====  =====  =========  =======  ============

.. table:: Pins per port (release 1.4)

   =====  ==================  =========  ====  =====  =========  =======
   Edge   Port                Direction  Pins  Layer  From (um)  To (um)
   =====  ==================  =========  ====  =====  =========  =======
   west   band0_data[47:0]    input      48    M4     45.036     49.644
   west   band0_valid         input      1     M4     46.860     46.860
   west   band1_data[47:0]    input      48    M4     92.652     97.260
   west   band1_valid         input      1     M4     94.476     94.476
   west   clk_b               input      1     M4     100.236    100.236
   west   core_rst_n          input      1     M4     100.332    100.332
   west   clk_a               input      1     M4     100.428    100.428
   west   band2_data[47:0]    input      48    M4     103.308    107.916
   west   band2_valid         input      1     M4     107.820    107.820
   west   band3_data[47:0]    input      48    M4     150.924    155.532
   west   band3_valid         input      1     M4     155.436    155.436
   north  cfg_rdata[31:0]     output     32    M5     104.940    112.428
   north  cfg_clk             input      1     M5     105.420    105.420
   north  cfg_addr[9:0]       input      10    M5     105.516    106.380
   north  cfg_ack             output     1     M5     106.476    106.476
   north  cfg_req             input      1     M5     109.068    109.068
   north  cfg_rst_n           input      1     M5     109.164    109.164
   north  cfg_wdata[31:0]     input      32    M5     109.260    112.236
   north  cfg_we              input      1     M5     112.332    112.332
   north  scan_out[15:0]      output     16    M5     125.772    127.500
   north  scan_clk            input      1     M5     127.212    127.212
   north  scan_en             input      1     M5     127.308    127.308
   north  scan_mode           input      1     M5     127.404    127.404
   north  scan_in[15:0]       input      16    M5     133.452    134.892
   east   m_axis_tdata[31:0]  output     32    M4     98.796     101.868
   east   m_axis_tvalid       output     1     M4     99.564     99.564
   =====  ==================  =========  ====  =====  =========  =======

The band lanes run from south to north in the order of their pins, and the
two PLL clocks and the core reset sit together between lanes 1 and 2. These
tables and the supply table below are printed by ``scripts/pin_map.tcl``
from a database, for example on the flow's final database:

.. code-block:: text

   PIN_MAP_DB=build/flow/final.odb openroad -no_init -exit scripts/pin_map.tcl

Supply
------

The block has one supply, VDD and VSS, at 0.7 V nominal (0.63 V at the slow
corner). Its supply pins are the M9 straps, which run the whole height of
the die:

.. table:: Supply pins (release 1.4)

   ===  =====  =========  ======  ==========  ==========  =========  ==========  ================
   Net  Layer  Direction  Straps  Width (um)  First (um)  Last (um)  Pitch (um)  Extent (um)
   ===  =====  =========  ======  ==========  ==========  =========  ==========  ================
   VSS  M9     vertical   28      1.800       3.560       154.760    5.600       2.151 to 198.459
   VDD  M9     vertical   28      1.800       6.360       157.560    5.600       2.151 to 198.459
   ===  =====  =========  ======  ==========  ==========  =========  ==========  ================

First and last are the x positions of the straps' centre lines.
Below M9 the grid has M8 straps, small M7 landings, M5 and M6 straps over the
core and over the macros' M4 supply pins, and M1 and M2 rails.

Feed points
~~~~~~~~~~~

The block's IR analysis assumes that the chip feeds it from bump pads on a
50 um square array for each rail, with the VSS array 25 um across and 25 um
up from the VDD array, and 16 um pads. A pad feeds the M9 straps of its net
that pass under it, at three points 6 um apart on each, and only a pad that
lies wholly on the die counts. Because the block may land anywhere on the
array, the analysis takes its worst placement: the array offset at which the
core point farthest from a pad of its own rail is farthest. On release 1.4's
die that is the VDD array's origin at (7.5, 7.5) um from the die's lower
left corner, which lands 6 VDD pads and 12 VSS pads on the block and leaves
a core point 78.3 um from the nearest VDD pad. A chip whose bumps are
sparser than this, or whose pads miss the M9 straps, must check the block's
drop again. ``scripts/bump_sources.tcl`` writes the feed points from a
database.

IR budget
~~~~~~~~~

The static IR drop inside the block may be at most 3% per rail, 21 mV at
0.7 V, counted from the feed points on the M9 straps to the cells. That is
the block's share of the chip's budget. The drops of the bumps, the package
and the chip's own grid above M9 add to it, so the chip must fit them into
its remaining share.

The release build's sign-off read 2.00% (14.0 mV) on VDD and 1.39% (9.7 mV)
on VSS with the feed points above, which leaves the chip 1.00 point of the
3% on VDD. Those figures rest on the SRAM power estimates below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Period
     - Source
     - Reaches
   * - ``clk_a``
     - west, middle
     - 1.0 ns
     - converter PLL output A
     - the core in full span, and the clock switch's own flops
   * - ``clk_b``
     - west, middle
     - 1.25 ns
     - converter PLL output B, asynchronous to ``clk_a``
     - the core in the alternate rate, and the clock switch's own flops
   * - ``cfg_clk``
     - north
     - 20 ns
     - chip control block, asynchronous
     - the register port
   * - ``scan_clk``
     - north
     - 10 ns
     - test controller, shift only
     - every scan flop in scan shift

The two PLL clocks meet in the clock switch at the core's centre, which
drives one tree for the core. Every clock net that drives no flop or macro
clock pin, the two PLL pin nets among them, is routed on M6 and M7 with
double spacing (specification, section "Clock routing"). In release 1.3
both pin nets ran on M6 for 82.5 um from the pins to the switch, with 8.93
and 9.75 fF of wire (run record "Run 23: release 1.3's builds"). These
figures were not measured again for release 1.4. The insertion delay below
is the latest arrival at any sink of the core tree (flops and macro clock
pins), with the mode's 5% derates, measured by ``flow/report_clocks.tcl``
(``make flow-check-clocks``) on the release build's final database with
extracted parasitics. The port-register column is the mean arrival at the
registers behind the ports, midway between early and late, as the release
build's sign-off computes it. This is the reference of every port budget
below.

.. list-table:: Core clock arrivals from the pin (release 1.4)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Flop mean (ps)
     - Port registers (ps)
     - Skew (ps)
   * - ``clk_a``
     - SS
     - 322.5
     - 307.9
     - 287.9
     - 77.4
   * - ``clk_a``
     - TT
     - 246.0
     - 233.1
     - 218.2
     - 61.9
   * - ``clk_a``
     - FF
     - 204.9
     - 192.3
     - 180.2
     - 53.7
   * - ``clk_b``
     - SS
     - 323.2
     - 308.6
     - 289.0
     - 77.4
   * - ``clk_b``
     - TT
     - 246.6
     - 233.7
     - 219.1
     - 61.9
   * - ``clk_b``
     - FF
     - 205.5
     - 192.9
     - 181.1
     - 53.7

The limits are 350 ps of insertion from each PLL pin and 80 ps of skew, in
both functional modes. Against release 1.3 (run 25) the port registers'
arrival at SS is 287.9 ps on ``clk_a`` (288.2) and 289.0 ps on ``clk_b``
(290.5), and at FF 180.2 ps (180.6) and 181.1 ps (182.0). A top balanced
to release 1.3 must therefore move its ``clk_a`` and ``clk_b`` budgets by
at most 1.5 ps. ``clk_b`` now trails ``clk_a`` by 1.1 ps at SS, where it
trailed by 2.2 ps in release 1.3.

The skew at SS is 77.4 ps (58.7 ps in release 1.3) and is set by the flops
alone. In full span the earliest flop sees the clock at 245.1 ps, 21.9 ps
before the earliest macro clock pin. That flop hangs on a first-level buffer
of the correlator's accumulate-gate tree (run record "Run 29: release 1.4",
section "The skew"). The skew meets the specification's limit of 80 ps but
not release 1.3's goal of 70 ps, on which ``make flow-check-clocks`` fails,
and the miss stands as an open item. The macro clock pins lead the flop mean
by 32.7 to 41.0 ps at SS (release 1.3: 33.2 to 40.9 ps) and by 15.1 to 22.4
ps at FF (11.8 to 22.6 ps) after the lead trim of the timing ECO. The
clock-tree stage does not repeat exactly. Build 29c, of the same flow
inputs, read up to 0.9 ps more insertion and 1.3 ps more skew at SS than the
release build (same run record, section "Figures").

The register port's registers see ``cfg_clk`` 116.4 ps after the pin at SS,
85.9 ps at TT and 69.4 ps at FF (release 1.3: 128.2, 94.1 and 75.8 ps).
In scan shift the port registers see ``scan_clk`` 345.1 ps, 261.8 ps and
216.4 ps after it (release 1.3: 346.6, 262.8 and 217.3 ps). Both come from
the release build's sign-off.

With ideal 50% PLL clocks the shortest phase at the switch output is
474.9 ps at SS and 486.3 ps at FF on the release build's database (``make
sim-rate-switch`` inside its ``make signoff``). The limit is 450 ps, so duty
cycle error and jitter at the PLL pins must stay within 24.9 ps at SS. The
same check's estimate with 5% OCV on the switch path, which it prints and
does not judge, is 465.8 ps at SS, which leaves 15.8 ps.

Port budgets
------------

A budget is the time that the outside takes, counted from the mean clock
arrival at the block's port registers in the table above. For example, in
full span the converter PHY may take 400 ps after that arrival, so the block
keeps 1,000 - 400 - 30 = 570 ps, less the input register's setup, for its
west-edge path. Every mode assumes a BUFx4_ASAP7_75t_R driving each input
and 4 fF on every port, setup uncertainty of 3% of the period (30 ps at
``clk_a``, 37.5 ps at ``clk_b``, 600 ps at ``cfg_clk``, 300 ps at
``scan_clk``), 8 ps of hold uncertainty, and 5% OCV.

.. list-table:: Budgets per mode, as late / early (ps)
   :header-rows: 1

   * - Ports
     - full_span
     - alt_rate
     - scan_shift
   * - ``band*_data``, ``band*_valid`` (in)
     - 400 / 0 at ``clk_a``
     - 500 / 0 at ``clk_b``
     - 4,000 / 0 at ``scan_clk``
   * - ``m_axis_tdata``, ``m_axis_tvalid`` (out)
     - 500 / 0 at ``clk_a``
     - 625 / 0 at ``clk_b``
     - 4,000 / 0 at ``scan_clk``
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in),
       ``cfg_ack``, ``cfg_rdata`` (out)
     - 10,000 / 0 at ``cfg_clk``
     - 10,000 / 0 at ``cfg_clk``
     - 4,000 / 0 at ``scan_clk``
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 4,000 / 0 at ``scan_clk``, held (see below)
     - 4,000 / 0 at ``scan_clk``, held
     - 4,000 / 0 at ``scan_clk``
   * - ``core_rst_n``
     - asynchronous, 1,000 to its synchroniser
     - asynchronous, 1,250 to its synchroniser
     - 4,000 / 0 at ``scan_clk``
   * - ``cfg_rst_n``
     - asynchronous, 20,000 to its synchroniser
     - asynchronous, 20,000 to its synchroniser
     - 4,000 / 0 at ``scan_clk``
   * - ``scan_mode``, ``scan_en``
     - constant 0
     - constant 0
     - constant 1

The resets are bounded from the pin to their first synchroniser flop with
clock latency ignored, and their hold checks are cut. In the functional
modes ``scan_en`` is low, so neither ``scan_in`` nor ``scan_out`` carries a
live value. They keep a bound of one ``scan_clk`` period, and their hold
checks are cut. ``scan_mode`` must be static in every mode.

The release build's sign-off met every budget. The worst hold slack is +6.4
ps at FF in every mode (release 1.3: +6.2 ps). The timing models that ``make
views`` built from the release build's database leave at least 39.4 ps of
hold margin at FF against the budget of 0, on the register port's inputs,
and 39.9 ps on the band inputs (release 1.3: 35.8 ps on the band inputs).
The smallest setup margin is 260.0 ps, on the stream outputs at SS (release
1.3: 267.3 ps). These margins are from the views' budget report
(``port_budgets.txt`` of the release build). Hold inside the block is timed
with the block alone. Flat timing at the top, with the chip's own parasitics
and clock arrival, may read a few picoseconds less, so the top should check
hold on the block's registers flat or with these margins in mind.

Scan
----

Scan shift runs at 100 MHz on ``scan_clk`` with ``scan_mode`` and
``scan_en`` high. There are 16 chains, each from ``scan_in[n]`` to
``scan_out[n]``: chains 0 to 14 hold 604 or 605 core flops each and chain 15
holds the register port's 94 flops (release 1.4). The scan flops have an
inverted output only, so every chain inverts at every flop. The four flops
of the clock switch run on the PLL clocks and are on no chain, and neither
are the synchronisers' first stages.

Scan entry must keep this order, because an ICG latch is transparent only
while its clock is low, and a PLL clock that stops high holds the core clock
high:

#. Raise ``scan_mode`` while both PLL clocks run or are low.
#. Let each PLL clock have at least one low phase of 500 ps or more after
   ``scan_mode`` rises, and then park it low.
#. Only then start ``scan_clk``.

The same rule holds at power-up, when a latch may start open.

Resets
------

Both resets are asynchronous and active low. Each is synchronised by two
flops in its own domain, and the logic behind it is reset synchronously, so
its clock must run for the whole length of the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - core clock
     - 8 ``cfg_clk`` periods (160 ns), and 16 core clocks with the core
       clock running
     - stream, block counter, snapshot control, correlator, LMS unit, core
       registers (the tap memories keep their contents)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` periods (160 ns)
     - register port, its handshake and its status bits (the rate select
       keeps its value)

At power-up both resets are asserted together, with ``cfg_clk`` and both
PLL clocks running. The rate select returns to ``clk_a`` only when the
register port sees its own reset while it sees the core reset, so the two
must overlap for at least the minimum length. Both PLL clocks must run while
the clock switch settles, because it has no reset. Each side opens only after
it has seen the other side's enable low, and a flop on a stopped clock keeps
the value it powered up with. In the release build's rate-switch
simulation the switch output was known at most 4,951 ps after the rate
register first loaded from an unknown start. Either reset may then be
released first.

A reset of one domain alone leaves the core clock where it is. After a core
reset the stream and calibration are off until the host enables them again.
During a core reset the register port completes every core-register access at
once, without effect, and sets ACCESS_DROPPED.

Rate switch, the host's side
----------------------------

Both PLL clocks must run for the whole switch. The host runs it as follows:

#. Write the new select to RATE_SELECT (RATE, 0x002, bit 0). The port
   acknowledges the write only at the end of the switch, so no other access
   can start in between.
#. After the acknowledge, read RATE if wanted. ACTIVE_CLOCK (bits 9:8) shows
   which side's enable is on.
#. Move the converter PHY and the stream's consumer to the new clock. The
   switch has cleared the stream enable, so TVALID is low.
#. Set STREAM_ENABLE (CONTROL, 0x010, bit 0). This reloads the taps and
   refills the history before TVALID rises.

Calibration resumes with band 0 on its own if CAL_ENABLE is still set. A
write to RATE with the select it already has runs the same sequence without
moving the clock, so the stream must be enabled again after it too. A RATE
write during a core reset completes the switch and is acknowledged, and a
cfg reset during a switch lets it complete with the new select kept.

In the release build's rate-switch simulation the new clock reached the
flops within 5.04 ``clk_b`` cycles of the select's change (limit 8). It
switched both ways 10 times at each of 10 phase offsets per corner, at SS
and FF, and the offsets include those at which the switch's synchronisers
sample inside their setup and hold window. The register port's own steps
(the hold handshake and the status synchronisers on ``cfg_clk``) add to that
before the acknowledge.

Estimates
---------

The SRAM macros have typical-only views. The following figures rest on them
and are estimates:

* every timing path that touches a macro, with the macros' own delays
  derated by 10% either way in every corner,
* the macro clock lead (32.7 to 41.0 ps at SS and 15.1 to 22.4 ps at FF
  in release 1.4) and the hold at the macro inputs,
* the power, 54.3 mW at TT on the workload in the release build's
  sign-off (6.1 mW in the clock network, 12.4 mW sequential, 9.7 mW
  combinational), of which 26.1 mW is in the macros, at the requirements'
  figures of 1.6 mW per 256x64, 1.0 mW per 256x32 and 1.4 mW per two-port
  128x64 macro (the power analysis reads the kit's SRAM views without their
  placeholder power figures),
* the IR drop above, which uses that power.

Rebuilding the views
--------------------

``make views`` brings the flow up to date and writes every hand-off view
into ``build/views/`` from the routed database and the flow's GDS. The
parasitics are extracted once with the kit's rules. Each Liberty model is
then written in an OpenROAD session of its own, one mode and one corner at a
time, from a run-time copy of the mode's constraints without port drivers.
The views are rebuilt only when the database, the GDS, the constraints or
the view scripts change. On a database from elsewhere, ``make views-run
VIEWS_DB=... VIEWS_GDS=... VIEWS_DIR=...`` builds them without running the
flow.

``make views-check`` reads every view back with the tool that uses it. The
LEF and Liberty are read by OpenROAD, the netlists by Yosys, and the SPEF by
OpenSTA on the netlist. It fails when a view's ports differ from the
netlist's or a view cannot be read. ``make views-cases`` shows it refusing
three views that each lack one pin. ``make signoff`` runs all three.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``seille_hfb.gds``
     - layout with fill cells
   * - ``seille_hfb.lef``
     - abstract, obstructions on M1 to M8, supply pins on M9
   * - ``seille_hfb_MODE_CORNER.lib``
     - timing models: full_span and alt_rate at SS and FF, scan_shift at SS
   * - ``seille_hfb.v``, ``seille_hfb_lvs.v``
     - netlist for simulation, and netlist with supplies and physical cells
       for LVS
   * - ``seille_hfb_ss.spef``, ``seille_hfb_ff.spef``
     - extracted parasitics (the kit's rules hold one RC corner, so both are
       the same extraction)
   * - ``sdc/``
     - each mode's constraints as sign-off reads them
   * - ``port_budgets.txt``
     - port budgets that the models imply, against the specification's

The LEF blocks M8 as well as M1 to M7, because the block's own M8 straps lie
there. Its Liberty models give VDD and VSS as plain input pins.
