"""Floating-point study of the image correlator on a four-band hybrid filter bank."""

import argparse
import os
import sys
import time

# One BLAS thread, so that runs repeat exactly and stay on one CPU
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

BANDS = 4
LANES = 4
FRAME = 16
TAPS = 3
WINDOW_CLOCKS = 14 * 256
PREFIX = 8
INPUT_RMS = 512.0
LARGEST_TAP = 1500
STEP = 16.0
LANE_STEP = 2.0 ** -10
LANE_THRESHOLD = 2.0 ** -9
TEST_CLOCKS = 8192
DESIGN_CLOCKS = 8192


# Filter bank

def analysis_filters():
    """Modulated lapped transform of four bands, eight taps at the 16 GS/s rate.

    The bank has perfect reconstruction with two polyphase taps per band, so the
    designed slice is exact and every error below comes from calibration or from
    the injected mismatch.
    """
    index = np.arange(2 * BANDS)
    window = np.sin((index + 0.5) * np.pi / (2 * BANDS))
    return np.array([np.sqrt(2 / BANDS) * window
                     * np.cos((index + (BANDS + 1) / 2) * (band + 0.5) * np.pi / BANDS)
                     for band in range(BANDS)])


class Source:
    """Wideband test input at the 16 GS/s output rate."""

    def __init__(self, kind, generator):
        self.kind = kind
        self.random = generator
        self.time = 0
        self.base = {}
        if kind == "white":
            return
        if kind == "multitone":
            self.frequencies = generator.uniform(0.005, 0.495, 24)
        elif kind == "grid_multitone":
            # Tones on the 0.5 GHz grid, where the lanes of a band see different levels
            self.frequencies = generator.choice(np.arange(1, 16), 12, replace=False) / 32
        else:
            raise ValueError(kind)
        self.phasors = INPUT_RMS * np.sqrt(2 / len(self.frequencies)) * np.exp(
            2j * np.pi * generator.uniform(0, 1, len(self.frequencies)))

    def take(self, length):
        if self.kind == "white":
            return self.random.normal(0, INPUT_RMS, length)
        if length not in self.base:
            self.base[length] = np.exp(2j * np.pi * np.outer(np.arange(length), self.frequencies))
        start = self.phasors * np.exp(2j * np.pi * self.frequencies * self.time)
        self.time += length
        return (self.base[length] @ start).real


class Slice:
    """Output phases 2k and 2k+1 of the 16-phase frame, with TAPS taps per band."""

    def __init__(self, number, target_offset):
        self.number = number
        self.phases = (2 * number, 2 * number + 1)
        self.window = number // 2
        self.target_offset = target_offset
        self.lanes = np.array([(self.window - tap) % LANES for tap in range(TAPS)])

    def columns(self, samples, clocks):
        index = [LANES * np.arange(clocks) + PREFIX + self.window - tap for tap in range(TAPS)]
        return np.stack([samples[band, index[tap]] for band in range(BANDS) for tap in range(TAPS)],
                        axis=1)

    def data(self, source, clocks, lane_gain=None, band_gain=None):
        """Band samples (4 x 4 per clock), filter inputs (clocks x 12) and targets (clocks x 2)."""
        signal, samples = band_samples(source, clocks)
        clean = self.columns(samples, clocks)
        samples = impaired(samples, lane_gain, band_gain)
        origin = LANES * PREFIX + self.target_offset
        targets = np.stack([signal[origin + phase + FRAME * np.arange(clocks)] for phase in self.phases],
                           axis=1)
        return samples, self.columns(samples, clocks), clean, targets


def band_samples(source, clocks):
    filters = analysis_filters()
    count = LANES * clocks + PREFIX + LANES
    signal = source.take(filters.shape[1] + LANES * count)
    segments = np.lib.stride_tricks.sliding_window_view(signal, filters.shape[1])[::LANES][:count]
    return signal, (segments @ filters[:, ::-1].T).T


def impaired(samples, lane_gain, band_gain):
    if band_gain is not None:
        samples = samples * band_gain[:, None]
    if lane_gain is not None:
        samples = samples * np.tile(lane_gain, (1, samples.shape[1] // LANES))
    return samples


WINDOW_DATA = {}


def window_data(signal, seed, windows):
    """Band samples of successive windows, shared by every run of one input."""
    key = (signal, seed)
    cached = WINDOW_DATA.get(key, [])
    if len(cached) < windows:
        source = Source(signal, np.random.default_rng(seed))
        cached = [band_samples(source, WINDOW_CLOCKS)[1] for _ in range(windows)]
        WINDOW_DATA[key] = cached
    return cached


def nmse_db(error, reference):
    return 10 * np.log10(max(np.sum(error ** 2), 1e-30) / np.sum(reference ** 2))


# Estimates and updates

class Run:
    def __init__(self, slice_, design_taps, output_shift, shift_bits):
        self.slice = slice_
        self.design = design_taps.copy()
        self.taps = design_taps.copy()
        self.lane_factors = np.ones((BANDS, LANES))
        self.scale = 2.0 ** -output_shift / 16
        self.shift_bits = shift_bits

    def effective(self):
        return self.taps * self.lane_factors[:, self.slice.lanes].reshape(-1)

    def outputs(self, inputs, taps=None):
        return inputs @ (self.effective() if taps is None else taps).T * self.scale

    def signs(self, band):
        lanes = self.slice.lanes
        if (self.shift_bits >> band) & 1:
            return np.where(lanes < 2, 1.0, -1.0)
        return np.where(lanes % 2 == 0, 1.0, -1.0)

    def step(self, band, direction):
        columns = band_columns(band)
        self.taps[:, columns] = np.clip(self.taps[:, columns] - STEP * direction, -32768, 32767)


def band_columns(band):
    return slice(TAPS * band, TAPS * (band + 1))


def thresholded(value, limit):
    return np.where(np.abs(value) >= limit, np.sign(value), 0.0)


def specification_estimate(run, band, samples, inputs, threshold):
    """C_{p,t}, the shifted correlation of the specification."""
    correlation = run.signs(band)[None, :] * (run.outputs(inputs).T @ inputs[:, band_columns(band)])
    run.step(band, thresholded(correlation, 256 * threshold))
    return np.abs(correlation).max()


def reference_estimate(run, band, samples, inputs, threshold):
    """Correlation of the output less that of the state's reference taps."""
    difference = run.outputs(inputs) - run.outputs(inputs, run.design)
    correlation = difference.T @ inputs[:, band_columns(band)]
    run.step(band, thresholded(correlation, 256 * threshold))
    return np.abs(correlation).max()


def phase_balance_estimate(run, band, samples, inputs, threshold):
    """Power difference of the two phases, stepped along the sign of its gradient."""
    outputs = run.outputs(inputs)
    balance = np.sum(outputs[:, 0] ** 2 - outputs[:, 1] ** 2)
    gradient = np.array([[1.0], [-1.0]]) * np.sign(balance) * (outputs.T @ inputs[:, band_columns(band)])
    if abs(balance) >= 256 * threshold:
        run.step(band, np.sign(gradient))
    return abs(balance)


def lane_levels(samples, band):
    return np.abs(samples[band].reshape(-1, LANES)).sum(axis=0)


def lane_estimate(run, band, samples, inputs, threshold):
    """Lane levels of the band, corrected by lane factors kept apart from the taps."""
    corrected = run.lane_factors[band] * lane_levels(samples, band)
    error = corrected / corrected.mean() - 1
    step = thresholded(error, LANE_THRESHOLD)
    run.lane_factors[band] -= LANE_STEP * (step - step.mean())
    return np.abs(error).max()


def lane_in_taps_estimate(run, band, samples, inputs, threshold):
    """Lane levels of the band stepping the taps directly, with no other state."""
    levels = lane_levels(samples, band)
    error = levels / levels.mean() - 1
    step = thresholded(error, LANE_THRESHOLD)[run.slice.lanes]
    run.step(band, np.sign(run.taps[:, band_columns(band)]) * step[None, :])
    return np.abs(error).max()


ESTIMATES = {
    "specification": specification_estimate,
    "reference": reference_estimate,
    "phase_balance": phase_balance_estimate,
    "lane_levels": lane_estimate,
    "lane_levels_in_taps": lane_in_taps_estimate,
}


# Study

def fit(slice_, seed, clocks):
    source = Source("white", np.random.default_rng(seed))
    _, inputs, _, targets = slice_.data(source, clocks)
    taps = np.linalg.lstsq(inputs, targets, rcond=None)[0].T
    return taps, nmse_db(inputs @ taps.T - targets, targets)


def common_offset(seed):
    """Middle of the target delays at which all eight slices reconstruct exactly."""
    exact = None
    for number in range(8):
        offsets = {offset for offset in range(-12, 6)
                   if fit(Slice(number, offset), seed, 2048)[1] < -200}
        exact = offsets if exact is None else exact & offsets
    if not exact:
        raise SystemExit("no target delay reconstructs every slice")
    exact = sorted(exact)
    return exact[len(exact) // 2]


class Study:
    def __init__(self, slice_number, seed, offset):
        self.seed = seed
        self.slice = Slice(slice_number, offset)
        real_taps, self.design_nmse = fit(self.slice, seed, DESIGN_CLOCKS)
        fraction_bits = int(np.floor(np.log2(LARGEST_TAP / np.abs(real_taps).max())))
        self.output_shift = fraction_bits - 3
        self.design = np.round(real_taps * 2.0 ** fraction_bits * 16)
        self.tests = {}
        for kind in ["white", "multitone", "grid_multitone"]:
            source = Source(kind, np.random.default_rng(seed + 1000))
            _, _, clean, targets = self.slice.data(source, TEST_CLOCKS)
            self.tests[kind] = (clean, targets * 8)

    def measure(self, run, signal, lane_gain, band_gain):
        clean, targets = self.tests[signal]
        gain = lane_gain[:, self.slice.lanes].reshape(-1) * np.repeat(band_gain, TAPS)
        drift = np.abs(run.taps - run.design)
        lanes = run.lane_factors * lane_gain
        return {
            "nmse_db": nmse_db(run.outputs(clean * gain[None, :]) - targets, targets),
            "tap_drift_lsb_max": drift.max(),
            "tap_drift_lsb_rms": np.sqrt(np.mean(drift ** 2)),
            "lane_error": np.abs(lanes / lanes.mean(axis=1, keepdims=True) - 1).max(),
        }

    def simulate(self, signal, estimate, updates, threshold=0.0, lane_gain=None, band_gain=None,
                 shift_bits=0):
        lane_gain = np.ones((BANDS, LANES)) if lane_gain is None else lane_gain
        band_gain = np.ones(BANDS) if band_gain is None else band_gain
        windows = window_data(signal, self.seed + 17, BANDS * updates)
        run = Run(self.slice, self.design, self.output_shift, shift_bits)
        history = [self.measure(run, signal, lane_gain, band_gain)]
        largest = []
        for window in range(BANDS * updates):
            band = window % BANDS
            samples = impaired(windows[window], lane_gain, band_gain)
            inputs = self.slice.columns(samples, WINDOW_CLOCKS)
            if estimate is not None:
                largest.append(ESTIMATES[estimate](run, band, samples, inputs, threshold))
            if band == BANDS - 1:
                history.append(self.measure(run, signal, lane_gain, band_gain))
        return history, np.array(largest), run


def report(name, history, checkpoints, lanes=False):
    for updates in checkpoints:
        figures = history[min(updates, len(history) - 1)]
        line = (f"{name} updates {updates} nmse_db {figures['nmse_db']:.1f} "
                f"tap_drift_lsb_max {figures['tap_drift_lsb_max']:.0f} "
                f"tap_drift_lsb_rms {figures['tap_drift_lsb_rms']:.0f}")
        if lanes:
            line += f" lane_error {figures['lane_error']:.4f}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=int, default=2, help="slice 0 to 7, phases 2k and 2k+1")
    parser.add_argument("--updates", type=int, default=40, help="updates per band")
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    os.sched_setaffinity(0, {min(os.sched_getaffinity(0))})
    started = time.time()
    offset = common_offset(options.seed)
    study = Study(options.slice, options.seed, offset)
    updates = options.updates
    checkpoints = [0, 10, updates]

    design = study.design / 16
    print(f"design slice {options.slice} phases {study.slice.phases[0]} {study.slice.phases[1]} "
          f"window {study.slice.window} target_offset {offset} output_shift {study.output_shift} "
          f"largest_tap {np.abs(design).max():.0f} real_nmse_db {study.design_nmse:.0f}")
    for phase in range(2):
        print(f"design_taps phase {study.slice.phases[phase]} "
              + " ".join(f"{value + 0.0:.0f}" for value in design[phase]))

    # Wanted signal alone
    for signal in ["white", "multitone"]:
        history, largest, _ = study.simulate(signal, "specification", updates)
        report(f"hold {signal} specification threshold 0", history, checkpoints)
        history, _, _ = study.simulate(signal, "specification", updates, shift_bits=0xF)
        report(f"hold {signal} specification quarter threshold 0", history, checkpoints[1:])
    # Threshold above the wanted correlation of white noise
    for signal in ["white", "multitone"]:
        _, correlations, _ = study.simulate(signal, "specification", 4, threshold=1e12)
        print(f"wanted_correlation_max {signal} {correlations.max():.3e}")
        if signal == "white":
            hold_threshold = np.ceil(1.25 * correlations.max() / 256)
    print(f"hold_threshold {hold_threshold:.0f}")
    for signal in ["white", "multitone"]:
        history, _, _ = study.simulate(signal, "specification", updates, threshold=hold_threshold)
        report(f"hold {signal} specification threshold {hold_threshold:.0f}", history, checkpoints[1:])
    for estimate in ["reference", "phase_balance", "lane_levels", "lane_levels_in_taps"]:
        history, largest, _ = study.simulate("white", estimate, updates)
        report(f"hold white {estimate}", history, checkpoints[1:], estimate == "lane_levels")
        if estimate == "lane_levels":
            print(f"lane_level_error_per_window mean {largest.mean():.4f} max {largest.max():.4f}")

    # Gain mismatch between the interleaved sub-converters of band 1
    lane_gain = np.ones((BANDS, LANES))
    lane_gain[1] = [1.03, 0.98, 1.01, 0.975]
    print("mismatch band 1 lane_gain " + " ".join(f"{value:.3f}" for value in lane_gain[1]))
    for signal in ["white", "multitone"]:
        history, _, _ = study.simulate(signal, None, 1, lane_gain=lane_gain)
        report(f"mismatch {signal} uncalibrated", history, [0])
        runs = [("specification", 0.0), ("specification", hold_threshold), ("reference", 0.0),
                ("phase_balance", 0.0), ("lane_levels", 0.0), ("lane_levels_in_taps", 0.0)]
        for estimate, threshold in runs:
            history, _, _ = study.simulate(signal, estimate, updates, threshold=threshold,
                                           lane_gain=lane_gain)
            label = f"{estimate} threshold {threshold:.0f}" if estimate == "specification" else estimate
            report(f"mismatch {signal} {label}", history, checkpoints[1:], estimate == "lane_levels")

    # The slice's snapshots cannot tell a lane fault from other taps: the output
    # of the designed taps on the faulty lanes equals that of retuned taps on
    # ideal lanes, so only the band's lane levels show the fault
    samples = window_data("white", options.seed + 17, 1)[0]
    gain = lane_gain[:, study.slice.lanes].reshape(-1)
    faulty = study.slice.columns(impaired(samples, lane_gain, None), WINDOW_CLOCKS) @ study.design.T
    retuned = study.slice.columns(samples, WINDOW_CLOCKS) @ (study.design * gain[None, :]).T
    levels = lane_levels(impaired(samples, lane_gain, None), 1)
    print(f"equivalence band 1 output_difference_relative {np.abs(faulty - retuned).max() / np.abs(faulty).max():.1e} "
          f"lane_levels_relative " + " ".join(f"{value / levels.mean():.4f}" for value in levels))

    # Where the lane estimate fails
    history, _, _ = study.simulate("grid_multitone", None, 1, lane_gain=lane_gain)
    report("mismatch grid_multitone uncalibrated", history, [0])
    history, _, _ = study.simulate("grid_multitone", "lane_levels", updates, lane_gain=lane_gain)
    report("mismatch grid_multitone lane_levels", history, checkpoints[1:], True)
    band_gain = np.array([1.0, 1.03, 1.0, 1.0])
    history, _, _ = study.simulate("white", None, 1, band_gain=band_gain)
    report("band_gain white uncalibrated", history, [0])
    for estimate in ["specification", "lane_levels"]:
        history, _, _ = study.simulate("white", estimate, updates, band_gain=band_gain)
        report(f"band_gain white {estimate}", history, checkpoints[1:])

    # The same mismatch seen from every slice
    for number in range(8):
        other = Study(number, options.seed, offset)
        figures = [other.simulate("white", estimate, runs, lane_gain=lane_gain)[0][-1]["nmse_db"]
                   for estimate, runs in [(None, 1), ("specification", updates), ("lane_levels", updates)]]
        print(f"slice {number} mismatch white uncalibrated_nmse_db {figures[0]:.1f} "
              f"specification_nmse_db {figures[1]:.1f} lane_levels_nmse_db {figures[2]:.1f}")

    print(f"run_seconds {time.time() - started:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
