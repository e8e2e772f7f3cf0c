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
     - None yet. One slice sees one output per phase per clock, so no
       estimate built from its own data separates the wanted signal from
       images at multiples of its clock rate without a reference response
       per calibration state, and the tap memories have no room for one
       without halving the 128 states. Open, and raised against the
       requirements.
     - ``model/calibration_study.py`` (floating-point filter bank), run
       record "Run 02: calibration study": taps drift by 640 LSB from a
       designed set; listed as open in the README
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
       ``test=switch_resets`` (a core reset in each cycle of the sequence)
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
       taps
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
