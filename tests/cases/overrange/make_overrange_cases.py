"""Directed overrange cases of the Seille-HFB stream, written for $readmemh.

The files have the formats of tests/cases/arith (see model/make_cases.py),
with two additions:

expected.hex   bit 33 of a record is the saturation of phase 0 and bit 34
               that of phase 1, beside TVALID in bit 32, whatever TVALID is.
overrange.hex  32 bits per case: OVERRANGE after the case's last transfer,
               counted from a clear register at its first clock record.

expected_bad.hex, overrange_bad.hex and self_test_bad.txt are wrong copies
that the checks must fail on.

Every case steers each phase's sum onto the words exactly at a limit
(32,767 and -32,768 without saturation) and one step beyond them, puts both
phases beyond a limit in one transfer, and drops band valids under saturated
words, so that those transfers go out with TVALID low and must not count.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

SHIFTS = range(11)
QUIET = 4000


def exact_limits(shift):
    """Sums that round to exactly 32,767 and -32,768 without saturating."""
    half = 1 << (shift - 1) if shift else 0
    return (32767 << shift) + half - 1 if shift else 32767, (-32768 << shift) - half


def quiet(case):
    return (case.random.randint(-QUIET, QUIET) << case.shift) + case.random.randint(0, (1 << case.shift) - 1)


def steer(case, targets, tries=60):
    """Samples that put both phases' sums on targets, or None.

    Each phase's sum follows its own steering band, so the phases are solved
    one after the other on one set of free samples. Large targets need the
    free samples pushed towards them first, from full-scale random starts.
    """
    for attempt in range(tries):
        samples = case.random_samples(64 if attempt < tries // 3 else None)
        for phase in [attempt % 2, 1 - attempt % 2]:
            if not case.solve(phase, samples, targets[phase]):
                case.push_free(phase, samples, targets[phase])
        if all(case.solve(phase, samples, targets[phase]) for phase in range(2)):
            return samples
    return None


def build_case(model, make_cases, number, generator):
    case = make_cases.Case(number, generator)
    top, bottom = exact_limits(case.shift)
    plan = []
    skipped = 0

    def output(kind, target0, target1, required=True):
        nonlocal skipped
        for _ in range(4):
            targets = [quiet(case) if target0 is None else target0, quiet(case) if target1 is None else target1]
            samples = steer(case, targets)
            if samples is not None:
                break
        if samples is None:
            if required:
                raise SystemExit(f"case {number}: targets {targets} could not be reached")
            skipped += 1
            return
        case.add(samples, targets, kind)
        plan.append(kind)

    for _ in range(3):
        output("quiet", None, None)

    # Each phase at and beyond both limits, the other phase quiet
    for phase in range(2):
        for target in [top, top + 1, bottom, bottom - 1]:
            targets = [None, None]
            targets[phase] = target
            output("limit", *targets)
            output("quiet", None, None)

    # Both phases in one transfer, where the free samples allow it
    for targets in [(top + 1, bottom - 1), (bottom - 1, top + 1), (top, bottom), (top, bottom - 1),
                    (bottom - 1, top), (top + 1, top + 1)]:
        output("limit", *targets, required=False)
    output("quiet", None, None)

    # Saturated words under a dropped band valid, each between quiet outputs
    for phase in range(2):
        for beyond in [top + 1, bottom - 1]:
            targets = [None, None]
            margin = case.random.randint(0, 3000) << case.shift
            targets[phase] = beyond + margin if beyond > 0 else beyond - margin
            output("quiet", None, None)
            output("dropped", *targets)
            output("quiet", None, None)
            output("quiet", None, None)

    for _ in range(3):
        output("quiet", None, None)
    return case, plan, skipped


def place_words(model, case):
    """Band words with every steered sample where its tap reads it, the rest random."""
    clocks = len(case.outputs)
    lanes = [[[case.random.randint(-2048, 2047) for _ in range(model.LANES)]
              for _ in range(model.BANDS)] for _ in range(clocks)]
    for output, (samples, _, _) in enumerate(case.outputs):
        for band in range(model.BANDS):
            for tap in range(model.TAPS):
                age, lane = model.tap_source(tap, case.window, case.alignments[band])
                if output - age >= 0:
                    lanes[output - age][band][lane] = samples[(band, tap)]
    return [[model.make_word(lanes[clock][band]) for band in range(model.BANDS)] for clock in range(clocks)]


def drop_valids(model, case, plan, words):
    """Drop one valid under each dropped output, from a band that leaves it saturated."""
    valids = [[True] * model.BANDS for _ in words]
    for clock, kind in enumerate(plan):
        if kind != "dropped":
            continue
        choices = [(band, model.tap_source(tap, case.window, case.alignments[band])[0])
                   for band in sorted(range(model.BANDS), key=lambda band: band in case.steer_band)
                   for tap in range(model.TAPS)]
        for band, age in choices:
            trial = [list(row) for row in valids]
            trial[clock - age][band] = False
            result = model.stream(words, trial, case.entries, case.settings)
            if not result.valid[clock] and result.saturated[clock]:
                valids = trial
                break
        else:
            raise SystemExit(f"case {case.number} clock {clock}: no band keeps the dropped output saturated")
    return valids


def check_case(model, case, plan, result):
    """The generator's own check of what each output was built for."""
    top, bottom = exact_limits(case.shift)
    for clock, kind in enumerate(plan):
        _, targets, _ = case.outputs[clock]
        phases = model.unpack_tdata(result.tdata[clock])
        for phase in range(2):
            clipped = bool(result.saturated[clock] >> phase & 1)
            if kind == "quiet" and result.valid[clock] and clipped:
                raise SystemExit(f"case {case.number} clock {clock}: a quiet output saturated")
            if kind == "limit":
                if not result.valid[clock]:
                    raise SystemExit(f"case {case.number} clock {clock}: a limit output is not valid")
                if targets[phase] in (top, bottom) and (clipped or phases[phase] not in (32767, -32768)):
                    raise SystemExit(f"case {case.number} clock {clock}: phase {phase} is not exactly at a limit")
                if targets[phase] in (top + 1, bottom - 1) and not clipped:
                    raise SystemExit(f"case {case.number} clock {clock}: phase {phase} did not saturate")
        if kind == "dropped" and (result.valid[clock] or not result.saturated[clock]):
            raise SystemExit(f"case {case.number} clock {clock}: a dropped output is valid or not saturated")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="the checkout whose model writes the cases")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--seed", type=int, default=0x0E2A)
    options = parser.parse_args()
    sys.path.insert(0, str(options.source))
    from model import hfb_model as model  # noqa: E402
    from model import make_cases  # noqa: E402
    generator = random.Random(options.seed)
    me = "tests/cases/overrange/make_overrange_cases.py"

    table = []
    registers = []
    taps = []
    words_lines = []
    expected = []
    overrange = []
    figures = {"exact limit words": 0, "saturated words counted": 0, "saturated words with TVALID low": 0,
               "transfers counted": 0, "clocks": 0, "outputs out of reach": 0}
    for number in SHIFTS:
        case, plan, skipped = build_case(model, make_cases, number, generator)
        figures["outputs out of reach"] += skipped
        words = place_words(model, case)
        valids = drop_valids(model, case, plan, words)
        result = model.stream(words, valids, case.entries, case.settings)
        check_case(model, case, plan, result)
        writes = make_cases.register_writes(case)
        count = make_cases.count
        table.append((number, count(registers), len(writes), count(taps), len(case.entries),
                      count(words_lines), len(words)))
        title = (f"// case {number}: window {case.window}, alignments {case.alignments}, "
                 f"shift {case.shift}, state {case.state}")
        for lines in [registers, taps, words_lines, expected]:
            lines.append(title)
        registers.extend(f"{address:04x}{data:08x}" for address, data in writes)
        taps.extend(f"{band:x}{phase:x}{state:02x}{entry:016x}"
                    for (band, phase, state), entry in sorted(case.entries.items()))
        for clock in range(len(words)):
            valid_bits = sum(1 << band for band in range(model.BANDS) if valids[clock][band])
            data = "".join(f"{words[clock][band]:012x}" for band in reversed(range(model.BANDS)))
            words_lines.append(f"{valid_bits:x}{data}")
            flags = (result.saturated[clock] << 1) | int(result.valid[clock])
            expected.append(f"{flags:x}{result.tdata[clock]:08x}")
            phases = model.unpack_tdata(result.tdata[clock])
            for phase in range(2):
                clipped = result.saturated[clock] >> phase & 1
                if result.valid[clock] and not clipped and phases[phase] in (32767, -32768):
                    figures["exact limit words"] += 1
                if clipped:
                    figures["saturated words counted" if result.valid[clock]
                            else "saturated words with TVALID low"] += 1
            figures["transfers counted"] += int(result.valid[clock] and result.saturated[clock] != 0)
        figures["clocks"] += len(words)
        overrange.append(f"{result.overrange[-1]:08x}")

    def header(title, records):
        return [f"// {title}, generated by {me}, {records} records"]

    files = {
        "cases.hex": header("Case table", len(table))
        + [f"{number:04x}{rf:04x}{rc:04x}{tf:04x}{tc:04x}{cf:04x}{cc:04x}"
           for number, rf, rc, tf, tc, cf, cc in table] + ["f" * 28],
        "registers.hex": header("Register writes", make_cases.count(registers)) + registers,
        "taps.hex": header("Tap memory entries", make_cases.count(taps)) + taps,
        "words.hex": header("Band words per clock", make_cases.count(words_lines)) + words_lines,
        "expected.hex": header("Expected saturation, TVALID and TDATA per clock", make_cases.count(expected))
        + expected,
        "overrange.hex": header("Expected OVERRANGE after each case", len(overrange)) + overrange,
    }

    # Wrong copies for the checks' own failing runs: the phase 0 saturation of
    # the first counted transfer flipped, and the count of case 3 one too high
    bad = list(files["expected.hex"])
    records = [index for index, line in enumerate(bad) if not line.startswith("//")]
    target = next(index for index in records if int(bad[index][0], 16) & 3 == 3)
    bad[0] = (f"// Deliberately wrong copy of expected.hex, generated by {me}: "
              f"bit 33 of clock record {records.index(target)} is flipped")
    bad[target] = f"{int(bad[target], 16) ^ (1 << 33):09x}"
    files["expected_bad.hex"] = bad
    bad = list(files["overrange.hex"])
    bad[0] = f"// Deliberately wrong copy of overrange.hex, generated by {me}: case 3 counts one more"
    bad[4] = f"{int(bad[4], 16) + (1 << 16):08x}"
    files["overrange_bad.hex"] = bad

    # Wrong case for the model's self-test: a clear that met a clip of its phase in one clock would
    # have to leave the bit set
    files["self_test_bad.txt"] = [
        f"# Wrong expected value for the model's self-test, which must fail on it, generated by {me}.",
        "# A clear of PHASE0_CLIPPED and a phase 0 clip in one clock leave the bit set.",
        "overrange_step 0x00050003 1 1 0 0 0x00060002",
    ]

    for name, lines in files.items():
        (options.output / name).write_text("\n".join(lines) + "\n")
    print(f"cases {len(table)}")
    for name, value in figures.items():
        print(f"{name.replace(' ', '_')} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
