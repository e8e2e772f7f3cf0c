Seille-HFB design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by a second reading of the plan
against the requirements. Each finding below has a failing case, a fix (or the
reason there is none) and the test or run that covers it. Bench runs are named
by their plusargs (for example ``test=workload``). Every bench run named here
passes on the commit that the README's figures come from.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The correlator read band and output halves at the same offset from
       clock 8 of the next block, so band reads of addresses 248 to 255 fell
       into the first clocks of the block after, when capture writes that
       single-port memory.
     - serious
     - Band half read at offsets 0 to 255, output half at clocks 8 to 263,
       band words delayed 8 clocks in the correlator.
     - ``test=calibration`` (written-back taps against the model after every
       window) and the RTL assertion in ``hfb_snapshot`` that no snapshot
       memory is read and written in one clock
   * - R2
     - Alignment was a delay stage ahead of the window, so with w = 0 and
       d = 1 to 3 the newest sample reached TDATA at edge 9.
     - serious
     - Alignment and window are one select from the last three words.
       Latency 7, or 8 when d > w.
     - ``FIGURE latency_clocks`` at w = 0, d = 3 in ``test=workload`` and
       ``test=alt_rate``, equal and at most 8 (sign-off goals)
   * - R3
     - A cfg reset alone returned the rate select to ``clk_a``, so in
       alternate rate the core moved to 1.0 GHz while the converters kept
       sending on ``clk_b``.
     - serious
     - The rate select changes only by a sequenced write, or when both
       resets are asserted together.
     - ``test=alt_rate`` and ``test=cfg_reset``: cfg reset alone mid-stream
       on ``clk_b``, every TVALID and TDATA checked against the model
   * - R4
     - A write to the calibration state between the LMS unit's read and its
       write-back put one state's stepped taps into another state's entry.
     - serious
     - State latched at the start of each window. A change during the window
       drops the update and reloads all shadow taps from the new state.
     - ``test=cal_meetings``: CAL_STATE written across every phase of an
       update window, tap memory and the taps in use checked against the
       model
   * - R5
     - A core reset alone cleared the settings, and TVALID rose about 10
       clocks later with wrong words marked valid.
     - serious
     - Stream and calibration enables reset to off, TVALID low until the host
       enables the stream again, sticky status bit records the reset.
     - ``test=core_reset``: core reset alone mid-stream at its minimum
       length, TVALID checked in every clock until the re-enable
   * - R6
     - The insertion-delay budget did not close at SS: port buffer, ICG, OR2
       and a test mux took 95 to 153 ps before a tree of 260 to 300 ps.
     - serious
     - Three ICGs into one OR3 at the tree root, SLVT clock cells, budget
       20 + 20 + 40 + 15 + 225 ps, clock-tree trial at the first placement.
     - clock-tree trial on the placed database (``make flow-cts-trial``),
       run records "Run 03: first placement and clock-tree trial" and
       "Run 04: scan stitching, clock tree and global routing"
   * - R7
     - Macros clocked 50 ps early with a 50 ps skew target left 0 to -4 ps of
       hold at macro inputs driven by fast flops at FF.
     - serious
     - Lead 35 to 45 ps at SS, flop spread under 35 ps, total under 80 ps.
       Macro inputs driven straight from RVT flops, hold at FF checked at the
       real lead.
     - clock-tree trial skew report; sign-off hold at FF after routing
   * - R8
     - The frequency shift negated a 12-bit sample, so -2,048 wrapped and the
       product had the wrong sign.
     - minor
     - Sign applied in the accumulator by adding or subtracting the product.
     - ``test=calibration`` with full-scale negative samples and the
       quarter-rate shift; ``test=arith`` directed vectors
   * - R9
     - The refresh rate of the bands contradicted itself.
     - minor
     - One band every 4,096 clocks, each band every 16,384.
     - ``FIGURE tap_refresh_cycles`` in ``test=workload``
   * - R10
     - Sixteen chains balanced to within one flop could not hold with about
       150 flops in the cfg tree and no chain crossing trees.
     - minor
     - Fifteen balanced core chains and one shorter cfg chain.
     - own scan shift simulation through every chain (after stitching, not
       built yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The frequency shift is constant at each tap, because a tap's sample
       index advances by 4 every clock. The correlator then measures the plain
       output-to-input correlation with a fixed sign, and with a calibrated
       filter and white bands every update moves good taps away.
     - serious
     - Open, and raised against the requirements. Each tap of a slice
       multiplies one lane of its band, so a lane fault of a converter gives
       exactly the output of other taps, and no update from the slice's
       snapshots and the state's taps alone has a fixed point. Every mend
       needs state outside the per-state taps (specification, section
       "Open fault of the estimate"), which changes requirement 5.
     - ``make calibration-hold`` (designed taps, ideal bands, one window
       per band), which fails on this design and stands in
       ``signoff/pending``; ``model/calibration_study.py``, run records
       "Run 02: calibration study" and "Run 28: the calibration estimate"
   * - S2
     - A rate switch left the stream live, so the consumer sampled held or
       lost words with TVALID high while the clock changed.
     - serious
     - The hold step of the sequence clears the stream enable, forces TVALID
       low and ignores band valids before the select moves. The host enables
       the stream again once the PHY and consumer run on the new clock, and
       the reload refills the history first.
     - ``test=rate_switch``: TVALID low from the hold to the re-enable in
       both directions
   * - S3
     - A RATE write while the core was in reset waited for a block boundary
       that never came, so the register port stalled.
     - serious
     - While the core is in reset, including a reset that arrives during the
       sequence, the core steps are skipped, the switch completes and the
       write is acknowledged.
     - ``test=rate_switch`` (RATE write while the core is in reset) and
       ``test=rate_switch`` (after its switches, a core reset, a cfg reset and
       both in each cycle of the sequence)
   * - S4
     - TVALID could rise a few clocks after the stream enable, before the
       reloaded taps had been swapped in, so words were computed with stale
       or random taps.
     - serious
     - A reload holds TVALID low until the first output computed with the
       reloaded taps, which is always the output of a word at block address
       0.
     - ``test=core_reset``, ``test=registers`` and ``test=cal_meetings``:
       the first valid word after a stream enable or state change is the
       word at block address 0 and is checked against the selected state's
       taps; ``test=late_reload``: reload requests in the clocks of the LMS
       read and write-back, with the first valid word at block address 0
       using the written taps
   * - S5
     - A PLL clock that stops high keeps its ICG open, so the OR3 output
       stays high and ``scan_clk`` never reaches the core.
     - serious
     - Integration rule in the specification (Scan entry): each PLL clock has
       a low phase of at least 500 ps after ``scan_mode`` rises and then
       parks low, also at power-up. To be agreed with the PLL and test
       controller owners.
     - ``test=scan``: entry with ``clk_a`` stopped high, the register port
       and the core shown to move only with ``scan_clk`` edges

Closure findings
----------------

Run 06 was the first routed database to go through the whole sign-off. A
reading of its record, its reports and its layout picture gave the findings
below. Each changed the flow, the constraints or the checks, and none
changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Static IR drop of 5.13% on VDD and 5.51% on VSS against 3%, with no
       split of the drop or of the power behind it. The kit's SRAM views
       carried 72 mW of placeholder power on top of the specified 26 mW,
       M8 and M9 took 15% of each layer for each net although they carry
       only the supplies, and the two rails' feed points followed
       different rules.
     - serious
     - The power analysis reads the SRAM views without their power groups,
       M8 and M9 straps take 32% of each layer for each net, and both rails
       are fed at the block's worst placement on the assumed bump array
       (specification, section "Power grid").
     - Run records "Run 07: power grid, feed points and SRAM power" and
       "Run 10: routed closure" (sign-off ``ir``)
   * - C2
     - The block routed at 58.3% against 56%, while the own check allowed 3
       points either side.
     - moderate
     - Core sized for the growth to routing, first run 06's 21% (run 10
       then routed at 54.7%), then run 10's 15.5%; the floorplan check
       holds a routed block to 56% plus or minus 1 point.
     - Run records "Run 08: outline and placement density", "Run 10:
       routed closure" and "Run 12: release run" (56.2% routed,
       ``scripts/check_floorplan.tcl``)
   * - C3
     - A density target of 0.70 packed the cells into the middle third of
       the core and left the west third at 15%, far from the band pins.
     - moderate
     - The placer's target follows the free area's utilization plus 0.10.
     - Run record "Run 08: outline and placement density"
   * - C4
     - 158 scan inputs over the slew limit at SS once extracted, on chain
       hops between distant flops of one serpentine over the whole core.
     - moderate
     - Each core chain takes a north-south strip of equal count, down one
       half and back up the other; synchroniser first stages stay off the
       chains.
     - Run records "Run 09: scan chain order" and "Run 10: routed closure"
       (sign-off ``electrical``, ``scripts/check_scan_chains.tcl``, the
       scan shift simulation)
   * - C5
     - Hold in shift mode missed by 0.28 ps at FF on band inputs, where the
       ECO had read 0.0 ps in a session with both corners and the flow's
       own constraints.
     - moderate
     - The flow's constraints repair hold against shift mode's budgets at
       every port; the ECO times each mode's sign-off constraints in a
       session a corner, with the clock gates' views mended so that shift
       mode's registers are timed, and stops at 5 ps.
     - Run record "Run 10: routed closure" (sign-off ``slack``)
   * - C6
     - The macro clock lead was -7.1 to 55.6 ps routed against the plan's 35
       to 45 ps, because the macro branches are tuned on placement
       estimates.
     - minor
     - The rule is restated as timing: every macro path meets setup at SS
       and hold at FF in every mode with the lead that the routed tree
       gives (specification, section "Clock tree budget"). Insertion and
       skew limits stay.
     - Run record "Run 10: routed closure" (sign-off ``slack``,
       ``flow/report_clocks.tcl``)
   * - C7
     - Two reachable meetings had no test (a host that holds ``cfg_req``
       high after ``cfg_ack``, and a reload read granted late), and two
       control mutants were called harmless by reasoning alone.
     - moderate
     - Directed bench runs for both meetings, each with bad inputs that it
       refuses (``make bench-cases``); ``test=late_reload`` also catches
       the ``reload_waiting`` reset mutant; an equivalence proof for the
       LMS read-priority mutant at the outputs the rest of the core reads
       (``make proofs``).
     - ``test=held_request`` and ``test=late_reload`` in sign-off ``bench``
       and ``coverage``; sign-off ``mutants`` in run 12 (19 of 20 in
       control, the survivor proved equal by ``make proofs`` in the same
       ``make signoff``)
   * - C8
     - The crossing constraints repeated one sentence above each line of a
       group.
     - minor
     - Each group is labelled and explained once, and each line keeps a
       short reason of its own, as sign-off's exceptions check asks.
     - Sign-off ``exceptions`` (runs 10 and 12)
   * - C9
     - Found during closure: with ``scan_en`` held at 1 the kit's clock-gate
       views pass no rising edge, so the flow's own shift-mode sessions timed
       no ``scan_clk`` register, and two-corner sessions chose other
       reference pins for the port budgets than sign-off.
     - moderate
     - The ECO reads sequential views whose clock-gate arc has no condition
       (``scripts/lib_views/icg_open.py``) and one corner a session.
     - Run records "Run 10: routed closure" and "Run 12: release run";
       sign-off ``slack`` in scan shift (+4.7 ps in run 10, +4.8 ps in
       run 12)

Release 1.0 findings
--------------------

A reading of release 1.0's records and reports, with its power breakdown
(run record "Run 13: power breakdown of release 1.0"), gave the findings
below. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The run records quoted no timing path: neither the worst setup path
       nor the worst hold path, with the cells and wires that carry the
       delay, could be read without a build.
     - minor
     - Each release record quotes the worst setup path (full span, SS) and
       the worst hold path (scan shift, FF) of the sign-off reports, as
       ``scripts/worst_path.py`` prints them.
     - Run record "Run 16: release 1.1", section "Worst paths"
   * - D2
     - The ECO's scan-shift session at FF read +2.5 ps of hold, under its
       own 5 ps margin, and swapped nothing; sign-off then read +4.8 ps on
       the same database.
     - moderate
     - The ECO read the mode's constraints before the parasitics, so the
       port budgets took the clock arrival at their reference pins from
       the unextracted tree (203.0 ps against 205.4 ps for ``scan_in[8]``).
       It now reads the SPEF before the constraints and again after them,
       as sign-off does: on run 12's database that reads +4.80 ps there,
       and in runs 15 and 16 every session read what sign-off read within
       0.1 ps. No swap was found because the ECO's margins are written in
       seconds (``5e-12``, ``4e-12``) while ``find_timing_paths
       -slack_max`` takes the constraints' unit, ps, so its loops look only
       for violations: on run 16's database ``-slack_max 8e-12`` finds no
       hold path and ``-slack_max 8`` finds the one at +7.4 ps. The margins
       are open: their fix changes the flow and is not in release 1.1.
     - Run record "Run 16: release 1.1", section "ECO and sign-off"
   * - D3
     - The insertion delay at SS stood 9.9 ps under its 350 ps limit after
       the core shrank in run 12.
     - moderate
     - The tree clusters up to 20 flops within 40 um and has no dummy
       loads, which also lowers its insertion delay (run record "Run 14:
       clock tree for power"): 330.6 ps at SS in run 16, 19.4 ps under the
       limit. The skew at SS rose to 76.6 ps, under its 80 ps limit.
     - Run record "Run 16: release 1.1" and the integration notes, section
       "Clocks" (``flow/report_clocks.tcl``)
   * - D4
     - Detailed routing seemed not to repeat at the fixed thread count: a
       second fresh build of commit f1641a3 matched run 12 through global
       routing and differed after detailed routing.
     - minor
     - Synthesis to scan stitching repeat byte for byte; global and
       detailed routing repeat their routes from one database; the
       clock-tree stage mirrors a few clock cells differently from one run
       to the next, and the spread that follows is stated in
       ``flow/settings.tcl`` and the README.
     - Run record "Run 16: release 1.1", section "Repeatability"
       (``scripts/compare_routes.tcl``)

Release 1.1 findings
--------------------

A reading of release 1.1's records and reports, with the area breakdown of
its build (run record "Run 17: where release 1.1's area goes"), gave the
findings below. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO acted only on violations: its margins were written in
       seconds (``5e-12``, ``4e-12``), and ``find_timing_paths -slack_max``
       reads them in ps, so a path between zero and its margin was never
       swapped.
     - moderate
     - The margins are 4 ps for setup and 6 ps for hold, in ps. Six check
       sessions time every mode at both corners with all the swaps in
       place, and a miss stops the stage. On run 16's routed database, at
       study margins of 25 and 8 ps, the ECO swapped 20 cells faster and
       two flops slower, and no mode or corner lost setup. Without the
       shift-mode early budget of -10 ps in the flow constraints, run 19
       read -3.1 ps of hold on ``command_wdata[30]_reg/D`` in scan shift at
       FF after routing, and the swaps lifted it only to +1.9 ps, so the
       budget stays.
     - Run records "Run 17: where release 1.1's area goes", "Run 19: first
       release build" and "Run 20: release 1.2", section "ECO"
   * - E2
     - The skew at SS was 76.6 ps, 3.4 ps under its limit: the macro
       branch was tuned on placement estimates that read the routed leads
       up to 15 ps short.
     - moderate
     - The branch is judged with clock wires of 0.9 times M5's resistance
       and 0.65 times its capacitance, which matched run 16's extracted
       leads within 3 ps, in a window of 32 to 42 ps. Release 1.2 reads
       62.1 ps of skew at SS in both functional modes, with leads of 33.0
       to 46.3 ps (run 20). A study build of the same outline (S1) read
       52.2 ps with its macros only 2.4 to 16.3 ps ahead, because the long
       net from the macro root to one corner routed 33 ps slower than the
       estimate, where run 16's was 6 ps slower. The long nets of the
       macro branch carry no routing rule of their own, which stays open.
     - Run records "Run 18: area changes judged at global routing" and
       "Run 20: release 1.2" (``flow/report_clocks.tcl``)
   * - E3
     - Setup fell 6.3 ps to +22.2 ps on a path from the LMS window count
       to a tap memory's read-address register, whose clock leaves seemed
       43 ps apart.
     - minor
     - 26.5 ps of the gap is reconvergence credit and 14.2 ps early
       derate: the two flops are 89.5 um apart, so their branches part two
       levels below the root, and the clustering is not the cause. Pulling
       the 64 read-address and read-enable registers to the window logic
       (study S3) showed no gain at global routing and was not taken. The
       global-route repair aims 35 ps past setup, since run 16 lost 8.3 ps
       from there to sign-off. Release 1.2 reads +44.7 ps, and no
       read-address path is among the five worst of ``clk_a`` (run 20).
     - Run records "Run 18: area changes judged at global routing" and
       "Run 20: release 1.2", section "Worst paths"

Release 1.2 findings
--------------------

A reading of release 1.2's clock nets (run record "Run 21: release 1.2's
clock nets") gave the findings below. None changed the RTL or the outline.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock-pin slew at TT was 59.6 ps, 0.4 ps under the sign-off
       limit, and the flow never read that slew before sign-off, so a
       rebuild could fail sign-off. The worst leaves were clusters of 20
       flops spread over up to 22 x 53 um under the correlator's
       accumulate gate, whose slew was mostly wire.
     - moderate
     - Leaves cluster within 20 um, so that no leaf of five flops or more
       spans 50 um, and macro leaves keep a BUFx5 for each clock pin.
       ``flow/report_clocks.tcl`` reads the clock-pin slew at TT on the
       routed database and fails over 50 ps, the ECO stage upsizes any
       leaf driver whose flops see more than 45 ps at TT, and sign-off has
       a goal of 50 ps on ``clock_slew_ps``. Run 23 reads 36.1 ps at
       sign-off and 35.3 ps in its second build, run 25 36.1 ps in both,
       and the flow's report 37.5 ps, where the worst pin is a tap
       memory's ``wclk``. No leaf of a build needed the ECO. Run with a
       study limit of 33 ps on run 23's routed database, the stage upsized
       two leaf drivers, lowering their flops' slew by 1.9 and 3.0 ps, and
       routed clean after one new attempt on a pin without an access
       point.
     - Run records "Run 22: the clock rule judged at global routing and
       routed", "Run 23: release 1.3's builds", "Run 24: macro lead trim on
       the routed database" and "Run 25: release 1.3", and
       ``tests/cases/clock_slew_tight_limit.tcl``
   * - F2
     - Clock nets were routed as signals. The two PLL pin nets differed by
       2.6 fF on the same 80 um run, because the global router counts the
       clock gate's pin as a register clock and put ``clk_b`` on M4, and
       the macro leads moved between builds.
     - moderate
     - Every clock net that drives no flop or macro pin (210 nets) is
       routed on M6 and M7 with double spacing at minimum width, since the
       kit's width tables allow no double width. The rule is given after
       global routing, because the global router charged each ruled net
       about 200 tracks of a gcell. M4 is taken out of the corridor
       between the PLL pins and the switch, so both pin nets run on M6.
       The tree stage and the macro branch use wire figures fitted to the
       extraction of the ruled nets. Both pin nets run 82.5 um on M6
       (8.93 and 9.75 fF), the modes' mean flop arrival at SS is 2.2 ps
       apart (9.4 ps in run 20), and the insertion at SS is 326.0 and
       328.3 ps. The tree stage's estimate left the four north snapshot
       macros 8 ps further ahead than it aimed (run 23, 33.2 to 49.5 ps
       against the window of 32 to 42 ps). The timing ECO's first session
       reads the leads on the routed, extracted database and trims a
       macro outside the window by flavour swaps on its own branch: one
       delay buffer of each of the four became RVT, and both builds of
       release 1.3 read 33.2 to 40.9 ps and 58.7 ps of skew at SS.
     - Run records "Run 22: the clock rule judged at global routing and
       routed", "Run 23: release 1.3's builds" (``scripts/clock_nets.tcl``,
       ``scripts/clock_rc.py``), "Run 24: macro lead trim on the routed
       database" and "Run 25: release 1.3"
   * - F3
     - The spread of a rebuild was not measured. Run 20's record called
       runs 19 and 20 two builds with the same settings, but they differ
       in the shift-mode early budget.
     - minor
     - Run 20's record and the README's section "Repeatability" say so.
       Two builds of commit 89eea1a from empty folders differ by at most
       0.4 ps in insertion, 0.1 ps in skew and lead, 0.8 ps in clock-pin
       slew at TT, 4.1 ps in setup and 0.2 ps in hold. The two builds of
       release 1.3's commit 1655014 wrote the same final layout.
     - Run records "Run 23: release 1.3's builds" and "Run 25: release
       1.3", sections "Spread of one commit"
   * - F4
     - The README had grown to about 17,700 characters.
     - minor
     - Earlier releases and the margins between releases moved to the
       release history, each with its commit and run. The README keeps the
       design, the picture, the current targets, what is open and how to
       use the repository.
     - The release history and the README

Release 1.3 findings
--------------------

A reading of release 1.3's records left two findings open. Both change
the clock flow, and release 1.4's layout is built with release 1.3's flow
settings unchanged, so it does not take them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tree stage and the macro branch take 0.083 fF/um for the ruled
       M6 clock wires, while sign-off's extraction and the flow's own both
       read 0.110 fF/um. The macro leads then came out of the tree stage
       up to 8 ps early, and the lead trim of the ECO stage took that up.
     - moderate
     - Open. The figure is to be fitted again in a rebuild, where the
       alternate rate's 2.3 ps of insertion margin must be kept.
     - Run records "Run 23: release 1.3's builds" and "Run 25: release 1.3"
   * - G2
     - The clock rule is given to the nets after global routing, so the
       global router neither reserves the double spacing nor sees it in
       its congestion, and the detailed router has to find it.
     - minor
     - Open, for a rebuild, since the rule at global routing overflowed
       1,147 gcells in run 22.
     - Run record "Run 22: the clock rule judged at global routing and
       routed"

Release 1.4 plan
----------------

The plan for the overrange register of release 1.4 was reviewed against the
built design's interface specification, RTL and testbench before the patch
set was written. Each finding changed the plan as below. The register was
first built as a functional ECO on release 1.3's layout (run 27, whose
scripts in ``eco/`` run at commit 588ebc1), and release 1.4 is now laid out
from its merged RTL, so H2 to H4 cover the ECO only.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - At 0x01A, which the frozen testbench lists as unmapped and reads in
       its register sweep of 0x010 to 0x023 expecting 0, the register reads
       non-zero after the workload's clipped outputs, and the frozen bench
       fails on the patched RTL.
     - serious
     - OVERRANGE is at 0x030 and OVERRANGE_TAKE at 0x031, which no frozen
       test reads. The bench patch only adds lines (``eco/apply.sh``
       refuses a removed or changed line), and every frozen test runs
       unchanged in the ECO's bench check.
     - The bench's register sweep in ``test=registers``, and every bench
       run followed by its overrange checks (release 1.4's sign-off, run
       29); at commit 588ebc1 the ECO's bench check and
       ``scripts/eco/cases.sh``
   * - H2
     - The plan's 24 new flops appended to one chain's end leave the core
       chains 603 to 628 flops long, against their balance within one flop,
       and add hops of about 100 um between the east output stage and the
       north scan ports.
     - serious
     - Each new flop is spliced into the core chain link that it lengthens
       least, and flops then cross the strip borders until the chains are
       within one flop, with a new stitching report
       (``eco/flow/eco_scan.tcl``).
     - ``make eco-check-scan-final`` and ``make eco-sim-scan-shift`` on the
       ECO's final database: in run 27 the 22 flops went into chains 8 to
       13, 95 flops crossed strip borders, and the core chains hold 604 or
       605 flops, each shifted through in simulation
   * - H3
     - The flow's timing ECO only swaps flavours. A new scan hop or flag
       path between two leaves 25 ps apart at FF reads about -3 ps of
       hold, and a swap lifted a like path only to +1.9 ps in run 19.
     - serious
     - Hold on the new and rewired nets is repaired with buffers at the
       base flow's 9 ps margin, on those nets only, before the flavour-swap
       ECO (``eco/flow/eco_hold.tcl``).
     - Sign-off hold at FF in every mode on the ECO's database: 31 hold
       buffers on the patch's nets, and +6.1 ps at FF in every mode in run
       27 (release 1.3: +6.2 ps)
   * - H4
     - The frozen synthesis script reads the frozen design file's list, so
       the new module is unknown and sign-off would judge the base RTL.
     - minor
     - The patch set has its own design file, ``eco/design.json``, which
       the ECO's synthesis reads and its sign-off configuration names.
     - The ECO configuration's ``equiv`` and ``rtl`` checks, both passed in
       runs 26 and 27
   * - H5
     - A clip between the host's read and its W1C write is cleared unseen.
     - minor
     - OVERRANGE_TAKE at 0x031 returns the fields and clears them in the
       core clock that takes the read data, and a clip in that clock stays
       in the register.
     - The bench's take test, with a clip in every cycle around the take,
       against the model

Release 1.4 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A core-register read whose acknowledge the core has raised, met by a
       core reset in the two ``cfg_clk`` periods before the port takes the
       acknowledge, returned the register's reset value with ACCESS_DROPPED
       clear. The reset cleared the acknowledge while the request was still
       up, so the core read again in every clock of the reset and reloaded
       the read data, which has no reset, under the port's qualified
       crossing.
     - serious
     - No access starts while the core is in reset, so the read data keeps
       the word that the acknowledge stands for
       (``hfb_core_regs``).
     - ``test=core_reset``, which ends with a sweep of the reset's start
       over every core clock around the port's acknowledge, for a read and
       for a tap-memory write (39 mismatches on the RTL without the mend)

