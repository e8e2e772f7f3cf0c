"""Directed arithmetic cases of the Seille-HFB stream, written for $readmemh.

File format (every value is hexadecimal, one record per line, lines starting
with // are comments, the field listed first is in the most significant bits):

cases.hex      one record per case, 112 bits: case number, first register
               record, register record count, first tap record, tap record
               count, first clock record, clock record count (16 bits each).
               A record of all ones ends the table.
registers.hex  48 bits: address (16), data (32). The register writes of a case
               in order, including the tap memory writes through TAP_SELECT,
               TAP_DATA_LOW, TAP_DATA_HIGH and TAP_COMMAND. The first write
               clears CONTROL and the last sets STREAM_ENABLE alone.
taps.hex       80 bits: band (4), phase (4), state (8), entry (64). The tap
               memory entries that the case writes, for checking memory reads.
words.hex      196 bits: valid of bands 3 to 0 (4), then band3_data,
               band2_data, band1_data and band0_data (48 each). One record per
               core clock, in the order the words are driven.
expected.hex   36 bits: expected TVALID (4, value 0 or 1), m_axis_tdata (32).
               Record k belongs to the output of the band word in record k,
               which is launched 7 core clocks after that word is captured.

To replay a case, write its register records in order, wait until the reload
has finished (at least 300 core clocks after the last write is acknowledged)
with every band valid low, drive its clock records on consecutive core clocks,
and then drive every valid low again. Where the expected TVALID is 0 the
TDATA value is the model's computed sample with invalid words taken as zero.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import hfb_model as model  # noqa: E402

CONTROL = 0x010
WINDOW = 0x011
ALIGN = 0x012
OUTPUT_SHIFT = 0x013
CAL_STATE = 0x014
TAP_SELECT = 0x020
TAP_DATA_LOW = 0x021
TAP_DATA_HIGH = 0x022
TAP_COMMAND = 0x023

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
CASES = 16


def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


class Case:
    """Settings, taps and the sample chosen for every (output, band, tap)."""

    def __init__(self, number, generator):
        self.number = number
        self.random = generator
        self.shift = number
        self.window = number % 4
        self.alignments = [(band + number // 4) % 4 for band in range(model.BANDS)]
        self.align = sum(value << (2 * band) for band, value in enumerate(self.alignments))
        self.state = (37 * number + 5) % model.STATES
        self.settings = model.Settings(window=self.window, align=self.align, shift=self.shift,
                                       cal_state=self.state)

        # Phase p steers its sum with a coarse tap (tap 0) and a fine tap
        # (tap 1, h = +-1) on its own band, where the other phase's taps are zero.
        self.steer_band = [number % 4, (number + 1) % 4]
        self.coefficients = [[[0] * model.TAPS for _ in range(model.BANDS)] for _ in range(2)]
        # At shift 10 only full-scale taps let the sum reach saturation
        extremes = [SAMPLE_MIN, SAMPLE_MAX, -1, 1]
        if self.shift == 10:
            extremes = [SAMPLE_MIN, SAMPLE_MAX, -SAMPLE_MAX]
        for phase in range(2):
            for band in range(model.BANDS):
                for tap in range(model.TAPS):
                    if band in self.steer_band and tap < 2:
                        continue
                    if self.shift == 10 or self.random.random() < 0.4:
                        value = self.random.choice(extremes)
                    else:
                        value = self.random.randint(SAMPLE_MIN, SAMPLE_MAX)
                    self.coefficients[phase][band][tap] = value
            band = self.steer_band[phase]
            self.coefficients[phase][band][0] = self.random.choice([SAMPLE_MAX, -SAMPLE_MAX, SAMPLE_MIN])
            self.coefficients[phase][band][1] = self.random.choice([1, -1])
        self.entries = {}
        for phase in range(2):
            for band in range(model.BANDS):
                taps16 = [(value << 4) | self.random.randint(0, 15)
                          for value in self.coefficients[phase][band]]
                upper = self.random.getrandbits(64)
                self.entries[(band, phase, self.state)] = model.make_entry(taps16, upper)
        self.outputs = []

    def free_positions(self):
        return [(band, tap) for band in range(model.BANDS) for tap in range(model.TAPS)
                if not (band in self.steer_band and tap < 2)]

    def partial_sum(self, phase, samples):
        return sum(self.coefficients[phase][band][tap] * samples[(band, tap)]
                   for band, tap in self.free_positions())

    def solve(self, phase, samples, target):
        """Set the steering samples of a phase so that its sum equals target."""
        band = self.steer_band[phase]
        coarse = self.coefficients[phase][band][0]
        fine = self.coefficients[phase][band][1]
        remainder = target - self.partial_sum(phase, samples)
        coarse_sample = clip(round(remainder / coarse))
        fine_sample = (remainder - coarse * coarse_sample) * fine
        if not SAMPLE_MIN <= fine_sample <= SAMPLE_MAX:
            return False
        samples[(band, 0)] = coarse_sample
        samples[(band, 1)] = fine_sample
        return True

    def push_free(self, phase, samples, target):
        """Move free samples to their limits in the direction of target."""
        for band, tap in sorted(self.free_positions(),
                                key=lambda position: -abs(self.coefficients[phase][position[0]][position[1]])):
            coefficient = self.coefficients[phase][band][tap]
            if coefficient == 0:
                continue
            remainder = target - self.partial_sum(phase, samples)
            samples[(band, tap)] = clip(samples[(band, tap)] + round(remainder / coefficient))

    def random_samples(self, limit=None):
        low, high = (SAMPLE_MIN, SAMPLE_MAX) if limit is None else (-limit, limit - 1)
        return {(band, tap): self.random.randint(low, high)
                for band in range(model.BANDS) for tap in range(model.TAPS)}

    def add(self, samples, targets, kind):
        self.outputs.append((samples, targets, kind))

    def add_target(self, targets, kind, free_limit=64):
        """An output whose sums hit targets[p] where reachable (None for free)."""
        samples = self.random_samples(free_limit)
        primary = next((phase for phase in range(2) if targets[phase] is not None), None)
        reached = [None, None]
        if primary is not None:
            if not self.solve(primary, samples, targets[primary]):
                self.push_free(primary, samples, targets[primary])
                if not self.solve(primary, samples, targets[primary]):
                    return False
            reached[primary] = targets[primary]
        other = 1 - primary if primary is not None else None
        if other is not None and targets[other] is not None:
            if self.solve(other, samples, targets[other]):
                reached[other] = targets[other]
        self.add(samples, reached, kind)
        return True


def build_case(number, generator):
    case = Case(number, generator)
    shift = case.shift
    half = 1 << (shift - 1) if shift else 0
    unreachable = 0

    # Lead-in over words from before the case
    for _ in range(3):
        case.add(case.random_samples(), [None, None], "random")

    # Rounding around every half step
    offsets = [-1, 0, 1] if shift == 0 else [half - 1, half, half + 1, -half - 1, -half, -half + 1]
    for multiple in [0, 1, -1, 5, -7, case.random.randint(-300, 300)]:
        for offset in offsets:
            target0 = (multiple << shift) + offset
            target1 = ((-multiple - 1) << shift) + offset
            if not case.add_target([target0, target1], "rounding"):
                unreachable += 1

    # Saturation both ways. The sum stays under 2^26, so the boundary can be
    # reached only at shifts up to 10.
    top = (32767 << shift) + half
    bottom = (-32768 << shift) - half
    boundary = [top - 1, top, top + 1, bottom, bottom - 1, bottom + 1] if shift <= 10 else []
    for phase in range(2):
        for target in boundary:
            targets = [None, None]
            targets[phase] = target
            if not case.add_target(targets, "saturation", free_limit=None):
                unreachable += 1
        for target in [1 << 27, -(1 << 27)]:
            targets = [None, None]
            targets[phase] = target
            samples = case.random_samples()
            case.push_free(phase, samples, target)
            case.solve(phase, samples, target)
            case.add(samples, [None, None], "far saturation")

    # Full-scale negative samples against negative and positive taps
    for _ in range(4):
        samples = {(band, tap): SAMPLE_MIN for band in range(model.BANDS) for tap in range(model.TAPS)}
        case.add(samples, [None, None], "full scale negative")
    for value in [SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX]:
        samples = {(band, tap): value for band in range(model.BANDS) for tap in range(model.TAPS)}
        case.add(samples, [None, None], "full scale")

    # Random samples with dropped band valids
    for _ in range(40):
        case.add(case.random_samples(), [None, None], "random")
    for _ in range(3):
        case.add(case.random_samples(), [None, None], "tail")
    return case, unreachable


def case_words(case):
    """Band words and valids per clock, with every sample placed where its tap reads it."""
    clocks = len(case.outputs)
    lanes = [[[case.random.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(model.LANES)]
              for _ in range(model.BANDS)] for _ in range(clocks)]
    for output, (samples, _, _) in enumerate(case.outputs):
        for band in range(model.BANDS):
            for tap in range(model.TAPS):
                age, lane = model.tap_source(tap, case.window, case.alignments[band])
                if output - age >= 0:
                    lanes[output - age][band][lane] = samples[(band, tap)]
    words = [[model.make_word(lanes[clock][band]) for band in range(model.BANDS)]
             for clock in range(clocks)]
    valids = [[True] * model.BANDS for _ in range(clocks)]
    random_clocks = [clock for clock, (_, _, kind) in enumerate(case.outputs) if kind == "random"]
    for clock in case.random.sample(random_clocks[5:], 4):
        valids[clock][case.random.randrange(model.BANDS)] = False
    return words, valids


def register_writes(case):
    writes = [(CONTROL, 0), (WINDOW, case.window), (ALIGN, case.align),
              (OUTPUT_SHIFT, case.shift), (CAL_STATE, case.state)]
    for (band, phase, state), entry in sorted(case.entries.items()):
        writes.append((TAP_SELECT, state | (phase << 8) | (band << 10)))
        writes.append((TAP_DATA_LOW, entry & 0xFFFFFFFF))
        writes.append((TAP_DATA_HIGH, entry >> 32))
        writes.append((TAP_COMMAND, 2))
    writes.append((CONTROL, 1))
    return writes


def check_targets(case, words, valids, result):
    """The generator's own check that every reached target is the model's sum.

    Returns the number of exact half steps reached above and below zero.
    """
    halves = [0, 0]
    for clock, (_, targets, _) in enumerate(case.outputs):
        history = [[words[clock - age][band] if clock - age >= 0 and valids[clock - age][band] else 0
                    for age in range(3)] for band in range(model.BANDS)]
        for phase in range(2):
            if targets[phase] is None or not result.valid[clock]:
                continue
            taps = [model.entry_taps(case.entries[(band, phase, case.state)])
                    for band in range(model.BANDS)]
            total = model.filter_sum(history, taps, model.TAPS, case.window, case.align)
            if total != targets[phase]:
                raise SystemExit(f"case {case.number} clock {clock} phase {phase}: "
                                 f"sum {total}, target {targets[phase]}")
            if case.shift > 0 and total % (1 << case.shift) == 1 << (case.shift - 1):
                halves[total < 0] += 1
    if case.shift > 0 and min(halves) == 0:
        raise SystemExit(f"case {case.number}: half steps reached {halves}")
    return halves


def count(lines):
    return sum(1 for line in lines if not line.startswith("//"))


def header(title, records):
    return [f"// {title}, generated by model/make_cases.py, {records} records"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=Path(__file__).resolve().parent.parent / "tests/cases/arith",
                        type=Path)
    parser.add_argument("--seed", type=int, default=0x5E111E)
    options = parser.parse_args()
    generator = random.Random(options.seed)

    table = []
    registers = []
    taps = []
    words_lines = []
    expected = []
    coverage = {"saturated high": 0, "saturated low": 0, "rounding outputs": 0,
                "half steps above zero": 0, "half steps below zero": 0, "invalid outputs": 0}
    for number in range(CASES):
        case, unreachable = build_case(number, generator)
        if unreachable:
            raise SystemExit(f"case {number}: {unreachable} targets could not be reached")
        words, valids = case_words(case)
        result = model.stream(words, valids, case.entries, case.settings)
        halves = check_targets(case, words, valids, result)
        coverage["half steps above zero"] += halves[0]
        coverage["half steps below zero"] += halves[1]
        writes = register_writes(case)
        table.append((number, count(registers), len(writes), count(taps), len(case.entries),
                      count(words_lines), len(words)))

        title = (f"// case {number}: window {case.window}, alignments {case.alignments}, "
                 f"shift {case.shift}, state {case.state}")
        registers.append(title)
        taps.append(title)
        words_lines.append(title)
        expected.append(title)
        registers.extend(f"{address:04x}{data:08x}" for address, data in writes)
        taps.extend(f"{band:x}{phase:x}{state:02x}{entry:016x}"
                    for (band, phase, state), entry in sorted(case.entries.items()))
        for clock in range(len(words)):
            valid_bits = sum(1 << band for band in range(model.BANDS) if valids[clock][band])
            data = "".join(f"{words[clock][band]:012x}" for band in reversed(range(model.BANDS)))
            words_lines.append(f"{valid_bits:x}{data}")
            expected.append(f"{int(result.valid[clock]):x}{result.tdata[clock]:08x}")
            phases = model.unpack_tdata(result.tdata[clock])
            if result.valid[clock]:
                coverage["saturated high"] += phases.count(32767)
                coverage["saturated low"] += phases.count(-32768)
            else:
                coverage["invalid outputs"] += 1
        coverage["rounding outputs"] += sum(1 for _, _, kind in case.outputs if kind == "rounding")

    options.output.mkdir(parents=True, exist_ok=True)
    files = {
        "cases.hex": header("Case table", len(table))
        + [f"{number:04x}{rf:04x}{rc:04x}{tf:04x}{tc:04x}{cf:04x}{cc:04x}"
           for number, rf, rc, tf, tc, cf, cc in table] + ["f" * 28],
        "registers.hex": header("Register writes", count(registers)) + registers,
        "taps.hex": header("Tap memory entries", count(taps)) + taps,
        "words.hex": header("Band words per clock", count(words_lines)) + words_lines,
        "expected.hex": header("Expected TVALID and TDATA per clock", count(expected)) + expected,
    }

    # Copy of the expected stream with one TDATA bit flipped, for the replay
    # checks' own failing run
    bad = list(files["expected.hex"])
    records = [index for index, line in enumerate(bad) if not line.startswith("//")]
    target = next(index for index in records[20:] if bad[index][0] == "1")
    bad[0] = (f"// Deliberately wrong copy of expected.hex, generated by model/make_cases.py: "
              f"bit 0 of clock record {records.index(target)} is flipped")
    bad[target] = f"{int(bad[target], 16) ^ 1:09x}"
    files["expected_bad.hex"] = bad

    for name, lines in files.items():
        (options.output / name).write_text("\n".join(lines) + "\n")
    print(f"cases {len(table)} clocks {count(words_lines)} register_writes {count(registers)}")
    for name, value in coverage.items():
        print(f"{name.replace(' ', '_')} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
