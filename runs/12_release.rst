Run 12: release run
===================

This run is release 1.0's: ``make signoff SIGNOFF_RUN_ARGS=--record`` on a
fresh clone of commit 8888913 with an empty build folder, so that every
stage from synthesis to GDS, the sign-off command and every own check ran
from committed files in one go, at 8 threads. The only change to the flow
since run 10 is the core's size: the floorplan stage now grows the
synthesized cells by run 10's 15.5% instead of run 06's 21%. The RTL, the
constraints and every other stage script are those of run 10.

The sign-off command ended in SIGNOFF PASS at the level ``seille_hfb``, with
28 checks passed and six not applicable (frozen, antenna, rebuilt, levels,
faults, record). The routed block stands at 56.2% utilization, and the own
checks are listed below.

Changes since run 10
--------------------

.. list-table::
   :header-rows: 1

   * - Run 10 miss
     - Change
   * - utilization 54.7% routed against 56% +- 1
     - ``cell_growth`` 0.155 in ``flow/settings.tcl``: core 158.922 x
       198.450 um (was 160.866 x 200.880), die 163.242 x 202.770 um
   * - ``signoff/pending`` row ``utilization``
     - removed; the floorplan check judges the routed block

The feed points do not move with the smaller die: ``scripts/bump_sources.tcl``
on this run's power grid gives the same worst placement (VDD array origin at
(7.5, 7.5) um, farthest core point 78.3 um from a VDD pad) and the same 54
VDD and 108 VSS points as ``signoff/seille_hfb.toml`` holds.

Stages
------

=============  =====  ==========================================================
Stage          s      Result
=============  =====  ==========================================================
synth          40     7,890.5 um2 of cells counted as scan flops
floorplan      10     52.2% at synthesis
global_place   182    8,082 um2 over 22,971 um2 left free (35.2%), density 0.452
detail_place   84     53.7% placed (own check)
scan_stitch    77     16 chains, 603 or 604 core flops, cfg chain 94
cts            696    +18.5 ps setup, +0.3 ps hold on the flow's constraints
global_route   1023   no overflow, +30.1 ps setup, +7.8 ps hold
detail_route   2097   0 violations
eco            236    no cell swapped; six sessions, worst hold 2.5 ps (scan
                      shift, FF), worst setup 28.6 ps (full span, SS)
eco_apply      126
final, gds     51
=============  =====  ==========================================================

The flow took 79 minutes of stage time, and the whole ``make signoff``
158 minutes, ending with ``signoff: the command and every own check
passed``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - Setup, worst over modes and corners
     - +21.8 ps
     - +28.5 ps (full span, SS)
   * - Hold, functional modes
     - +6.3 ps (FF)
     - +5.5 ps (FF)
   * - Hold, scan shift
     - +4.7 ps (FF)
     - +4.8 ps (FF)
   * - IR drop, VDD / VSS
     - 1.85% / 1.28%
     - 1.81% / 0.93%
   * - Power at TT
     - 61.0 mW
     - 60.5 mW (26.1 macros, 12.2 clock, 12.4 sequential, 9.8
       combinational)
   * - Insertion / skew at SS, routed
     - 321.1 / 62.2 ps
     - 340.1 / 65.8 ps (full span), 337.5 / 65.8 ps (alternate rate)
   * - Insertion / skew at FF, routed
     - 203.3 / 35.5 ps
     - 217.3 / 46.8 ps (full span), 216.2 / 46.8 ps (alternate rate)
   * - Macro lead at SS / FF, routed
     - 18.6 to 44.3 ps / 0.2 to 9.6 ps
     - 14.7 to 33.8 ps / -5.2 to 2.8 ps
   * - Clock-pin slew at TT
     - 39.9 ps
     - 47.5 ps
   * - Utilization, routed (own check)
     - 54.7%
     - 56.2% (cells 9,158 um2)
   * - Die
     - 165.186 x 205.200 um (33,896 um2)
     - 163.242 x 202.770 um (33,101 um2)
   * - SLVT share of placed cells
     - 4.03%
     - 3.77% (2,254 of 59,778)
   * - Wire length
     - 459 mm
     - 458 mm
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Rate switch, shortest phase at SS / FF
     - 474.8 / 486.1 ps
     - 474.9 / 486.0 ps, new clock within 5.00 ``clk_b`` cycles
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20 (the survivor proved equal by ``make proofs``)

The cells grew 16.1% from synthesis to routing (9,158 um2 against 7,890.5),
against the 15.5% the core was sized for. The insertion delay at SS rose by
19 ps on the smaller core and leaves 9.9 ps to the 350 ps limit, the
tightest clock figure of this run. The macro lead at FF is now slightly
negative for some macros (the macro clock pin sees the edge up to 5.2 ps
after the flop mean); every macro path meets hold at FF and setup at SS in
every mode, which is the specification's rule.

Own checks
----------

Every own check of ``make signoff`` ran after the sign-off command on the
same database: the floorplan and scan-chain checks with their bad inputs,
the clock report with its bad input, the four-state RTL simulation, the scan
shift simulation (16 chains, 1,464 shift cycles, 13,760 bits compared, none
wrong), the rate switch on the routed netlist at SS and FF with its three
bad inputs, the hand-off views and their read-back check with the three
bad views, the mutant proof and the bench's bad inputs.

.. code-block:: text

   SIGNOFF PASS seille_hfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS utilization                56.2% routed (cells 9158 um2, macros 8567 um2, core 31538 um2), allowed 55% to 57%
   PASS full_span slow insertion          340.1 ps  limit 350 ps
   PASS full_span slow skew                65.8 ps  limit 80 ps
   scan shift: 16 chains, 1464 shift cycles, 13760 bits compared, 0 chains wrong
   RATE_SWITCH PASS

The ECO's sessions, each one mode at one corner on the routed database with
extracted parasitics (``build/flow/reports/eco_timing_after_*.txt``):

.. code-block:: text

   full_span  SS  worst slack max 28.6   worst slack min 25.9
   alt_rate   SS  worst slack max 271.1  worst slack min 25.9
   scan_shift SS  worst slack max 777.8  worst slack min 17.3
   full_span  FF  worst slack max 328.2  worst slack min 5.6
   alt_rate   FF  worst slack max 445.7  worst slack min 5.6
   scan_shift FF  worst slack max 880.6  worst slack min 2.5

The shift-mode session at FF read 2.5 ps of hold, under the ECO's 5 ps
margin, and swapped no cell, as in run 10; sign-off read +4.8 ps in that
mode and corner.

Release bars
------------

``signoff run signoff/seille_hfb.toml --release -j 8 --out
build/signoff/release`` ran on the same build once the sign-off command of
``make signoff`` had passed, alongside the own checks (which write only
under ``build/views``, ``build/proofs`` and the bench folders), and compared
the recorded figures with ``runs/signoff.csv`` as this run wrote it. It
took 15 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
