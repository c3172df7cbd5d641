import argparse
import random
import sys

import crb_model as model
import gen_cases


def run(rows, columns, frame, seed, cal_weights, amplitude, mispaired, checkpoints):
    rng = random.Random(seed)
    array = gen_cases.ColumnArray(rng, columns, cal_weights)
    thresholds = gen_cases.decision_thresholds(cal_weights)
    targets = [array.target(c) for c in range(columns)]
    corrections = [[0] * cal_weights for _ in range(columns)]
    history = [0] * columns
    sequencer = model.Sequencer(mispaired)

    # A column's reset level is nearly constant, so one level exercises only
    # the decisions near it. Every frame gets new levels near some threshold.
    # They change with the conversion read by the frame's first row, whose
    # cleared history keeps the jump out of the error.
    def draw_levels():
        return [rng.choice(thresholds) + rng.uniform(-16.0, 16.0) for _ in range(columns)]

    levels = draw_levels()
    pending = [array.convert(c, levels[c], levels[c], 1, amplitude)[0] for c in range(columns)]
    pin = 1
    figures = []
    for row in range(rows + 1):
        if row in checkpoints:
            figures.append((row, error_table(corrections, targets, cal_weights)))
        if row == rows:
            break

        row_first = row % frame == 0
        control = sequencer.sync(row * model.ROW_CYCLES, row_first, 1, 1, 1, 0, 2047, amplitude)
        for c in range(columns):
            reset = pending[c]
            code = model.code(reset, corrections[c], cal_weights)
            if control.cal[0] and (c // 2) % 8 == control.phase:
                corrections[c] = model.lms_update(corrections[c], code, reset, history[c],
                                                  control.sign, amplitude, cal_weights)
            history[c] = model.history_word(code, reset, cal_weights)

        if (row + 1) % frame == 0:
            levels = draw_levels()
        pending = [array.convert(c, levels[c], levels[c], pin, amplitude)[0] for c in range(columns)]
        pin = -pin
    return figures


def error_table(corrections, targets, cal_weights):
    columns = len(corrections)
    mean_error = []
    worst_error = []
    mean_value = []
    for j in range(cal_weights):
        errors = [abs(corrections[c][j] - targets[c][j]) for c in range(columns)]
        mean_error.append(sum(errors) / columns)
        worst_error.append(max(errors))
        mean_value.append(sum(corrections[c][j] for c in range(columns)) / columns)
    return mean_error, worst_error, mean_value


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=6000)
    parser.add_argument("--columns", type=int, default=64)
    parser.add_argument("--frame", type=int, default=64)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--cal-weights", type=int, default=model.CAL_WEIGHTS)
    parser.add_argument("--amplitude", type=int, default=96)
    options = parser.parse_args(arguments)
    n = options.cal_weights

    checkpoints = sorted({0, 500, 1000, 2000, 4000, options.rows})
    paired = run(options.rows, options.columns, options.frame, options.seed, n,
                 options.amplitude, False, checkpoints)
    mispaired = run(options.rows, options.columns, options.frame, options.seed, n,
                    options.amplitude, True, checkpoints)

    print("%d columns, D = %d, frames of %d rows; figures in quarter LSB"
          % (options.columns, options.amplitude, options.frame))
    print("mean |c[j] - target[j]| with the sign paired as specified, then mispaired,")
    print("then the mean mispaired c[j]")
    labels = ["c[%d]" % j for j in range(n)]
    print("%6s | %s | %s | %s" % ("rows", " ".join("%7s" % l for l in labels),
                                 " ".join("%7s" % l for l in labels),
                                 " ".join("%7s" % l for l in labels)))
    for (row, good), (_, bad) in zip(paired, mispaired):
        print("%6d | %s | %s | %s" % (row, " ".join("%7.2f" % v for v in good[0]),
                                      " ".join("%7.2f" % v for v in bad[0]),
                                      " ".join("%7.1f" % v for v in bad[2])))
    print("worst column after %d rows, paired: %s" % (options.rows, " ".join("%.2f" % v for v in paired[-1][1][1])))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
