"""Bit-exact reference model of the Seille-HFB data path and calibration."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

TAPS = 4
BANDS = 4
PHASES = 2
LANES = 4
BLOCK_CLOCKS = 256
WINDOW_BLOCKS = 16
WINDOW_CLOCKS = BLOCK_CLOCKS * WINDOW_BLOCKS
STATES = 128
CORRELATION_BITS = 40
LMS_WRITE_OFFSET = 24


# Field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample(word, lane):
    return signed(word >> (12 * lane), 12)


def make_word(samples):
    word = 0
    for lane, value in enumerate(samples):
        word |= (value & 0xFFF) << (12 * lane)
    return word


def multiplier_tap(tap):
    return signed(tap, 16) >> 4


def band_alignment(align, band):
    return (align >> (2 * band)) & 3


def entry_taps(entry):
    return [signed(entry >> (16 * tap), 16) for tap in range(4)]


def make_entry(taps, upper=0):
    entry = 0
    for tap, value in enumerate(taps):
        entry |= (value & 0xFFFF) << (16 * tap)
    for tap in range(len(taps), 4):
        entry |= upper & (0xFFFF << (16 * tap))
    return entry


def pack_tdata(phase0, phase1):
    return ((phase1 & 0xFFFF) << 16) | (phase0 & 0xFFFF)


def unpack_tdata(tdata):
    return signed(tdata, 16), signed(tdata >> 16, 16)


# Filter

def tap_source(tap, window, align_b):
    """Age in words (0 is word n) and lane of the sample that a tap multiplies."""
    offset = window - align_b - tap
    return -(offset // 4), offset % 4


def filter_sum(words, taps, tap_count, window, align):
    """S_p[n] from words[b][age] (age 0 is word n, invalid words zero) and taps[b][t]."""
    total = 0
    for band in range(BANDS):
        align_b = band_alignment(align, band)
        for tap in range(tap_count):
            age, lane = tap_source(tap, window, align_b)
            total += multiplier_tap(taps[band][tap]) * sample(words[band][age], lane)
    return signed(total, 28)


def round_saturate(total, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    value = (total + rounding) >> shift
    return max(-32768, min(32767, value))


def saturated(total, shift):
    """Whether round_saturate puts a limit in place of the rounded sum."""
    rounding = 1 << (shift - 1) if shift > 0 else 0
    value = (total + rounding) >> shift
    return not -32768 <= value <= 32767


def window_valid(valids, tap_count, window, align_b):
    """TVALID term of one band, valids[age] with age 0 for word n."""
    return all(valids[tap_source(tap, window, align_b)[0]] for tap in range(tap_count))


# Overrange register

COUNT_LIMIT = 65535


def overrange_step(register, clipped, clear_bits=0, count_clear=False, take=False):
    """OVERRANGE after one core clock.

    clipped holds the saturation of the transfer that enters the register in
    that clock (bit p for phase p, zero for a clock with TVALID low). A clear
    or a take in the same clock acts first, so that the transfer is kept.
    """
    bits = register & 3
    count = (register >> 16) & 0xFFFF
    if take:
        bits = 0
        count = 0
    bits &= ~clear_bits & 3
    if count_clear:
        count = 0
    if clipped & 3:
        bits |= clipped & 3
        count = min(count + 1, COUNT_LIMIT)
    return (count << 16) | bits


# Correlation and update

def shift_sign(quarter, index):
    lane = index % 4
    if quarter:
        return 1 if lane < 2 else -1
    return 1 if lane % 2 == 0 else -1


def correlation_term(output_sample, input_sample, sign):
    product = output_sample * input_sample
    return product if sign > 0 else -product


def block_index(address, tap, window, align_b):
    return 4 * address + window - align_b - tap


def block_correlation(band_block, output_block, phase, tap, window, align_b, quarter):
    """One block's share of C_{p,t} from the two snapshot halves (256 words each)."""
    total = 0
    for address in range(BLOCK_CLOCKS):
        index = block_index(address, tap, window, align_b)
        if index < 0:
            continue
        input_sample = sample(band_block[index // 4], index % 4)
        output_sample = unpack_tdata(output_block[address])[phase]
        total += correlation_term(output_sample, input_sample, shift_sign(quarter, index))
    return total


def lms_step(tap, correlation, step, threshold):
    if correlation == 0 or abs(correlation) < 256 * threshold:
        return tap
    direction = 1 if correlation > 0 else -1
    return max(-32768, min(32767, tap - step * direction))


def lms_entry(entry, correlations, tap_count, step, threshold):
    taps = entry_taps(entry)
    for tap in range(tap_count):
        taps[tap] = lms_step(taps[tap], correlations[tap], step, threshold)
    mask = (1 << (16 * tap_count)) - 1
    return (entry & ~mask & 0xFFFFFFFFFFFFFFFF) | (make_entry(taps) & mask)


# Stream and calibration

@dataclass
class Settings:
    window: int = 0
    align: int = 0
    shift: int = 0
    tap_count: int = TAPS
    cal_shift: int = 0
    cal_blocks: int = 14
    cal_step: int = 16
    cal_threshold: int = 0
    cal_state: int = 0

    def blocks_per_update(self):
        return min(max(self.cal_blocks, 1), 14)


@dataclass
class WindowRecord:
    band: int
    first_clock: int
    correlations: list
    entries_read: list
    entries_written: list
    memory: dict = field(repr=False)


@dataclass
class StreamResult:
    tdata: list
    valid: list
    windows: list = field(default_factory=list)
    saturated: list = field(default_factory=list)
    overrange: list = field(default_factory=list)

    def append(self, transfer):
        tdata, valid, clipped = transfer
        register = self.overrange[-1] if self.overrange else 0
        self.tdata.append(tdata)
        self.valid.append(valid)
        self.saturated.append(clipped)
        self.overrange.append(overrange_step(register, clipped if valid else 0))


def output_word(words, valids, clock, active, settings):
    """TDATA and TVALID of the output whose band word is words[clock]."""
    tdata, valid, _ = output_transfer(words, valids, clock, active, settings)
    return tdata, valid


def output_transfer(words, valids, clock, active, settings):
    """TDATA, TVALID and the saturation of both phases (bit p for phase p)."""
    history = []
    valid = True
    for band in range(BANDS):
        ages = []
        age_valids = []
        for age in range(3):
            if clock - age >= 0 and valids[clock - age][band]:
                ages.append(words[clock - age][band])
                age_valids.append(True)
            else:
                ages.append(0)
                age_valids.append(False)
        history.append(ages)
        align_b = band_alignment(settings.align, band)
        valid = valid and window_valid(age_valids, settings.tap_count, settings.window, align_b)
    phases = []
    clipped = 0
    for phase in range(PHASES):
        taps = [active[band][phase] for band in range(BANDS)]
        total = filter_sum(history, taps, settings.tap_count, settings.window, settings.align)
        phases.append(round_saturate(total, settings.shift))
        clipped |= int(saturated(total, settings.shift)) << phase
    return pack_tdata(*phases), valid, clipped


def active_from_memory(memory, state):
    return [[entry_taps(memory.get((band, phase, state), 0)) for phase in range(PHASES)]
            for band in range(BANDS)]


def stream(words, valids, memory, settings):
    """Outputs per clock with calibration off, taps loaded from state settings.cal_state.

    Beside TDATA and TVALID the result holds each output's saturation and
    OVERRANGE after its transfer, from a register that was clear at clock 0.
    """
    active = active_from_memory(memory, settings.cal_state)
    result = StreamResult([], [])
    for clock in range(len(words)):
        result.append(output_transfer(words, valids, clock, active, settings))
    return result


def calibrate(words, valids, memory, settings, start_block=0, zero_invalid_snapshots=True):
    """Outputs per clock and tap memory after each window, with calibration on.

    Clock 0 is offset 0 of a block, and the first window starts with band 0 at
    block start_block. The active taps at clock 0 are those of the current
    state, as after a reload. By default the band snapshots hold the words as
    the filter sees them, so a word taken with its valid low is captured as zero.
    """
    memory = dict(memory)
    state = settings.cal_state
    blocks = settings.blocks_per_update()
    active = active_from_memory(memory, state)
    result = StreamResult([], [])
    clocks = len(words)
    filter_words = [[words[clock][band] if valids[clock][band] or not zero_invalid_snapshots else 0
                     for band in range(BANDS)] for clock in range(clocks)]

    def run_until(end):
        for clock in range(len(result.tdata), min(end, clocks)):
            result.append(output_transfer(words, valids, clock, active, settings))

    first_clock = start_block * BLOCK_CLOCKS
    run_until(first_clock)
    window = 0
    while first_clock + WINDOW_CLOCKS <= clocks:
        band = window % BANDS
        align_b = band_alignment(settings.align, band)
        quarter = (settings.cal_shift >> band) & 1
        write_clock = first_clock + (blocks + 1) * BLOCK_CLOCKS + LMS_WRITE_OFFSET
        run_until(write_clock)

        # Correlation of blocks 0 to N-1
        correlations = [[0] * settings.tap_count for _ in range(PHASES)]
        for block in range(blocks):
            start = first_clock + block * BLOCK_CLOCKS
            band_block = [filter_words[clock][band] for clock in range(start, start + BLOCK_CLOCKS)]
            output_block = result.tdata[start:start + BLOCK_CLOCKS]
            for phase in range(PHASES):
                for tap in range(settings.tap_count):
                    correlations[phase][tap] += block_correlation(
                        band_block, output_block, phase, tap, settings.window, align_b, quarter)
        for phase in range(PHASES):
            for tap in range(settings.tap_count):
                assert abs(correlations[phase][tap]) < 1 << (CORRELATION_BITS - 1)

        # Read, step and write back
        entries_read = [memory.get((band, phase, state), 0) for phase in range(PHASES)]
        entries_written = [lms_entry(entries_read[phase], correlations[phase], settings.tap_count,
                                     settings.cal_step, settings.cal_threshold)
                           for phase in range(PHASES)]
        for phase in range(PHASES):
            memory[(band, phase, state)] = entries_written[phase]
        result.windows.append(WindowRecord(band, first_clock, correlations, entries_read,
                                           entries_written, dict(memory)))

        # Shadow taps become active with the next window
        run_until(first_clock + WINDOW_CLOCKS)
        active[band] = [entry_taps(entry) for entry in entries_written]
        first_clock += WINDOW_CLOCKS
        window += 1
    run_until(clocks)
    return result


# Self-test

HAND_CASES = """
multiplier_tap 0x8000 -2048
multiplier_tap 0x7fff 2047
multiplier_tap 0xfff0 -1
multiplier_tap 0x000f 0
round_saturate 5 0 5
round_saturate 3 1 2
round_saturate -3 1 -1
round_saturate -1 1 0
round_saturate -2 1 -1
round_saturate 6 2 2
round_saturate 32768 0 32767
round_saturate -32769 0 -32768
round_saturate 65534 1 32767
round_saturate 65535 1 32767
round_saturate -65537 1 -32768
round_saturate -65538 1 -32768
round_saturate 16383 15 0
round_saturate 16384 15 1
round_saturate -16384 15 0
round_saturate -16385 15 -1
round_saturate 50331648 15 1536
shift_sign 0 0 1
shift_sign 0 1 -1
shift_sign 0 2 1
shift_sign 0 3 -1
shift_sign 0 5 -1
shift_sign 1 0 1
shift_sign 1 1 1
shift_sign 1 2 -1
shift_sign 1 3 -1
shift_sign 1 6 -1
correlation_term -32768 -2048 1 67108864
correlation_term -32768 -2048 -1 -67108864
correlation_term 100 -2048 -1 204800
correlation_term 32767 2047 -1 -67074049
lms_step 100 256 16 1 84
lms_step 100 255 16 1 100
lms_step 100 -256 16 1 116
lms_step 100 0 16 0 100
lms_step -32768 5 16 0 -32768
lms_step -32760 1 16 0 -32768
lms_step 32767 -5 255 0 32767
lms_step 0 -549755813888 255 0xffffffff 0
lms_step 0 -549755813888 255 0x800000 255
lms_entry 0x1111222200300010 300,-300,0 3 16 1 0x1111222200400000
pack_tdata -1 1 0x0001ffff
pack_tdata -32768 32767 0x7fff8000
window_valid 1,1,0 3 0 0 1
window_valid 1,0,1 3 0 0 0
window_valid 0,1,1 3 3 0 0
window_valid 1,0,0 3 3 0 1
window_valid 1,1,0 3 0 3 0
window_valid 0,1,1 3 0 3 1
window_valid 1,0,0 4 3 0 1
window_valid 1,0,0 2 1 0 1
filter_sum 0x004003002001,0x008007006005,0 0x10,0x20,0x30,0 3 0 0 152
filter_sum 0x004003002001,0x008007006005,0 0x10,0x20,0x30,0 3 3 0 64
filter_sum 0x004003002001,0x008007006005,0 0x10,0x20,0x30,0 3 1 0x01 122
filter_sum 0x800800800800,0x800800800800,0x800800800800 0x8000,0x8000,0x8000,0 3 0 0 50331648
filter_sum 0x800800800800,0x800800800800,0x800800800800 0xfff0,0xfff0,0xfff0,0 3 2 0x03 24576
saturated 32767 0 0
saturated 32768 0 1
saturated -32768 0 0
saturated -32769 0 1
saturated 2097119 6 0
saturated 2097120 6 1
saturated -2097184 6 0
saturated -2097185 6 1
saturated 67107839 11 0
saturated 67107840 11 1
saturated -67108864 15 0
overrange_step 0 0 0 0 0 0
overrange_step 0 1 0 0 0 0x00010001
overrange_step 0x00010001 2 0 0 0 0x00020003
overrange_step 0x00070002 3 0 0 0 0x00080003
overrange_step 0xfffe0001 1 0 0 0 0xffff0001
overrange_step 0xffff0001 2 0 0 0 0xffff0003
overrange_step 0x00050003 0 1 0 0 0x00050002
overrange_step 0x00050003 0 2 0 0 0x00050001
overrange_step 0x00050003 1 1 0 0 0x00060003
overrange_step 0x00050001 1 1 0 0 0x00060001
overrange_step 0x00050003 0 0 1 0 0x00000003
overrange_step 0x00050003 2 0 1 0 0x00010003
overrange_step 0xffff0003 1 3 1 0 0x00010001
overrange_step 0x00050003 0 0 0 1 0
overrange_step 0x00050003 2 0 0 1 0x00010002
overrange_step 0xffff0003 3 0 0 1 0x00010003
"""

# filter_sum cases put the same three words and taps on every band, so the
# expected sum is four times that of one band.
FUNCTIONS = {
    "multiplier_tap": (multiplier_tap, 1),
    "round_saturate": (round_saturate, 2),
    "shift_sign": (shift_sign, 2),
    "correlation_term": (correlation_term, 3),
    "lms_step": (lms_step, 4),
    "lms_entry": (lms_entry, 5),
    "pack_tdata": (pack_tdata, 2),
    "saturated": (lambda total, shift: int(saturated(total, shift)), 2),
    "overrange_step": (lambda register, clipped, clear_bits, count_clear, take:
                       overrange_step(register, clipped, clear_bits, bool(count_clear), bool(take)), 5),
    "window_valid": (lambda valids, tap_count, window, align_b:
                     int(window_valid(valids, tap_count, window, align_b)), 4),
    "filter_sum": (lambda words, taps, tap_count, window, align:
                   filter_sum([words] * BANDS, [taps] * BANDS, tap_count, window, align), 5),
}


def parse_value(text):
    if "," in text:
        return [int(item, 0) for item in text.split(",")]
    return int(text, 0)


def check_cases(lines, source):
    failures = 0
    count = 0
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, *tokens = line.split()
        if name not in FUNCTIONS:
            print(f"FAIL {source}:{number} unknown function {name}")
            failures += 1
            continue
        function, arity = FUNCTIONS[name]
        if len(tokens) != arity + 1:
            print(f"FAIL {source}:{number} {name} needs {arity} arguments and a result")
            failures += 1
            continue
        arguments = [parse_value(token) for token in tokens[:-1]]
        expected = parse_value(tokens[-1])
        got = function(*arguments)
        count += 1
        if got != expected:
            print(f"FAIL {source}:{number} {name} {' '.join(tokens[:-1])} gave {got}, expected {expected}")
            failures += 1
    return count, failures


def check_block_correlation():
    # One nonzero output at address 1 against sample m = 4 (word 1, lane 0)
    band_block = [make_word([address + 10, -2048, 7, -1]) for address in range(BLOCK_CLOCKS)]
    output_block = [0] * BLOCK_CLOCKS
    output_block[1] = pack_tdata(3, -5)
    failures = 0
    checks = [
        ((0, 0, 0, 0, 0), 3 * 11),
        ((1, 0, 0, 0, 0), -5 * 11),
        ((0, 1, 0, 0, 0), -3 * -1),
        ((0, 2, 0, 0, 1), -3 * 7),
        ((0, 1, 2, 1, 1), 3 * 11),
    ]
    for (phase, tap, window, align_b, quarter), expected in checks:
        got = block_correlation(band_block, output_block, phase, tap, window, align_b, quarter)
        if got != expected:
            print(f"FAIL block_correlation p{phase} t{tap} w{window} d{align_b} q{quarter} "
                  f"gave {got}, expected {expected}")
            failures += 1

    # Samples before the block are not used
    output_block = [pack_tdata(1, 1)] + [0] * (BLOCK_CLOCKS - 1)
    got = block_correlation(band_block, output_block, 0, 2, 0, 3, 0)
    if got != 0:
        print(f"FAIL block_correlation before the block gave {got}, expected 0")
        failures += 1
    return len(checks) + 1, failures


def check_calibration():
    # Band 0 phase 0 has h = 1 on tap 0 and every band 0 sample is 1, so
    # y_0 = 1 and C_0 = (256, -255, 255) over one block, of which only tap 0
    # reaches the threshold of 256 and steps to zero. The case is worked at
    # three taps, so bits 63:48 of the entry are unused and kept.
    settings = Settings(cal_blocks=1, cal_step=16, cal_threshold=1, cal_state=3, tap_count=3)
    memory = {(0, 0, 3): make_entry([0x0010, 0, 0], 0xABCD << 48)}
    clocks = WINDOW_CLOCKS + 16
    words = [[make_word([1] * LANES), 0, 0, 0] for _ in range(clocks)]
    valids = [[True] * BANDS for _ in range(clocks)]
    result = calibrate(words, valids, memory, settings)
    window = result.windows[0] if result.windows else None
    checks = [
        ("windows", len(result.windows), 1),
        ("correlations", window and window.correlations, [[256, -255, 255], [0, 0, 0]]),
        ("entry", window and window.entries_written[0], 0xABCD << 48),
        ("output before", result.tdata[WINDOW_CLOCKS - 1], pack_tdata(1, 0)),
        ("output after", result.tdata[WINDOW_CLOCKS], pack_tdata(0, 0)),
        ("valid", (result.valid[0], all(result.valid[1:])), (False, True)),
    ]
    failures = 0
    for name, got, expected in checks:
        if got != expected:
            print(f"FAIL calibrate {name} gave {got}, expected {expected}")
            failures += 1
    return len(checks), failures


def check_overrange_stream():
    # Band 0 drives phase 0 through tap 0 (h = 1984) at shift 6, so a sample
    # of 1057 gives exactly 32767 and 1058 saturates. Band 1 drives phase 1
    # through h = -2048, where 1024 gives exactly -32768 and 1025 saturates.
    # Band 0's word 5 is invalid, so outputs 5 and 6 saturate with TVALID low.
    settings = Settings(shift=6, cal_state=2)
    memory = {(0, 0, 2): make_entry([1984 << 4, 0, 0, 0]), (1, 1, 2): make_entry([-2048 << 4, 0, 0, 0])}
    band0 = [0, 1057, 1058, 0, -1058, 0, 2047, 0, 1058]
    band1 = [0, 1024, 0, 1025, 0, -1025, 0, 0, 1025]
    words = [[make_word([band0[clock], 0, 0, 0]), make_word([band1[clock], 0, 0, 0]), 0, 0]
             for clock in range(len(band0))]
    valids = [[True] * BANDS for _ in band0]
    valids[5][0] = False
    result = stream(words, valids, memory, settings)
    checks = [
        ("exact limits", result.tdata[1], pack_tdata(32767, -32768)),
        ("saturated", result.saturated, [0, 0, 1, 2, 1, 2, 1, 0, 3]),
        ("valid", result.valid, [False, True, True, True, True, False, False, True, True]),
        ("overrange after clock 2", result.overrange[2], (1 << 16) | 1),
        ("overrange at the end", result.overrange[-1], (4 << 16) | 3),
    ]
    failures = 0
    for name, got, expected in checks:
        if got != expected:
            print(f"FAIL stream overrange {name} gave {got}, expected {expected}")
            failures += 1
    return len(checks), failures


def self_test(extra_files):
    count, failures = check_cases(HAND_CASES.splitlines(), "built-in")
    for check in [check_block_correlation, check_calibration, check_overrange_stream]:
        more_count, more_failures = check()
        count += more_count
        failures += more_failures
    for name in extra_files:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {name} not found")
            failures += 1
            continue
        file_count, file_failures = check_cases(path.read_text().splitlines(), name)
        if file_count == 0:
            print(f"FAIL {name} holds no cases")
            failures += 1
        count += file_count
        failures += file_failures
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} self-test: {count} cases, {failures} failed")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", nargs="*", metavar="CASES",
                        help="check the hand-computed cases and those in each CASES file")
    options = parser.parse_args()
    if options.self_test is None:
        parser.print_help()
        return 2
    return self_test(options.self_test)


if __name__ == "__main__":
    sys.exit(main())
