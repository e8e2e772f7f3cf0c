Run 28: the calibration estimate
================================

Run 28 went back to the open case S1 of the design review, that calibration
moves designed taps, to find an estimate in which the wanted signal cancels
while a converter fault still shows. It ran the floating-point study with a
new check, and the bench with a new test of requirement 5. No estimate was
found that fits the requirements as written, so the RTL is unchanged and the
case stays open, raised against the requirements.

The bench
---------

``make calibration-hold`` runs the bench's ``test=calibration_hold``: a
designed tap set in calibration state 5, four bands of independent white
12-bit samples with every word valid, CAL_THRESHOLD 0, CAL_STEP 16,
CAL_BLOCKS 14 and one window per band. On the RTL of release 1.4 it fails:

.. code-block:: text

   MISMATCH at 27791.254 ns (core edge 27791): calibration moved 32 of 32 designed taps of state 5
     (band 0 phase 0: 4, ... band 3 phase 1: 4), largest move 16, band 0 phase 0 tap 0 from -2880 to -2864
   FIGURE calibration_hold_moved_taps 32
   BENCH FAIL (1 mismatches)

The correlations ran from about 1e10 to 2.7e10 in magnitude, so every tap
stepped by one CAL_STEP in every window, exactly as the specification's
update rule gives. The same test with calibration disabled
(``+calibration_hold_disabled``) prints ``calibration_hold_moved_taps 0``
and passes, so the comparison itself works. The test is not among the
sign-off bench's runs, because a failing run would stop the mutant check,
and it stands in ``signoff/pending`` as ``calibration_hold``.

The study
---------

``python3 model/calibration_study.py`` (6.4 s on one core) now also prints
the output of slice 2's designed taps on band 1's faulty lanes (lane gains
1.030, 0.980, 1.010 and 0.975) against the output of the same taps scaled
by those gains on ideal lanes:

.. code-block:: text

   equivalence band 1 output_difference_relative 2.0e-16 lane_levels_relative 1.0309 0.9857 1.0188 0.9646

Each tap of a slice multiplies one lane of its band, at every clock, so a
lane fault is exactly a change of taps. The output snapshot is an exact
function of the band snapshot and the taps, and the fault shows only in the
band's lane levels, which no tap changes. An update that reads the
snapshots and the current taps alone therefore either ignores the fault or
has no fixed point. The study's rows from run 02 show both:

.. list-table::
   :header-rows: 1

   * - Estimate, white noise with the lane fault
     - NMSE after 40 updates (dB)
     - Tap drift (LSB)
   * - none
     - -38.7
     - 0
   * - specification, θ = 0
     - -25.6
     - 640
   * - reference taps subtracted
     - -38.7
     - 0
   * - lane levels stepping the taps
     - -34.1
     - 640
   * - lane levels with separate lane factors
     - -52.0
     - 0

Only the last holds designed taps (-51.2 dB from -89.4 dB without a fault,
its dither) and reduces the fault, and it keeps its correction in 16 lane
factors outside the per-state taps. A reference response per state does
not fit the tap memories at TAPS = 4. Each way out changes requirement 5,
so the choice goes back to the customer (Seille-HFB specification, section
"Open fault of the estimate").

Not done: an estimate for faults of the analog band filters, for which the
study found no estimate within one slice, and a bench test that injected
leakage falls, which needs the estimate to be chosen first.
