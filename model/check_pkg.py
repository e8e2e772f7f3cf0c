"""Check hfb_model_pkg against hfb_model.py on random vectors and the arithmetic cases."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import hfb_model as model  # noqa: E402

# Vector counts, the same in hfb_model_pkg_check.sv
FILTER_VECTORS = 4000
ROUND_VECTORS = 4000
SIGN_VECTORS = 64
CORRELATION_VECTORS = 2000
LMS_VECTORS = 4000
VALID_VECTORS = 8 * 3 * 4 * 4
ENTRY_VECTORS = 500
SATURATION_VECTORS = 4000
OVERRANGE_VECTORS = 2000
BLOCKS = 8
BLOCK_CHECKS = 8
CALIBRATION_WINDOWS = 3
CALIBRATION_CLOCKS = CALIBRATION_WINDOWS * model.WINDOW_CLOCKS


def hex_field(value, bits):
    return f"{value & ((1 << bits) - 1):0{bits // 4}x}"


def record(*fields):
    return "".join(hex_field(value, bits) for value, bits in fields)


def write(path, lines):
    path.write_text("\n".join(lines + ["f" * len(lines[0])]) + "\n")


def random_word(generator):
    return model.make_word([generator.choice([-2048, 2047, generator.randint(-2048, 2047)])
                            for _ in range(model.LANES)])


def random_tap(generator):
    return generator.choice([-32768, 32767, -16, generator.randint(-32768, 32767)])


def random_correlation(generator):
    return generator.choice([
        0, 1, -1, (1 << 39) - 1, -(1 << 39),
        generator.randint(-(1 << 39), (1 << 39) - 1),
        generator.randint(-(1 << 20), 1 << 20),
    ])


def threshold_for(generator, correlation):
    # Half the thresholds sit on the step boundary of the correlation
    magnitude = abs(correlation)
    if generator.random() < 0.5:
        boundary = -(-magnitude // 256)
        return max(0, min(0xFFFFFFFF, boundary + generator.choice([-1, 0, 0, 1])))
    return generator.choice([0, 0xFFFFFFFF, generator.getrandbits(32), generator.getrandbits(12)])


def make_vectors(directory, generator):
    directory.mkdir(parents=True, exist_ok=True)

    lines = []
    for _ in range(FILTER_VECTORS):
        words = [[random_word(generator) for _ in range(3)] for _ in range(model.BANDS)]
        taps = [[random_tap(generator) for _ in range(4)] for _ in range(model.BANDS)]
        tap_count = generator.randint(2, 4)
        window = generator.randrange(4)
        align = generator.getrandbits(8)
        shift = generator.randrange(16)
        total = model.filter_sum(words, taps, tap_count, window, align)
        fields = [(words[band][age], 48) for band in range(4) for age in range(3)]
        fields += [(taps[band][tap], 16) for band in range(4) for tap in range(4)]
        fields += [(tap_count, 8), (window, 8), (align, 8), (shift, 8), (total, 32),
                   (model.round_saturate(total, shift), 16)]
        lines.append(record(*fields))
    write(directory / "filter.hex", lines)

    lines = []
    for _ in range(ROUND_VECTORS):
        shift = generator.randrange(16)
        total = generator.choice([
            generator.randint(-(1 << 27), (1 << 27) - 1),
            (generator.randint(-70000, 70000) << shift) + generator.choice([0, 1, -1]) * (1 << max(shift - 1, 0)),
            (generator.choice([32767, -32768]) << shift) + generator.randint(-(2 << shift), 2 << shift),
        ])
        total = model.signed(total, 28)
        lines.append(record((total, 32), (shift, 8), (model.round_saturate(total, shift), 16)))
    write(directory / "round.hex", lines)

    lines = []
    for quarter in range(2):
        for index in range(SIGN_VECTORS // 2):
            lines.append(record((quarter, 4), (index, 16), (model.shift_sign(quarter, index), 8)))
    write(directory / "sign.hex", lines)

    lines = []
    for _ in range(CORRELATION_VECTORS):
        output_sample = generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
        input_sample = generator.choice([-2048, 2047, generator.randint(-2048, 2047)])
        sign = generator.choice([1, -1])
        lines.append(record((output_sample, 16), (input_sample, 16), (sign, 8),
                            (model.correlation_term(output_sample, input_sample, sign), 40)))
    write(directory / "correlation.hex", lines)

    lines = []
    for _ in range(LMS_VECTORS):
        tap = random_tap(generator)
        correlation = random_correlation(generator)
        step = generator.choice([0, 1, 16, 255, generator.randrange(256)])
        threshold = threshold_for(generator, correlation)
        lines.append(record((tap, 16), (correlation, 40), (step, 8), (threshold, 32),
                            (model.lms_step(tap, correlation, step, threshold), 16)))
    write(directory / "lms.hex", lines)

    lines = []
    for valid_bits in range(8):
        for tap_count in range(2, 5):
            for window in range(4):
                for align_b in range(4):
                    valids = [bool(valid_bits >> age & 1) for age in range(3)]
                    expected = model.window_valid(valids, tap_count, window, align_b)
                    lines.append(record((valid_bits, 4), (tap_count, 4), (window, 4), (align_b, 4),
                                        (int(expected), 4)))
    assert len(lines) == VALID_VECTORS
    write(directory / "valid.hex", lines)

    lines = []
    for _ in range(ENTRY_VECTORS):
        entry = generator.getrandbits(64)
        correlations = [random_correlation(generator) for _ in range(4)]
        tap_count = generator.randint(2, 4)
        step = generator.randrange(256)
        threshold = threshold_for(generator, correlations[0])
        expected = model.lms_entry(entry, correlations, tap_count, step, threshold)
        lines.append(record((entry, 64), *[(value, 40) for value in correlations],
                            (tap_count, 8), (step, 8), (threshold, 32), (expected, 64)))
    write(directory / "entry.hex", lines)

    band_lines = []
    output_lines = []
    check_lines = []
    for _ in range(BLOCKS):
        band_block = [random_word(generator) for _ in range(model.BLOCK_CLOCKS)]
        output_block = [generator.choice([0x80008000, 0x7FFF7FFF, generator.getrandbits(32)])
                        for _ in range(model.BLOCK_CLOCKS)]
        band_lines += [hex_field(word, 48) for word in band_block]
        output_lines += [hex_field(word, 32) for word in output_block]
        for _ in range(BLOCK_CHECKS):
            phase = generator.randrange(2)
            tap = generator.randrange(4)
            window = generator.randrange(4)
            align_b = generator.randrange(4)
            quarter = generator.randrange(2)
            total = model.block_correlation(band_block, output_block, phase, tap, window, align_b,
                                            quarter)
            check_lines.append(record((phase, 4), (tap, 4), (window, 4), (align_b, 4),
                                      (quarter, 4), (total, 40)))
    write(directory / "block_band.hex", band_lines)
    write(directory / "block_output.hex", output_lines)
    write(directory / "block_check.hex", check_lines)

    make_overrange(directory, generator)
    make_calibration(directory, generator)


def make_overrange(directory, generator):
    lines = []
    for _ in range(SATURATION_VECTORS):
        shift = generator.randrange(16)
        half = 1 << (shift - 1) if shift else 0
        total = generator.choice([
            generator.randint(-(1 << 27), (1 << 27) - 1),
            (32767 << shift) + half + generator.randint(-2, 1),
            (-32768 << shift) - half + generator.randint(-2, 1),
        ])
        total = model.signed(total, 28)
        lines.append(record((total, 32), (shift, 8), (int(model.saturated(total, shift)), 4)))
    write(directory / "saturation.hex", lines)

    lines = []
    for _ in range(OVERRANGE_VECTORS):
        count = generator.choice([0, 1, 65534, 65535, generator.randrange(65536)])
        register = (count << 16) | generator.randrange(4)
        clipped = generator.randrange(4)
        clear_bits = generator.choice([0, 0, generator.randrange(4)])
        count_clear = generator.random() < 0.25
        take = generator.random() < 0.25
        expected = model.overrange_step(register, clipped, clear_bits, count_clear, take)
        lines.append(record((register, 32), (clipped, 4), (clear_bits, 4), (int(count_clear), 4),
                            (int(take), 4), (expected, 32)))
    write(directory / "overrange.hex", lines)


def make_calibration(directory, generator):
    """Three windows of N = 2 blocks, each window's update checked in the next."""
    settings = model.Settings(window=1, align=0b11100100, shift=9, cal_shift=0b1010,
                              cal_blocks=2, cal_step=200, cal_threshold=3000, cal_state=77)
    memory = {}
    for band in range(model.BANDS):
        for phase in range(model.PHASES):
            taps = [generator.randint(-32768, 32767) for _ in range(model.TAPS)]
            memory[(band, phase, settings.cal_state)] = model.make_entry(taps, generator.getrandbits(64))
            memory[(band, phase, settings.cal_state + 1)] = generator.getrandbits(64)
    words = []
    valids = []
    for clock in range(CALIBRATION_CLOCKS):
        offset = clock % model.BLOCK_CLOCKS
        if 100 <= offset < 108:
            words.append([model.make_word([-2048] * 4) for _ in range(model.BANDS)])
        else:
            words.append([random_word(generator) for _ in range(model.BANDS)])
        valids.append([generator.random() > 0.01 for _ in range(model.BANDS)])
    result = model.calibrate(words, valids, memory, settings)
    if len(result.windows) != CALIBRATION_WINDOWS:
        raise SystemExit(f"calibration model gave {len(result.windows)} windows")

    fields = [(settings.window, 8), (settings.align, 8), (settings.shift, 8), (settings.cal_shift, 8),
              (settings.cal_blocks, 8), (settings.cal_step, 8), (settings.cal_threshold, 32),
              (settings.cal_state, 8)]
    write(directory / "calibration_settings.hex", [record(*fields)])
    write(directory / "calibration_memory.hex",
          [record((band, 4), (phase, 4), (state, 8), (entry, 64))
           for (band, phase, state), entry in sorted(memory.items())])
    write(directory / "calibration_words.hex",
          [record((sum(1 << band for band in range(4) if valids[clock][band]), 4),
                  *[(words[clock][band], 48) for band in reversed(range(4))])
           for clock in range(CALIBRATION_CLOCKS)])
    write(directory / "calibration_expected.hex",
          [record((int(result.valid[clock]), 4), (result.tdata[clock], 32))
           for clock in range(CALIBRATION_CLOCKS)])
    write(directory / "calibration_windows.hex",
          [record((window.band, 4), (window.first_clock, 20),
                  *[(window.correlations[phase][tap] if tap < len(window.correlations[phase]) else 0, 40)
                    for phase in range(2) for tap in range(4)],
                  *[(entry, 64) for entry in window.entries_written])
           for window in result.windows])
    steps = sum(1 for window in result.windows for phase in range(2)
                if window.entries_written[phase] != window.entries_read[phase])
    print(f"calibration_windows {len(result.windows)} changed_entries {steps}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build/model/pkg_check")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/cases/arith")
    parser.add_argument("--expected", type=Path, help="expected stream (default CASES/expected.hex)")
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--saturation", action="store_true",
                        help="the expected stream carries each clock's saturation in bits 34:33")
    options = parser.parse_args()
    expected = options.expected or options.cases / "expected.hex"

    # One pinned CPU for the build and the run
    os.sched_setaffinity(0, {min(os.sched_getaffinity(0))})
    make_vectors(options.build / "vectors", random.Random(options.seed))
    for required in ["cases.hex", "registers.hex", "taps.hex", "words.hex"]:
        if not (options.cases / required).is_file():
            print(f"FAIL {options.cases / required} not found")
            return 1
    if not expected.is_file():
        print(f"FAIL {expected} not found")
        return 1

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL",
         "--build-jobs", "1",
         "--top-module", "hfb_model_pkg_check", "-Mdir", str(options.build / "obj"),
         str(ROOT / "model/hfb_model_pkg.sv"), str(ROOT / "model/hfb_model_pkg_check.sv")],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("FAIL verilator build")
        return 1
    run = subprocess.run(
        [str(options.build / "obj/Vhfb_model_pkg_check"), f"+vectors={options.build / 'vectors'}",
         f"+cases={options.cases}", f"+expected={expected}"] + (["+saturation"] if options.saturation else []),
        capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    print("\n".join(line for line in output.splitlines() if not line.startswith("- ")))
    if run.returncode != 0 or "PASS hfb_model_pkg" not in output:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
