import sys

# BLOCK SIZES
PARTITIONS = 4
PAIRS = 256
COLUMNS = PARTITIONS * 2 * PAIRS
ROW_CYCLES = 288
ROW_BITS = 11
COUNT_BITS = 6
PIN_DELAY = 4
CAL_WEIGHTS = 4

# CONVERTER WEIGHTS
WEIGHTS = (1, 2, 4, 8, 15, 28, 52, 96, 176, 320, 576, 1024, 1800)  # index = decision bit
DECISION_BITS = len(WEIGHTS)
DECISION_MASK = (1 << DECISION_BITS) - 1

# COEFFICIENT WORD
CORRECTION_BITS = 10
CORRECTION_MIN = -512
CORRECTION_MAX = 511
GAIN_SHIFT = 40
GAIN_BITS = 14
OFFSET_SHIFT = 54
OFFSET_BITS = 10
PIXEL_MAX = 4095

# LINE CRC
WORD_BITS = 96
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF
CRC_BITS = 16


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def bit(value, index):
    return (value >> index) & 1


# COEFFICIENTS

def unpack_coefficient(word, cal_weights=CAL_WEIGHTS):
    corrections = [signed(word >> (CORRECTION_BITS * j), CORRECTION_BITS) for j in range(cal_weights)]
    gain = (word >> GAIN_SHIFT) & ((1 << GAIN_BITS) - 1)
    offset = signed(word >> OFFSET_SHIFT, OFFSET_BITS)
    return corrections, gain, offset


def pack_coefficient(corrections, gain, offset, unused=0, cal_weights=CAL_WEIGHTS):
    word = 0
    for j in range(cal_weights):
        word |= (corrections[j] & ((1 << CORRECTION_BITS) - 1)) << (CORRECTION_BITS * j)
    unused_mask = (1 << GAIN_SHIFT) - (1 << (CORRECTION_BITS * cal_weights))
    word |= (unused << (CORRECTION_BITS * cal_weights)) & unused_mask
    word |= (gain & ((1 << GAIN_BITS) - 1)) << GAIN_SHIFT
    word |= (offset & ((1 << OFFSET_BITS) - 1)) << OFFSET_SHIFT
    return word


def write_back(word, corrections, cal_weights=CAL_WEIGHTS):
    # Only the correction field is written, through the macro's bit mask.
    field_mask = (1 << (CORRECTION_BITS * cal_weights)) - 1
    field = 0
    for j in range(cal_weights):
        field |= (corrections[j] & ((1 << CORRECTION_BITS) - 1)) << (CORRECTION_BITS * j)
    return (word & ~field_mask) | field


# DATAPATH

def code(decisions, corrections, cal_weights=CAL_WEIGHTS):
    total = 0
    for i in range(DECISION_BITS):
        if bit(decisions, i):
            total += 4 * WEIGHTS[i]
    for j in range(cal_weights):
        if bit(decisions, 12 - j):
            total += corrections[j]
    return total


def pixel(reset_code, signal_code, row_sign, amplitude, gain, offset):
    x = signal_code - (reset_code - row_sign * amplitude) - 4 * offset
    y = x * gain
    return clamp((y + (1 << 14)) >> 15, 0, PIXEL_MAX)


def history_word(reset_code, reset_decisions, cal_weights=CAL_WEIGHTS):
    word = reset_code & 0xFFF
    for j in range(cal_weights):
        word |= bit(reset_decisions, 12 - j) << (12 + j)
    return word


def lms_error(reset_code, history, row_sign, amplitude):
    return signed((reset_code & 0xFFF) - (history & 0xFFF) - 2 * row_sign * amplitude, 12)


def lms_update(corrections, reset_code, reset_decisions, history, row_sign, amplitude,
               cal_weights=CAL_WEIGHTS):
    error_sign = sign(lms_error(reset_code, history, row_sign, amplitude))
    updated = list(corrections)
    for j in range(cal_weights):
        delta = bit(reset_decisions, 12 - j) - bit(history, 12 + j)
        if delta:
            updated[j] = clamp(updated[j] - error_sign * delta, CORRECTION_MIN, CORRECTION_MAX)
    return updated


# LINE CRC

def crc_serial(crc, value, width=WORD_BITS):
    for index in range(width - 1, -1, -1):
        feedback = bit(crc, CRC_BITS - 1) ^ bit(value, index)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_bytes_serial(data, crc=CRC_INIT):
    for byte in data:
        crc = crc_serial(crc, byte, 8)
    return crc


def crc_matrix(width=WORD_BITS):
    """Per next-state bit, the masks of current CRC bits and data bits that feed it."""
    # The register is linear over GF(2), so with a zero start each input bit
    # alone gives its column of the matrix.
    crc_masks = [0] * CRC_BITS
    data_masks = [0] * CRC_BITS
    for source in range(CRC_BITS):
        column = crc_serial(1 << source, 0, width)
        for target in range(CRC_BITS):
            if bit(column, target):
                crc_masks[target] |= 1 << source
    for source in range(width):
        column = crc_serial(0, 1 << source, width)
        for target in range(CRC_BITS):
            if bit(column, target):
                data_masks[target] |= 1 << source
    return crc_masks, data_masks


def parity(value):
    return bin(value).count("1") & 1


_MATRIX = {}


def crc_parallel(crc, value, width=WORD_BITS):
    if width not in _MATRIX:
        _MATRIX[width] = crc_matrix(width)
    crc_masks, data_masks = _MATRIX[width]
    result = 0
    for target in range(CRC_BITS):
        result |= (parity(crc & crc_masks[target]) ^ parity(value & data_masks[target])) << target
    return result


def line_crc(words):
    crc = CRC_INIT
    for word in words:
        crc = crc_parallel(crc, word)
    return crc


def line_crc_serial(words):
    crc = CRC_INIT
    for word in words:
        crc = crc_serial(crc, word)
    return crc


def crc_example():
    single = [1] + [0] * (PAIRS - 1)
    zero = [0] * PAIRS
    return line_crc(single), line_crc(zero)


# ROW SEQUENCER

class RowControl:
    def __init__(self):
        self.accepted = False
        self.row = 0
        self.sign = 1
        self.reads = [False] * PARTITIONS
        self.cal = [False] * PARTITIONS
        self.phase = 0
        self.first = False
        self.amplitude = 0


class Sequencer:
    def __init__(self, mispaired=False):
        self.row = 0
        self.count = 0
        self.pin = 1
        self.flips = []  # (time, sign after) of each row_sync's flip of the sign register
        self.converted = 1  # sign of the first row read after reset
        self.last_accepted = None
        self.read_previous = [False] * PARTITIONS
        self.first_pending = False
        self.overrun = False
        self.mispaired = mispaired  # sign of the current pin, to show the fault

    # The pins follow the sign register three edges late, so a row_sync sees a flip
    # only from a row_sync at least PIN_DELAY cycles before it.
    def pin_shown(self, time):
        shown = -self.flips[0][1] if self.flips else self.pin
        for flip_time, after in self.flips:
            if time - flip_time >= PIN_DELAY:
                shown = after
        return shown

    def sync(self, time, row_first, run, cal_en, mask, first_row, last_row, amplitude,
             bist=False):
        control = RowControl()
        self.row = 0 if row_first else (self.row + 1) & ((1 << ROW_BITS) - 1)
        control.row = self.row

        control.sign = self.pin if self.mispaired else self.converted
        self.converted = self.pin_shown(time)
        self.pin = -self.pin
        self.flips = self.flips[-3:] + [(time, self.pin)]

        if row_first:
            self.first_pending = True

        control.accepted = self.last_accepted is None or time - self.last_accepted >= ROW_CYCLES
        if control.accepted:
            self.last_accepted = time
        else:
            self.overrun = True

        in_window = first_row <= self.row <= last_row
        for p in range(PARTITIONS):
            reads = control.accepted and run and bit(mask, p) and not bist and in_window
            hist_valid = self.read_previous[p] and not row_first
            control.reads[p] = bool(reads)
            control.cal[p] = bool(cal_en and reads and hist_valid)
            self.read_previous[p] = bool(reads)

        control.phase = (self.count + self.count // 8) % 8
        if any(control.cal):
            self.count = (self.count + 1) % (1 << COUNT_BITS)

        control.amplitude = amplitude
        if any(control.reads):
            control.first = self.first_pending
            self.first_pending = False
        return control

    def row_register(self):
        return self.row | (self.count << 16)


# BLOCK

def unpack_answer(answer):
    return (answer & DECISION_MASK,
            (answer >> 13) & DECISION_MASK,
            (answer >> 26) & DECISION_MASK,
            (answer >> 39) & DECISION_MASK)


def column_index(partition, pair, lane):
    return 512 * partition + 2 * pair + lane


class Block:
    def __init__(self, coefficients, cal_weights=CAL_WEIGHTS, mispaired=False):
        assert len(coefficients) == COLUMNS
        self.cal_weights = cal_weights
        self.coefficients = list(coefficients)
        self.history = [0] * COLUMNS  # unknown after power-up, read only when valid
        self.sequencer = Sequencer(mispaired)
        self.col_err = 0

    def status(self):
        return int(self.sequencer.overrun) | (self.col_err << 4)

    def row_register(self):
        return self.sequencer.row_register()

    def read_column(self, column, reset, signal, control, calibrate):
        corrections, gain, offset = unpack_coefficient(self.coefficients[column], self.cal_weights)
        reset_code = code(reset, corrections, self.cal_weights)
        signal_code = code(signal, corrections, self.cal_weights)
        value = pixel(reset_code, signal_code, control.sign, control.amplitude, gain, offset)

        if calibrate:
            updated = lms_update(corrections, reset_code, reset, self.history[column],
                                 control.sign, control.amplitude, self.cal_weights)
            self.coefficients[column] = write_back(self.coefficients[column], updated,
                                                   self.cal_weights)

        self.history[column] = history_word(reset_code, reset, self.cal_weights)
        return value

    def row_sync(self, time, event, answers):
        """One row_sync at a cycle count; answers(p, k) gives the 52-bit col_data slice."""
        control = self.sequencer.sync(time, event["row_first"], event["run"],
                                      event["cal_en"], event["mask"], event["first_row"],
                                      event["last_row"], event["amplitude"])
        self.last_control = control
        if not any(control.reads):
            return []

        lanes = [[0] * PAIRS for _ in range(PARTITIONS)]
        for p in range(PARTITIONS):
            if not control.reads[p]:
                continue
            if bit(event.get("dropped", 0), p):
                self.col_err |= 1 << p
            for k in range(PAIRS):
                even_reset, even_signal, odd_reset, odd_signal = unpack_answer(answers(p, k))
                calibrate = control.cal[p] and k % 8 == control.phase
                even = self.read_column(column_index(p, k, 0), even_reset, even_signal,
                                        control, calibrate)
                odd = self.read_column(column_index(p, k, 1), odd_reset, odd_signal,
                                       control, calibrate)
                lanes[p][k] = even | (odd << 12)

        words = []
        for k in range(PAIRS):
            data = 0
            for p in range(PARTITIONS):
                data |= lanes[p][k] << (24 * p)
            words.append(data)
        crc = line_crc(words)

        sent = [(data, False, control.first and k == 0) for k, data in enumerate(words)]
        sent.append((crc, True, False))
        return sent


def expect_word(data, crc_flag, first_flag):
    return data | (int(crc_flag) << 96) | (int(first_flag) << 97)


def main(arguments):
    if arguments[:1] == ["crc"]:
        single, zero = crc_example()
        if (single, zero) != (line_crc_serial([1] + [0] * (PAIRS - 1)), line_crc_serial([0] * PAIRS)):
            print("serial and parallel CRC differ")
            return 1
        print("line of 256 words, word 0 = 0x%024x, others 0: CRC 0x%04x" % (1, single))
        print("line of 256 zero words: CRC 0x%04x" % zero)
        print("check, CRC-16 of ASCII 123456789 by bytes: 0x%04x" % crc_bytes_serial(b"123456789"))
        return 0
    print("usage: crb_model.py crc")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
