"""Generate the testbench cases in tests/cases/ with python3 model/gen_cases.py."""

import argparse
import os
import random
import sys

import crb_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FULL_SCALE = sum(model.WEIGHTS)


# CONVERTER ARRAY

def noise(rng, sigma):
    # Irwin-Hall sum of four uniforms, so that no libm call can change a decision.
    if sigma == 0:
        return 0.0
    return (rng.random() + rng.random() + rng.random() + rng.random() - 2.0) * sigma * 1.7320508075688772


def sar(level, weights, rng, comparator_sigma):
    level = min(max(level, 0.0), sum(weights))
    residue = level
    decisions = 0
    for index in range(model.DECISION_BITS - 1, -1, -1):
        if residue + noise(rng, comparator_sigma) >= weights[index]:
            decisions |= 1 << index
            residue -= weights[index]
    return decisions


def decision_thresholds(cal_weights, low=200, high=2000):
    """Input levels (LSB) at which a calibrated decision of the nominal converter changes."""
    thresholds = []
    previous = sar(low - 1, model.WEIGHTS, None, 0)
    calibrated = sum(1 << (12 - j) for j in range(cal_weights))
    for level in range(low, high):
        decisions = sar(level, model.WEIGHTS, None, 0)
        if (decisions ^ previous) & calibrated:
            thresholds.append(level)
        previous = decisions
    return thresholds


class ColumnArray:
    def __init__(self, rng, columns, cal_weights, weight_error=6.0, exact=False):
        self.rng = rng
        self.cal_weights = cal_weights
        self.weights = []
        for _ in range(columns):
            weights = [float(w) for w in model.WEIGHTS]
            if not exact:
                for j in range(cal_weights):
                    weights[12 - j] += rng.uniform(-weight_error, weight_error)
            self.weights.append(weights)
        self.reset_sigma = 0.0 if exact else 0.35
        self.signal_sigma = 0.0 if exact else 0.8
        self.comparator_sigma = 0.0 if exact else 0.15

    def target(self, column):
        """Correction (quarter LSB) that cancels the weight error of each calibrated bit."""
        return [4.0 * (self.weights[column][12 - j] - model.WEIGHTS[12 - j])
                for j in range(self.cal_weights)]

    def convert(self, column, reset_level, signal_level, dither_sign, amplitude):
        weights = self.weights[column]
        reset_input = reset_level + dither_sign * amplitude / 4.0 + noise(self.rng, self.reset_sigma)
        signal_input = signal_level + noise(self.rng, self.signal_sigma)
        reset = sar(reset_input, weights, self.rng, self.comparator_sigma)
        signal = sar(signal_input, weights, self.rng, self.comparator_sigma)
        return reset, signal


def pack_answer(even, odd):
    return even[0] | (even[1] << 13) | (odd[0] << 26) | (odd[1] << 39)


# SCENES

class Scene:
    """Reset and signal levels of every column for each converted row."""

    def __init__(self, rng, cal_weights, flat=None):
        self.flat = flat
        if flat:
            return
        thresholds = decision_thresholds(cal_weights)
        self.reset = []
        self.light = []
        for c in range(model.COLUMNS):
            # Most reset levels sit within the dither span of a calibrated
            # decision threshold, so that the dither moves that decision.
            if rng.random() < 0.75:
                self.reset.append(rng.choice(thresholds) + rng.uniform(-16.0, 16.0))
            else:
                self.reset.append(rng.uniform(300.0, 1900.0))
            kind = rng.random()
            if kind < 0.03:
                self.light.append(0.0)
            elif kind < 0.06:
                self.light.append(FULL_SCALE)
            else:
                self.light.append(rng.uniform(20.0, 2000.0))

    def levels(self, row, column):
        if self.flat:
            return self.flat
        light = self.light[column] * (0.9 + 0.025 * (row % 8)) + 3.0 * row
        return self.reset[column], min(self.reset[column] + light, FULL_SCALE)


def initial_coefficients(rng, cal_weights, flat=None):
    words = []
    for c in range(model.COLUMNS):
        unused = rng.getrandbits(40)
        if flat:
            gain, offset = flat
        else:
            if rng.random() < 1.0 / 64:
                gain = rng.randint(11000, 16383)
            else:
                gain = 8192 + rng.randint(-500, 500)
            offset = rng.randint(-24, 24)
        words.append(model.pack_coefficient([0] * cal_weights, gain, offset, unused, cal_weights))
    return words


# EVENTS

def event(gap, row_first=0, run=1, cal_en=1, mask=0xF, first_row=0, last_row=1087,
          amplitude=96, dropped=0):
    return dict(gap=gap, row_first=row_first, run=run, cal_en=cal_en, mask=mask,
                first_row=first_row, last_row=last_row, amplitude=amplitude, dropped=dropped)


def event_word(e):
    return (e["gap"]
            | (e["row_first"] << 16)
            | (e["run"] << 17)
            | (e["cal_en"] << 18)
            | (e["mask"] << 19)
            | (e["first_row"] << 23)
            | (e["last_row"] << 34)
            | (e["amplitude"] << 45)
            | (e["dropped"] << 53))


def workload_events():
    events = [event(288, row_first=1)]
    events += [event(288) for _ in range(22)]
    events.append(event(400))
    return events


def window_events():
    return [
        event(300, row_first=1, mask=0x1),
        event(400, mask=0x1),
        event(350, mask=0x1),
        event(500),
        event(300),
        event(450, cal_en=0),
        event(300),
        event(600, first_row=9, last_row=11),
        event(300, first_row=9, last_row=11),
        event(300, first_row=9, last_row=11),
        event(300, first_row=9, last_row=11),
        event(400, first_row=9, last_row=11),
        event(300, first_row=9, last_row=11),
        event(350, run=0),
        event(300, mask=0xA),
        event(300, mask=0xA),
        event(500, mask=0xF),
        event(400),
    ]


def overrun_events():
    return [
        event(288, row_first=1),
        event(150),
        event(138),
        event(288),
        event(100),
        event(100),
        event(100),
        event(288),
        event(288),
        event(288, row_first=1),
        event(200),
        event(288),
        event(288),
        event(400),
    ]


def flat_events():
    events = [event(288, row_first=1)]
    events += [event(288) for _ in range(6)]
    events.append(event(400))
    return events


def colvalid_events():
    return [
        event(288, row_first=1),
        event(288),
        event(288, dropped=0x4),
        event(288),
        event(400),
    ]


# CASE BUILD

def build(name, events, seed, cal_weights, flat=None, out=CASES):
    rng = random.Random(seed)
    if flat:
        levels, coefficient = flat
        array = ColumnArray(rng, model.COLUMNS, cal_weights, exact=True)
        scene = Scene(rng, cal_weights, flat=levels)
        setup = initial_coefficients(rng, cal_weights, flat=coefficient)
    else:
        array = ColumnArray(rng, model.COLUMNS, cal_weights)
        scene = Scene(rng, cal_weights)
        setup = initial_coefficients(rng, cal_weights)

    # Conversions: the readout started by event i returns the row that the
    # array converted at event i - 1, dithered with the pin sign of that event.
    answers = []
    conversion_signs = []
    # The first readout after reset returns a row converted before any
    # row_sync. It is given the sign +1, which the sequencer assumes for it.
    pin = 1
    for i, e in enumerate(events):
        sign = -pin if i else 1
        previous_amplitude = events[i - 1]["amplitude"] if i else e["amplitude"]
        conversion_signs.append(sign)
        rows = []
        for p in range(model.PARTITIONS):
            slices = []
            for k in range(model.PAIRS):
                if model.bit(e["dropped"], p):
                    slices.append(0)
                    continue
                pair = []
                for lane in range(2):
                    c = model.column_index(p, k, lane)
                    reset_level, signal_level = scene.levels(i - 1, c)
                    pair.append(array.convert(c, reset_level, signal_level, sign, previous_amplitude))
                slices.append(pack_answer(pair[0], pair[1]))
            rows.append(slices)
        answers.append(rows)
        pin = -pin

    block = model.Block(setup, cal_weights)
    time = 0
    words = []
    lines = []
    for i, e in enumerate(events):
        sent = block.row_sync(time, e, lambda p, k: answers[i][p][k])
        control = block.last_control
        if control.accepted:
            assert control.sign == conversion_signs[i], "sequencer sign differs from the pin"
        if sent:
            lines.append((i, control))
        words += sent
        time += e["gap"]

    if flat:
        pixels = set()
        for data, crc_flag, _ in words:
            if not crc_flag:
                pixels.update((data >> (12 * lane)) & 0xFFF for lane in range(8))
        assert len(pixels) == 1, "flat field gives %d pixel values" % len(pixels)

    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    meta = [len(events), len(words), model.COLUMNS, block.status(), block.row_register(), 0, 0, 0]
    write_hex(folder, "meta.hex", meta, 8)
    write_hex(folder, "setup.hex", setup, 16)
    write_hex(folder, "rows.hex", [event_word(e) for e in events], 16)
    write_hex(folder, "cols.hex", [a for rows in answers for slices in rows for a in slices], 13)
    write_hex(folder, "expect.hex", [model.expect_word(*w) for w in words], 25)
    write_hex(folder, "coef_end.hex", block.coefficients, 16)

    changed = sum(1 for a, b in zip(setup, block.coefficients) if a != b)
    return dict(events=len(events), words=len(words), lines=len(lines), changed=changed,
                status=block.status(), row=block.row_register())


def write_hex(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# FLAT FIELD SETTINGS

# The reset level lies half an LSB off the grid and far from every calibrated
# threshold, so the dithered conversions differ by exactly 2 D.
FLAT_LEVELS = (700.5, 2200.5)
FLAT_COEFFICIENT = (9011, 7)


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--cal-weights", type=int, default=model.CAL_WEIGHTS)
    parser.add_argument("--out", default=CASES)
    options = parser.parse_args(arguments)
    n = options.cal_weights

    cases = [
        ("workload", workload_events(), 101, None),
        ("window", window_events(), 102, None),
        ("overrun", overrun_events(), 103, None),
        ("flat", flat_events(), 104, (FLAT_LEVELS, FLAT_COEFFICIENT)),
        ("colvalid", colvalid_events(), 105, None),
    ]
    print("%-10s %6s %6s %5s %8s %6s %8s" % ("case", "events", "words", "lines", "changed", "status", "row"))
    for name, events, seed, flat in cases:
        result = build(name, events, seed, n, flat, options.out)
        print("%-10s %6d %6d %5d %8d %6x %8x" % (name, result["events"], result["words"],
                                                 result["lines"], result["changed"],
                                                 result["status"], result["row"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
