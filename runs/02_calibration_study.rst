Run 02: calibration study
=========================

``python3 model/calibration_study.py`` (commit 34bc823, 8.6 s on one core)
models a four-band filter bank in floating point: a modulated lapped
transform whose two-tap polyphase synthesis reconstructs exactly, one slice
computing two output phases, and the specified correlator and sign-LMS update
run over 40 updates per band at a step of 16. It was run to check the second
review's case S1, that the frequency shift is constant at each tap.

What it printed (excerpt):

.. code-block:: text

   hold white specification threshold 0 updates 0 nmse_db -89.4 tap_drift_lsb_max 0
   hold white specification threshold 0 updates 40 nmse_db -25.0 tap_drift_lsb_max 640
   hold multitone specification threshold 0 updates 40 nmse_db -23.1 tap_drift_lsb_max 640
   hold white specification threshold 25916749 updates 40 nmse_db -89.4 tap_drift_lsb_max 0
   hold multitone specification threshold 25916749 updates 40 nmse_db -43.0 tap_drift_lsb_max 288
   mismatch white uncalibrated updates 0 nmse_db -38.7
   mismatch white specification threshold 0 updates 40 nmse_db -25.6 tap_drift_lsb_max 640
   mismatch white reference updates 40 nmse_db -38.7 tap_drift_lsb_max 0
   mismatch white lane_levels updates 40 nmse_db -52.0 tap_drift_lsb_max 0
   band_gain white lane_levels updates 40 nmse_db -39.2 tap_drift_lsb_max 0

The case holds. From exactly designed taps the specified estimate moves every
tap by the full 640 LSB over the run and the reconstruction error rises from
-89 dB to -25 dB. A threshold above the wanted signal's correlation keeps
the taps in place for white noise, but a multi-tone input with 26% more
correlation still moves them, and with that threshold a sub-converter gain
fault is never corrected. An estimate that subtracts the output of reference
taps holds the taps but cannot reduce the fault either, because the slice's
output is an exact function of its inputs and taps.

The one estimate found that both holds designed taps and reduces the fault
compares the levels of a band's four sample lanes (-38.7 dB to -52.0 dB on
white noise, -61.4 dB on the multi-tone, -48 to -54 dB on all eight slices).
It fails on tones on a 0.5 GHz grid (-22.5 dB) and cannot see a whole-band
gain error. It uses neither the output nor the frequency shift, and needs 16
lane factors outside the taps, so it is a change to the requirements rather
than a fix of the design. The case stays open.

Not checked: the study uses the full 16-bit tap as a real number, not the
12-bit multiplier operand, and its filter bank is an ideal transform rather
than analog-like band filters.
