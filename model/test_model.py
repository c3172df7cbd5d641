import binascii
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import converge
import crb_model as model


# LINE CRC

def test_crc_check_value():
    assert model.crc_bytes_serial(b"123456789") == 0x29B1


def test_crc_parallel_matches_serial():
    rng = random.Random(1)
    for _ in range(2000):
        crc = rng.getrandbits(16)
        word = rng.getrandbits(96)
        assert model.crc_parallel(crc, word) == model.crc_serial(crc, word)
    words = [rng.getrandbits(96) for _ in range(model.PAIRS)]
    assert model.line_crc(words) == model.line_crc_serial(words)


def test_crc_matrix_is_linear_in_every_input():
    crc_masks, data_masks = model.crc_matrix()
    for target in range(16):
        assert crc_masks[target] and data_masks[target]
    assert model.crc_parallel(0, 0) == 0


def test_crc_line_equals_byte_stream():
    # Bit 95 first and no reflection make a word the same as its 12 bytes sent
    # most significant first, which the library CRC-CCITT checks independently.
    rng = random.Random(2)
    words = [rng.getrandbits(96) for _ in range(model.PAIRS)]
    stream = b"".join(w.to_bytes(12, "big") for w in words)
    assert model.line_crc(words) == binascii.crc_hqx(stream, 0xFFFF)
    single, zero = model.crc_example()
    assert single == binascii.crc_hqx((1).to_bytes(12, "big") + bytes(12 * 255), 0xFFFF)
    assert zero == binascii.crc_hqx(bytes(12 * 256), 0xFFFF)


# CODES AND PIXELS

# Worked by hand for three calibrated weights
def test_code_by_hand():
    corrections = [5, -3, 7]
    assert model.code((1 << 12) | 1, corrections, cal_weights=3) == 4 * 1801 + 5
    reset = (1 << 10) | (1 << 3)
    signal = (1 << 12) | (1 << 9) | 1
    assert model.code(reset, corrections, cal_weights=3) == 2343
    assert model.code(signal, corrections, cal_weights=3) == 8489
    # x = 8489 - (2343 + 96) + 12 = 6062, and 6062 * 9000 / 2^15 = 1664.98
    assert model.pixel(2343, 8489, -1, 96, 9000, -3) == 1665


def test_pixel_rounding_and_clamp():
    assert model.pixel(0, 2, 1, 0, 8192, 0) == 1
    assert model.pixel(0, 1, 1, 0, 8192, 0) == 0
    assert model.pixel(100, 0, 1, 0, 8192, 0) == 0
    assert model.pixel(0, 16408, 1, 0, 16383, 0) == 4095


def test_coefficient_fields():
    word = model.pack_coefficient([-512, 511, -1], 12345, -7, unused=0x3FF, cal_weights=3)
    assert model.unpack_coefficient(word, cal_weights=3) == ([-512, 511, -1], 12345, -7)
    assert (word >> 30) & 0x3FF == 0x3FF
    written = model.write_back(word, [3, -4, 0], cal_weights=3)
    assert model.unpack_coefficient(written, cal_weights=3) == ([3, -4, 0], 12345, -7)
    assert written >> 30 == word >> 30


# CALIBRATION

def test_lms_step_by_hand():
    reset = (1 << 10) | (1 << 4)
    reset_code = model.code(reset, [0, 0, 0], cal_weights=3)
    history = model.history_word(2300, 0b1101011100, cal_weights=3)
    assert model.lms_error(reset_code, history, 1, 24) == 16
    assert model.lms_update([0, 0, 0], reset_code, reset, history, 1, 24, cal_weights=3) == [0, 0, -1]
    assert model.lms_update([0, 0, 0], reset_code, reset, history, 1, 40, cal_weights=3) == [0, 0, 1]
    assert model.lms_update([0, 0, 0], reset_code, reset, history, 1, 32, cal_weights=3) == [0, 0, 0]


def test_lms_error_wraps_and_saturates():
    assert model.lms_error(4096 + 16, 0xFF0, 1, 0) == 32
    history = model.history_word(0, 0, cal_weights=3)
    assert model.lms_update([0, 0, -512], 8, 1 << 10, history, 1, 0, cal_weights=3) == [0, 0, -512]
    assert model.lms_update([0, 0, 511], -8, 1 << 10, history, 1, 0, cal_weights=3) == [0, 0, 511]


def test_lms_converges_only_when_paired():
    checkpoints = [0, 2500]
    paired = converge.run(2500, 16, 64, 3, 3, 96, False, checkpoints)
    mispaired = converge.run(2500, 16, 64, 3, 3, 96, True, checkpoints)
    start = paired[0][1][0]
    good = paired[-1][1][0]
    bad = mispaired[-1][1][0]
    for j in range(3):
        assert good[j] < start[j] / 2
        assert bad[j] > start[j]


# ROW SEQUENCER

def sync(sequencer, time, row_first=0, mask=0xF):
    return sequencer.sync(time, row_first, 1, 1, mask, 0, 2047, 96)


def test_sequencer_accepts_after_a_full_row():
    sequencer = model.Sequencer()
    first = sync(sequencer, 0, row_first=1)
    early = sync(sequencer, 287)
    late = sync(sequencer, 288)
    assert first.accepted and not early.accepted and late.accepted
    assert sequencer.overrun
    assert [first.row, early.row, late.row] == [0, 1, 2]
    assert [first.sign, early.sign, late.sign] == [1, 1, -1]
    assert not any(late.cal)


def test_sequencer_history_and_phase():
    sequencer = model.Sequencer()
    rows = [sync(sequencer, 288 * i, row_first=int(i == 0)) for i in range(20)]
    assert not any(rows[0].cal) and all(rows[1].cal)
    assert [r.phase for r in rows[1:18]] == [0, 1, 2, 3, 4, 5, 6, 7, 1, 2, 3, 4, 5, 6, 7, 0, 2]
    assert [r.sign for r in rows[:5]] == [1, 1, -1, 1, -1]
    assert rows[0].first and not rows[1].first
    masked = sync(sequencer, 288 * 20, mask=0x1)
    opened = sync(sequencer, 288 * 21)
    assert masked.cal == [True, False, False, False]
    assert opened.cal == [True, False, False, False]
    restart = sync(sequencer, 288 * 22, row_first=1)
    assert restart.row == 0 and restart.first and not any(restart.cal)


# DITHER SIGN AFTER CLOSE ROW SYNCS

def sign_of_next_row(gap):
    sequencer = model.Sequencer()
    for time in (0, 288, 288 + gap):
        sequencer.sync(time, False, True, True, 0xF, 0, 1087, 255)
    return sequencer.sync(576, False, True, True, 0xF, 0, 1087, 255).sign


def test_close_row_sync_takes_the_sign_on_the_pins():
    # The pins show row_sync A's flip from four cycles after A on, so a row_sync B
    # closer than that converts its row with the sign from before A.
    before_a = -1
    for gap in (1, 2, 3):
        assert sign_of_next_row(gap) == before_a
    for gap in (4, 5, 100):
        assert sign_of_next_row(gap) == -before_a
