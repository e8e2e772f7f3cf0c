Run 24: macro lead trim on the routed database
==============================================

Run 23 met every clock target of release 1.3 in both builds but the window
of the macro clock lead: the four north snapshot macros (bands 2 and 3) led
the flop mean by 47.3 to 49.5 ps at SS against the window of 32 to 42 ps,
while the tree stage had estimated 39.3 to 41.7 ps for them. Run 24 finds
where the estimate parts from the routed layout, and tries the second fix,
a trim of the leads on the routed, extracted database, on run 23's own
routed database.

Where the estimate misses
-------------------------

``lead_diag.tcl``, a study script that is not committed, read the late
arrival of ``clk_a`` at SS in full span at every buffer of the macro
branch, on run 23's release build: at the global-routing database with
placement estimates and the clock wire figures of ``flow/settings.tcl``,
and at the final database with the flow's own extraction. Arrivals are
counted from the macro root buffer's input (ps):

==================================  ==========  =========  ======
To                                  Estimate    Extracted  Change
==================================  ==========  =========  ======
band 0 group buffer input (south)   54.1        57.9       +3.8
band 2 group buffer input (north)   71.8        69.9       -1.9
band 3 group buffer input (north)   73.6        71.7       -1.9
band 0 group buffer to macro pin    127.2       129.0      +1.8
band 2 group buffer to macro pin    107.3       107.0      -0.3
==================================  ==========  =========  ======

The macro root net is one net of about 424 um from the BUFx24 beside the
OR3 to eight group buffers. The estimate puts its north loads 18 ps after
its south loads, the extraction 12 ps. The flops' mean moved with the
south snapshot macros, whose leads came within 0.4 ps of their estimates,
so the north snapshot macros end 7.5 to 8 ps further ahead than the tree
stage tuned them. Their branches are two BUFx2 delay buffers and a BUFx5 leaf
each.

The clock wire figures were fitted again (``scripts/clock_rc.py``) to run
23's final database extracted by the flow (``flow/report_clocks.tcl``'s
extraction) and by sign-off:

==========================  =============  =============  ==========
Figure                      Flow, run 23   Sign-off       Tree stage
==========================  =============  =============  ==========
M6 resistance, kohm/um      0.012205       0.012205       0.012582
M6 capacitance, fF/um       0.109251       0.109677       0.083155
M7 resistance, kohm/um      0.014280       0.014280       0.014795
M7 capacitance, fF/um       0.147719       0.147904       0.160546
==========================  =============  =============  ==========

The flow's extraction and sign-off's agree within 0.4% on the 209 ruled
nets of one routed database. The tree stage's figures, fitted to study
S5's extraction in run 22, read M6's capacitance 24% under both. They were
not changed for this attempt: they set every estimate of the core tree as
well, and run 23's alternate-rate insertion of 328.3 ps has 2.3 ps of
margin to its target, which a new tree would have to be routed to show.
That the estimate's north-south difference comes from these figures
alone is not shown: the north branch runs mostly on M7, where the tree
stage's capacitance is the higher one.

The fix: a trim on the routed database
--------------------------------------

``flow/eco_lead.tcl`` (commit 33e8a4a) is the first session of the timing
ECO (``flow/eco.sh``). It extracts the routed database, writes the SPEF
that the timing sessions read, and reads each macro's lead over the flop
mean at SS in full span. The macro branch and the flops share the clock
switch's OR3, so the two functional modes' leads differ only by their
flop means; ``flow/report_clocks.tcl`` judges both. A macro outside the
window, aimed at 1 ps inside each end, is moved one flavour a round on
one buffer of its own branch (SLVT, LVT, RVT): the delay buffers first,
nearest the group buffer first, and the leaf buffer, which sets the
macro's clock-pin slew, last. A step that carries a macro past the far end
of the aim is undone and that buffer is held. The three flavours of a cell
share one layout but for the implant, so the swaps move no cell and touch
no wire, and the leads read here are the routed layout's. The swaps open
the list that the timing sessions add to and ``flow/eco_apply.tcl``
applies.

Test on run 23's routed database
--------------------------------

A copy of run 23's release build folder, with the ECO files of commit
33e8a4a in a copy of the working tree whose ``flow/settings.tcl`` and
``flow/report_clocks.tcl`` still had 89eea1a's comments (33e8a4a changes
only comments in them), so that every stage up to the leaf ECO stayed up
to date, rebuilt the ECO and the final database. ``make
flow-check-clocks`` itself was stopped (see below), and
``flow/report_clocks.tcl`` was run for its six views by hand with
``FLOW_CLOCK_LIMITS=1``:

- Round 0 swapped the first delay buffer of each north snapshot macro from
  SLVT to LVT: 3.6 to 3.9 ps later. Round 1 swapped it on to RVT: 6.2 to
  6.3 ps more. ``macro_clock_delay_4`` to ``_7`` are RVT now; no other
  macro was outside the aim.
- The timing sessions then swapped the same 4 flops for hold as in run 23,
  and every mode at SS and FF met timing after all 8 swaps.

==================================  ================  ==============
Figure, flow's extraction           Run 23            Run 24 trim
==================================  ================  ==============
macro lead at SS, both modes        33.2 to 49.5      33.2 to 40.9
skew at SS, both modes              67.2              58.7
insertion at SS, full span / alt    326.0 / 328.3     326.0 / 328.3
flop mean at SS, full span / alt    308.3 / 310.5     308.3 / 310.5
clock-pin slew at TT                37.5              37.5
clock-pin slew at SS / FF           50.7 / 34.6       50.7 / 34.6
insertion / skew at FF              206.5 / 38.0      206.5 / 36.5
setup, full span at SS              +41.9 (sign-off)  +42.2 (ECO check)
hold at FF                          +6.2 (sign-off)   +6.1 (ECO check)
==================================  ================  ==============

All figures are in ps. Every target of ``flow/report_clocks.tcl`` passed
in the six views. Sign-off was not run on this database; the release
build of the commit carries the figures that count (run 25).

A fault in the test's own set-up, not in the flow: the first attempt ran
make with the build folder given as an absolute path, which the stage
stamps hash, so that every stage counted as out of date. It was stopped
after rebuilding the floorplan, but a second make in the same folder had
been chained behind it and rebuilt stages from the power grid on while the
test's ECO ran. The ECO, ``eco_apply`` and final stages read only run 23's
leaf ECO database, which neither make rewrote, and the reports above come
from that final database. Both makes were stopped before the second one
reached its own ECO.

The leaf ECO's upsizing path
----------------------------

The leaf ECO stage (``flow/eco_leaf.tcl``) had not upsized a driver since
run 23's fix. Run on run 23's routed database with a study limit of 33 ps
(``FLOW_STUDY_SETTINGS``), it found two leaf drivers over the limit at TT,
``clkbuf_5_21__f_core_clk_regs`` (36.1 ps) and
``clkbuf_4_7_0_u_tap_bank.g_band[0].active_clk`` (34.8 ps), BUFx12 to
BUFx16f. Its apply session's detailed routing then stopped with DRT-1231
(``correlation[207]_reg/D`` has no access point), a pin about 80 um from
either upsized cell on a net that the repair had not touched. Commit
1655014 reads such pins from the apply session's log, takes their nets'
wires out too, and runs the apply session again from the routed database,
up to three times.

The stage with commit 1655014, run again with the 33 ps study limit on
run 23's routed database in a folder of its own:

- Apply session 1 stopped on DRT-1231 at the same pin, in the router's
  third pass this time. Session 2, with that pin's net routed again too,
  routed 5 nets in 18 minutes at 6 threads (12.3 GB at its peak) and
  ended with 0 router violations, and the stage wrote its database.
- The find session run again on that database (a copy of the stage that
  stops before applying, limit 30 ps) read 34.2 ps for
  ``clkbuf_5_21__f_core_clk_regs`` (36.1 before) and 31.8 ps for the tap
  bank's leaf (34.8 before), both now BUFx16f. The first stays over the
  33 ps of the test: the stage upsizes a driver one size a build, and on
  these leaves most of the slew is in the wire.
- The worst clock pin at TT stays the tap memory's ``wclk`` at 37.5 ps.

At the release limit of 45 ps no leaf of run 23 is over, so the stage
passes the routed database on unchanged, as in run 23.
