Run 25: release 1.3
===================

Run 25 builds commit 1655014, which adds two changes to run 23's flow: the
macro lead trim on the routed database (``flow/eco_lead.tcl``, commit
33e8a4a) and the leaf ECO's new attempt after a pin without an access
point (commit 1655014), both tried in run 24. The flow of the stages up
to detailed routing is run 23's. Two builds were made at 8 threads, each from a fresh
clone and an empty build folder, started 40 minutes apart:

- The release build, ``make signoff SIGNOFF_RUN_ARGS=--record``. Its
  sign-off ended in SIGNOFF PASS (28 checks, 8 of 8 goals), with
  ``runs/signoff.csv`` renewed, and every own check passed, so that the
  run ended with ``signoff: the command and every own check passed``. The
  hand-off views were rebuilt and checked inside it (``views``,
  ``views-check``, ``views-cases``).
  ``signoff run signoff/seille_hfb.toml --release`` on the same build,
  started once the sign-off command had passed and run beside the own
  checks, ended in SIGNOFF PASS with 29 checks, ``record`` 19 of 19.
- The second build, ``make flow-final``, ``make flow-check-clocks`` and
  ``signoff run --only timing`` with its own ``--out``. ``make
  flow-check-clocks`` passed, and the sign-off command ended in SIGNOFF
  PARTIAL with all 8 timing checks passed.

Targets in both builds
----------------------

``flow/report_clocks.tcl`` and sign-off on each build's final database:

==================================  ==============  ==============  ==============
Target                              Limit           Release build   Second build
==================================  ==============  ==============  ==============
clock-pin slew at TT (sign-off)     at most 50 ps   36.1            36.1
clock-pin slew at TT (flow)         at most 50 ps   37.5            37.5
clock-pin slew at SS                reported        50.7            50.7
clock-pin slew at FF                reported        34.6            34.6
insertion at SS, full span          at most 330.6   326.0           326.0
insertion at SS, alt rate           at most 330.6   328.3           328.3
flop mean at SS, modes apart        at most 3       2.2             2.2
skew at SS, both modes              at most 70      58.7            58.7
macro lead at SS, both modes        32 to 42        33.2 to 40.9    33.2 to 40.9
setup (sign-off)                    at least +28.5  +41.9           +41.9
hold at FF (sign-off)               at least +5.5   +6.2            +6.2
insertion at FF, full span / alt                    206.5 / 207.9   206.5 / 207.9
skew at FF                                          36.5            36.5
macro lead at FF                                    11.8 to 22.6    11.8 to 22.6
macros moved by the lead trim                       4               4
ECO swaps, lead trim and timing                     4 and 4         4 and 4
leaf drivers upsized                                0               0
==================================  ==============  ==============  ==============

All figures are in ps. The flow's slew counts flop and macro clock pins
with its own extraction, sign-off's is its own; the worst pin at TT and SS
is a tap memory's ``wclk``. Hold is the worst over every mode and is the
same in scan shift as functional. Every bar of release 1.3 is met in both
builds.

The lead trim swapped ``macro_clock_delay_4`` to ``_7``, the first delay
buffer of each north snapshot macro, from SLVT to RVT in two rounds, and
moved those macros from 47.3 to 49.5 ps of lead to 37.4 to 39.7 ps. The
other 14 macros were inside its aim and kept their buffers. The skew at
SS, which the largest lead sets, fell from run 23's 67.2 ps to 58.7 ps.
Setup and hold at sign-off are run 23's to the tenth of a ps: the macro
paths of the four macros are not the worst.

Spread of one commit
--------------------

The two builds wrote the same final DEF, so every figure above is the
same in both. Run 23's two builds of one commit, by contrast, differed by
up to 0.4 ps in insertion, 0.8 ps in clock-pin slew at TT by sign-off's
count and 4.1 ps in setup, from a clock-tree stage that placed its cells
differently (run 23's record). Run 25's release build also repeats run
23's release build: its final DEF differs from run 23's only in the four
buffers that the trim swapped. That the tree stage repeated exactly in run
25 and not in run 23 is seen, not explained; run 23's figures remain the
spread that a rebuild has shown.

Release build's layout
----------------------

==================================  ==============  ==============
Figure                              Run 20 (1.2)    Run 25 (1.3)
==================================  ==============  ==============
die, um2                            32,314          32,314
routed utilization (floorplan)      56.1%           55.9%
cell area (sign-off), um2           8,583.0         8,537.7
power at TT, mW                     54.20           54.20
clock network power, mW             6.03            6.10
sequential, combinational, mW       12.41, 9.68     12.41, 9.61
SLVT share                          1.78%           1.94%
IR drop, worst rail                 1.92%           1.82% (VSS 1.29%)
wire, mm                            451.2           448.6
vias                                566,706         566,089
router violations, DRC, LVS         0, pass, pass   0, pass, pass
stage time, synthesis to GDS, s     4,200           3,665
==================================  ==============  ==============

The SLVT share is 1,082 of 55,696 placed cells, four fewer than run 23's,
the four delay buffers that the trim made RVT. The rate switch on the
routed netlist reads a shortest phase of 474.8 ps at SS (486.3 ps at FF)
and the new clock within 5.02 ``clk_b`` cycles, as in run 23.

The layout picture in the README is drawn from this build's final
database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``;
it is the same, byte for byte, as run 23's, since the trim moved no cell.

Sign-off, last lines
--------------------

``make signoff SIGNOFF_RUN_ARGS=--record``:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seille_hfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/seille_hfb.toml --release``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS seille_hfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
