import os

import pytest

import srx_model as srx
from srx_model import (Chip, ModelError, Receiver, accumulate, excess, find_peak, fraction,
                       loop_correction, loop_decision, loop_error, loop_update, mag, mix, noise_step,
                       position, sat16, select_winner, sin_cos, threshold, NCO_TABLE)
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
RUN_NAMES = ["workload", "locked", "idle", "resets", "host", "frame_errors", "modes", "profile",
             "bist", "acquire", "windows", "afe_stopped"]


# NCO

def test_table_ends():
    assert NCO_TABLE[0] == 2
    assert NCO_TABLE[1] == 5
    assert NCO_TABLE[128] == 362
    assert NCO_TABLE[255] == 511
    assert len(NCO_TABLE) == 256


def test_quadrants():
    assert sin_cos(0) == (2, 511)
    assert sin_cos(1 << 22) == (511, -2)
    assert sin_cos(2 << 22) == (-2, -511)
    assert sin_cos(3 << 22) == (-511, 2)
    phase = (1 << 22) | (5 << 14) | 0x3FFF
    assert sin_cos(phase) == (NCO_TABLE[250], -NCO_TABLE[5])


def test_quadrant_symmetry():
    for i in range(256):
        first = sin_cos(i << 14)
        assert sin_cos((2 << 22) | (i << 14)) == (-first[0], -first[1])
        assert sin_cos((1 << 22) | (i << 14)) == (first[1], -first[0])


# MIXER AND ACCUMULATION

def test_sat16():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768


def test_mix_floor_and_saturation():
    assert mix(-1, 0, 5) == (-16, -1)
    assert mix(-2048, 0, 5) == (-32704, -128)
    assert mix(-2048, 0, 0) == (-32768, -4096)
    assert mix(2047, 0, 0) == (32767, 4094)


def test_accumulate():
    assert accumulate(None, 5, -7, True) == (5, -7)
    assert accumulate((100, 200), 5, -7, False) == (105, 193)
    assert accumulate((32000, -32000), 1000, -1000, False) == (32767, -32768)


# MAGNITUDE, THRESHOLD AND SCORE

def test_mag():
    assert mag(-32768, -32768) == 49152
    assert mag(-32768, 0) == 32768
    assert mag(0, -32768) == 32768
    assert mag(3, -4) == 5
    assert mag(-5, 5) == 7
    assert mag(0, 0) == 0


def test_threshold_with_k():
    assert threshold(256, 64, 8) == 384
    assert threshold(259, 5, 3) == 262
    assert threshold(100, 7, 0) == 100
    assert threshold(0, 65535, 15) == 245756
    assert excess(400, 256, 64, 8) == 16
    assert excess(384, 256, 64, 8) == 0
    assert excess(10, 256, 64, 8) == 0


def test_winner_select():
    assert select_winner({0: 10, 1: 30, 2: 30}, 5) == 1
    assert select_winner({3: 4096}, 4096) == 3
    assert select_winner({3: 4095}, 4096) is None
    assert select_winner({0: 0, 1: 0}, 0) is None
    assert select_winner({}, 0) is None


# PEAK AND CENTROID

def test_fraction():
    assert fraction(5, 5, 5) == 0
    assert fraction(0, 0, 0) == 0
    assert fraction(10, 20, 4) == -3
    assert fraction(4, 20, 10) == 3
    assert fraction(0, 10, 10) == 16
    assert fraction(10, 10, 0) == -16


def test_position():
    assert position(3, 5, 5, 5) == 96
    assert position(2, 10, 20, 4) == 61
    assert position(0, 10, 20, 4) == 0
    assert position(0, 0, 20, 10) == 5
    assert position(127, 0, 1, 0) == 4064


def test_peak_edges_and_ties():
    magnitudes = [0, 7, 7, 3] + [0] * 124
    assert find_peak(magnitudes, 0, 48) == (1, 0, 7, 7)
    magnitudes = [0] * 128
    magnitudes[47] = 50
    magnitudes[46] = 20
    magnitudes[48] = 90
    assert find_peak(magnitudes, 0, 48) == (47, 20, 50, 0)
    assert find_peak(magnitudes, 48, 128) == (48, 0, 90, 0)


# NOISE UPDATE

def test_noise_step():
    assert noise_step(256, 64, 120, 3) == (239, 73)
    assert noise_step(256, 64, 255, 3) == (255, 56)
    assert noise_step(100, 0, 100, 0) == (100, 0)


def test_noise_step_clamp():
    assert noise_step(65535, 65535, 200000, 0) == (65535, 65535)
    assert noise_step(0, 0, -10, 0) == (0, 10)


# SLOT LOOP

def test_loop_error():
    assert loop_error(100, 0, 0, 0) == 127
    assert loop_error(0, 0, 30, -40) == -127
    assert loop_error(60, 0, 40, 0) == 25
    assert loop_error(40, 0, 60, 0) == -25
    assert loop_error(0, 0, 0, 0) == 0


def test_loop_update():
    assert loop_update(0, 25, 64, 8) == (200, 7)
    assert loop_update(0, -25, 64, 8) == (-200, -8)
    assert loop_update((1 << 23) - 10, 127, 255, 255) == ((1 << 23) - 1, 127)
    assert loop_update(-(1 << 23), -1, 0, 1) == (-(1 << 23), -127)
    assert loop_update(0, 127, 255, 255) == (32385, 127)
    assert loop_update(32385, -127, 255, 255) == (0, -127)
    assert loop_update(0, -127, 255, 255) == (-32385, -127)


def test_loop_correction_before_clamp():
    assert loop_correction(32385, 127, 255) == 253
    assert loop_correction(0, -127, 255) == -127
    assert loop_correction(-32385, -127, 255) == -254
    assert loop_correction(-200, 0, 64) == -1


def test_loop_decisions():
    assert loop_decision(100, 1000, 4, 2, 2, 25, 0, 64, 8) == ("tracking", 93, 200)
    assert loop_decision(3, 1000, 4, 2, 2, 25, 0, 64, 8) == ("tracking", 996, 200)
    assert loop_decision(995, 1000, 4, 2, 2, -25, 0, 64, 8) == ("tracking", 3, -200)
    assert loop_decision(100, 1000, 4, 3, 2, 25, 40, 64, 8) == ("hop", 100, 40)
    assert loop_decision(100, 1000, 4, 3, None, 0, 40, 64, 8) == ("hop", 100, 40)
    assert loop_decision(900, 1000, 4, None, 2, 25, 40, 64, 8) == ("acquisition", 156, 40)
    assert loop_decision(100, 1000, 15, None, None, 0, 0, 64, 8) == ("acquisition", 60, 0)


# RECEIVER

def receive(frames):
    receiver = Receiver()
    return [receiver.take(frame) for frame in frames]


def test_discard_until_first_marker():
    result = receive([0, 0, 1, 0, 0])
    assert [electrode for electrode, _, _ in result] == [None, None, 0, 1, 2]
    assert not any(error for _, _, error in result)


def test_marker_on_time():
    result = receive([1] + [0] * 127 + [1, 0])
    assert [electrode for electrode, _, _ in result[-3:]] == [127, 0, 1]
    assert not any(error for _, _, error in result)
    assert result[-2][1] is False


def test_early_marker():
    result = receive([1] + [0] * 59 + [1, 0])
    assert result[60] == (0, True, True)
    assert result[61] == (1, False, False)


def test_marker_at_count_one():
    result = receive([1, 1, 0, 0, 1, 0])
    assert result[1] == (None, False, True)
    assert result[2] == (None, False, False)
    assert result[3] == (None, False, False)
    assert result[4] == (0, True, False)
    assert result[5] == (1, False, False)


def test_missing_marker_not_checked():
    result = receive([1] + [0] * 130)
    assert [electrode for electrode, _, _ in result[126:]] == [126, 127, 0, 1, 2]
    assert not any(error for _, _, error in result)


# CHIP

def small_setup(tip_frames=2, ring_frames=1, period=1000, tip_start=0, ctrl=0, steps=(0,) * 4):
    setup = [(srx.BURST_PERIOD, period), (srx.TIP_START, tip_start),
             (srx.WINDOW, tip_frames | (ring_frames << 4))]
    setup += [(srx.NCO_STEP0 + h, step) for h, step in enumerate(steps)]
    setup.append((srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN | ctrl))
    return setup


def frames_from(first_electrode, count):
    return [(1, int((first_electrode + n) % 128 == 0), 100) for n in range(count)]


def test_reset_values():
    chip = Chip()
    assert chip.peek(srx.ID) == 0x53520104
    assert chip.peek(srx.STATUS) == srx.STATUS_NOISE_VALID
    assert chip.peek(srx.HYP_ENABLE) == 0xF
    assert chip.peek(srx.NOISE_INIT) == 0x01000040
    assert chip.peek(srx.WINDOW) == 0x11
    assert chip.peek(srx.LOOP_GAIN) == 0x0840
    assert chip.peek(srx.IRQ_ENABLE) == 1
    assert chip.peek(srx.BURST_PERIOD) == 0x0C00


def test_register_access():
    chip = Chip()
    chip.write(srx.CTRL, 0xFFFFFFDF)
    assert chip.peek(srx.CTRL) == 0x775F
    chip.write(srx.WINDOW, 0xFFFFFFFF)
    assert chip.peek(srx.WINDOW) == 0xFFFF00FF
    chip.write(srx.ID, 0)
    chip.write(srx.LOOP_STATE, 0xFFFFFFFF)
    assert chip.peek(srx.ID) == 0x53520104
    assert chip.peek(srx.LOOP_STATE) == 0
    with pytest.raises(ModelError):
        chip.write(srx.CTRL, srx.CTRL_BIST_START)


def test_profile_address_wraps():
    chip = Chip()
    chip.profile = list(range(256))
    chip.write(srx.PROFILE_ADDR, 0xFE)
    assert [chip.read(srx.PROFILE_DATA) for _ in range(3)] == [0xFE, 0xFF, 0]
    assert chip.peek(srx.PROFILE_ADDR) == 1


def test_report_fifo_drops():
    chip = Chip()
    chip.reading_off()
    for n in range(10):
        chip.push_report(n)
    assert chip.peek(srx.ERRORS) == 2 << 24
    status = chip.peek(srx.STATUS)
    assert status & srx.STATUS_REPORT_FULL
    assert (status >> srx.STATUS_REPORT_COUNT_SHIFT) & 0xF == 8
    assert chip.peek(srx.IRQ_STATUS) == srx.IRQ_REPORT | srx.IRQ_DROP
    chip.write(srx.IRQ_STATUS, 0xFF)
    assert chip.peek(srx.IRQ_STATUS) == srx.IRQ_REPORT
    chip.reading_on()
    assert [report for _, report in chip.delivered] == list(range(8))
    chip.write(srx.ERRORS, 0)
    assert chip.peek(srx.ERRORS) == 0


def test_frame_errors_count_and_flag():
    chip = Chip(small_setup())
    for word in frames_from(100, 28 + 200):
        chip.word(*word)
    assert chip.burst is not None
    chip.word(1, 1, 100)
    assert chip.burst.invalid
    assert chip.peek(srx.ERRORS) == 1
    assert chip.peek(srx.IRQ_STATUS) == srx.IRQ_FRAME


def test_first_pass_restarts_on_early_marker():
    chip = Chip(small_setup())
    words = frames_from(100, 28) + frames_from(0, 40) + frames_from(0, 300)
    for word in words:
        chip.word(*word)
    memory = chip.accumulators[0]
    product = (100 * 511) >> 5
    assert memory[100] == (product, (100 * 2) >> 5)
    assert memory[10][0] == 2 * product
    assert chip.bursts[0].invalid
    assert chip.peek(srx.ERRORS) == 1


def test_ring_window_after_offset():
    setup = small_setup(tip_frames=1, ring_frames=2, period=800)
    setup.insert(3, (srx.WINDOW, 1 | (2 << 4) | (100 << 16)))
    chip = Chip(setup)
    for word in frames_from(120, 8 + 128 + 100):
        chip.word(*word)
    burst = chip.bursts[0]
    assert burst.tip_end_index == 8 + 127
    assert chip.accumulators[0][0x80 | 100] is None
    chip.word(1, 0, 100)
    assert chip.accumulators[0][0x80 | 100] == ((100 * 511) >> 5, (100 * 2) >> 5)
    for word in frames_from(101, 254):
        chip.word(*word)
    assert burst.ring_last_index is None
    chip.word(1, 0, 100)
    assert burst.ring_last_index == 8 + 128 + 100 + 255
    assert chip.burst is None


def test_pen_delay_moves_later_bursts():
    pen = gen_cases.Pen(1, 100, 1000, 1, 1, delays={2: 250, 4: -300})
    assert [pen.burst_start(b) for b in range(5)] == [100, 1100, 2350, 3350, 3800]
    assert pen.level(2349, 20) == 0.0
    assert pen.level(2350 + 20, 20) != 0.0
    assert pen.level(3800 - 1, 20) == 0.0
    assert pen.level(3800 + 20, 20) != 0.0


def test_window_timing_and_burst_numbers():
    chip = Chip(small_setup(period=600, tip_start=5))
    for word in frames_from(120, 8 + 1250):
        chip.word(*word)
    opens = [burst.open_index for burst in chip.bursts]
    assert opens == [8 + 5, 8 + 5 + 600, 8 + 5 + 1200]
    assert [burst.number for burst in chip.bursts] == [0, 1, 2]
    assert [burst.bank for burst in chip.bursts] == [0, 1, 0]
    assert chip.peek(srx.BURST_COUNT) == 2


def test_streaming_reset_needs_quiet_words():
    chip = Chip(small_setup())
    chip.word(1, 1, 0)
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN | srx.CTRL_AFE_RESET, streaming=True)
    with pytest.raises(ModelError):
        chip.word(1, 0, 0)


def run_words(chip, words):
    for word in words:
        chip.word(*word)


def release_datapath(chip, ctrl=0):
    go = srx.CTRL_RUN | srx.CTRL_AFE_RUN | ctrl
    chip.write(srx.CTRL, go | srx.CTRL_DP_RESET)
    chip.write(srx.CTRL, go)


def test_unlisted_step_register():
    chip = Chip()
    chip.write(srx.NCO_STEP0 + 3, 0xFFFFFFFF)
    chip.write(0x1B, 0x123)
    chip.write(srx.HYP_ENABLE, 0xFF)
    assert chip.peek(srx.NCO_STEP0 + 3) == 0xFFFFFF
    assert chip.peek(0x1B) == 0
    assert chip.peek(srx.HYP_ENABLE) == 0xF


def test_burst_before_noise_valid_has_no_winner():
    chip = Chip(small_setup())
    release_datapath(chip)
    assert not chip.peek(srx.STATUS) & srx.STATUS_NOISE_VALID
    run_words(chip, frames_from(0, 1000 + 128 + 384 + 400))
    first, second = chip.bursts
    assert first.open_index == 0 and first.before_noise
    assert first.winner is None and first.decision == "acquisition"
    assert first.scores[0] > 4096
    assert second.open_index == 1000 + 128 and second.winner == 0
    assert chip.peek(srx.STATUS) & srx.STATUS_NOISE_VALID
    (_, report), = chip.delivered
    assert report >> 62 & 1 == 0
    assert chip.peek(srx.TIP_START) == 128


def test_burst_while_noise_valid_rises_is_refused():
    chip = Chip(small_setup())
    release_datapath(chip)
    run_words(chip, [(1, 0, 100)] * 170)
    with pytest.raises(ModelError):
        chip.word(1, 1, 100)


def test_paused_event_settles_the_noise_map():
    chip = Chip(small_setup())
    release_datapath(chip)
    run_words(chip, [(1, 0, 100)] * 10)
    chip.apply(srx.OP_READ, srx.ID)
    assert chip.read(srx.STATUS) & srx.STATUS_NOISE_VALID
    run_words(chip, frames_from(0, 1))
    assert not chip.bursts[0].before_noise


def test_timer_restarts_after_receiver_reset():
    chip = Chip(small_setup(tip_start=5))
    run_words(chip, frames_from(120, 8 + 400))
    go = srx.CTRL_RUN | srx.CTRL_AFE_RUN
    chip.write(srx.CTRL, go | srx.CTRL_AFE_RESET)
    run_words(chip, frames_from(0, 10))
    chip.write(srx.CTRL, go)
    release = chip.index
    run_words(chip, frames_from(100, 28 + 10))
    assert [burst.open_index for burst in chip.bursts] == [8 + 5, release + 28 + 5]


def test_timer_holds_while_run_is_low():
    chip = Chip(small_setup(tip_start=5))
    run_words(chip, frames_from(120, 8 + 400))
    chip.write(srx.CTRL, srx.CTRL_AFE_RUN)
    run_words(chip, frames_from(0, 50))
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN)
    start = chip.index
    run_words(chip, frames_from(50, 10))
    assert [burst.open_index for burst in chip.bursts] == [8 + 5, start + 5]


def test_words_refused_while_afe_stopped():
    chip = Chip(small_setup(tip_start=500))
    run_words(chip, frames_from(120, 20))
    chip.write(srx.CTRL, srx.CTRL_RUN)
    with pytest.raises(ModelError):
        chip.word(1, 0, 100)


def test_words_ignored_while_afe_run_is_low():
    chip = Chip(small_setup(tip_start=5))
    chip.apply(srx.OP_AFE_FREE, data=1)
    run_words(chip, frames_from(120, 8 + 400))
    chip.write(srx.CTRL, srx.CTRL_RUN)
    run_words(chip, frames_from(16, 600) + [(1, 1, 0), (1, 1, 0), (0, 1, 0)])
    assert len(chip.bursts) == 1 and chip.errors_frame == 0
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN)
    wake = chip.index
    run_words(chip, frames_from(100, 28 + 10))
    assert [burst.open_index for burst in chip.bursts] == [8 + 5, wake + 28 + 5]
    assert chip.errors_frame == 0


def test_afe_run_restarts_reception():
    chip = Chip(small_setup(tip_start=500))
    run_words(chip, frames_from(120, 8 + 300))
    chip.write(srx.CTRL, srx.CTRL_RUN)
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN)
    wake = chip.index
    run_words(chip, frames_from(80, 48 + 501))
    assert [burst.open_index for burst in chip.bursts] == [wake + 48 + 500]
    assert chip.errors_frame == 0


def test_afe_run_in_a_burst_is_refused():
    chip = Chip(small_setup(tip_start=5))
    run_words(chip, frames_from(120, 8 + 50))
    with pytest.raises(ModelError):
        chip.write(srx.CTRL, srx.CTRL_RUN)


def test_status_fields_and_datapath_reset():
    locked = srx.CTRL_LOCKED | (2 << srx.CTRL_LOCK_HYP_SHIFT)
    chip = Chip(small_setup(tip_frames=2, period=900, tip_start=20, ctrl=locked))
    run_words(chip, frames_from(0, 2560))
    assert [burst.decision for burst in chip.bursts] == ["hop", "tracking", "tracking"]
    status = chip.read(srx.STATUS)
    assert status & srx.STATUS_TRACKING
    assert status & (srx.STATUS_WINNER_VALID | 7 << srx.STATUS_WINNER_SHIFT) == \
        srx.STATUS_WINNER_VALID | 2 << srx.STATUS_WINNER_SHIFT
    assert status >> srx.STATUS_PROFILE_BURST_SHIFT == 2
    chip.write(srx.TIP_START, 33)
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN | locked | srx.CTRL_DP_RESET)
    assert chip.read(srx.STATUS) == 0
    assert chip.read(srx.BURST_COUNT) == 0
    assert chip.read(srx.TIP_START) == 33
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN | srx.CTRL_LOCKED | (5 << srx.CTRL_LOCK_HYP_SHIFT))
    run_words(chip, frames_from(0, 1000))
    assert chip.read(srx.STATUS) & ~srx.STATUS_NOISE_VALID == 0
    assert chip.bursts[-1].number == 0 and chip.bursts[-1].enables == []


def test_hold_active_through_datapath_reset():
    chip = Chip(small_setup())
    go = srx.CTRL_RUN | srx.CTRL_AFE_RUN
    chip.write(srx.CTRL, go | srx.CTRL_DP_RESET | srx.CTRL_PROFILE_HOLD)
    assert not chip.read(srx.STATUS) & srx.STATUS_HOLD_ACTIVE
    chip.write(srx.CTRL, go | srx.CTRL_PROFILE_HOLD)
    chip.settle()
    assert chip.read(srx.STATUS) & srx.STATUS_HOLD_ACTIVE
    run_words(chip, frames_from(0, 1000))
    assert chip.bursts[0].winner == 0
    assert chip.profile == [None] * 256
    assert chip.read(srx.STATUS) >> srx.STATUS_PROFILE_BURST_SHIFT == 0


def test_profile_read_while_datapath_reset_is_held():
    chip = Chip()
    chip.profile = list(range(256))
    chip.write(srx.PROFILE_ADDR, 7)
    chip.write(srx.CTRL, srx.CTRL_DP_RESET)
    assert chip.read(srx.PROFILE_DATA) == 0
    assert chip.peek(srx.PROFILE_ADDR) == 7
    chip.write(srx.CTRL, 0)
    assert chip.read(srx.PROFILE_DATA) == 7
    assert chip.peek(srx.PROFILE_ADDR) == 8


def test_lock_hyp_beyond_num_hyp():
    locked = srx.CTRL_LOCKED | (4 << srx.CTRL_LOCK_HYP_SHIFT)
    chip = Chip(small_setup(tip_frames=2, period=900, tip_start=20))
    run_words(chip, frames_from(0, 1700))
    assert [burst.winner for burst in chip.bursts] == [0, 0]
    chip.write(srx.CTRL, srx.CTRL_RUN | srx.CTRL_AFE_RUN | locked)
    assert chip.peek(srx.CTRL) >> srx.CTRL_LOCK_HYP_SHIFT & 7 == 4
    run_words(chip, frames_from(1700 % 128, 900))
    beyond = chip.bursts[-1]
    assert beyond.enables == [] and beyond.winner is None and beyond.report is None
    assert beyond.decision == "acquisition" and beyond.error == 0
    assert chip.peek(srx.TIP_START) == 20 + 2 * 64


def test_burst_overlapped_by_bist_keeps_its_loop_error():
    chip = Chip(small_setup(tip_frames=2, period=900, tip_start=20))
    for n, (valid, frame, _) in enumerate(frames_from(0, 3 * 900)):
        if n == 2 * 900 + 20 + 100:
            chip.apply(srx.OP_BIST)
        phase = (n - 20) % 900
        chip.word(valid, frame, 400 if 128 <= phase < 256 else 100)
    tracked, overlapped = chip.bursts[1], chip.bursts[2]
    assert tracked.decision == "tracking" and tracked.error == overlapped.error < 0
    assert overlapped.bist_hit and overlapped.decision == "acquisition"
    assert chip.peek(srx.LOOP_STATE) & 0xFF == overlapped.error & 0xFF
    assert chip.peek(srx.LOOP_STATE) >> 8 == tracked.integrator & 0xFFFFFF


def test_fast_run_counts_drops_within_a_range():
    assert srx.fast_drops(32) == (4, 16)
    assert srx.fast_event_data(32) == 0x10040020
    chip = Chip(small_setup(tip_frames=1, ring_frames=2, period=800))
    run_words(chip, frames_from(120, 8 + 128 + 130))
    burst = chip.burst
    chip.apply(srx.OP_AFE_FAST, data=srx.fast_event_data(32))
    assert burst.invalid and chip.peek(srx.IRQ_STATUS) & srx.IRQ_OVERFLOW
    assert chip.peek(srx.ERRORS) >> 12 & 0xFFF == 4
    with pytest.raises(ModelError):
        chip.read(srx.ERRORS)
    chip.word(1, 0, 0)
    with pytest.raises(ModelError):
        chip.word(1, 0, 100)


def test_fast_run_refuses_a_marker_or_a_second_run():
    chip = Chip(small_setup(tip_frames=1, ring_frames=2, period=800, tip_start=500))
    run_words(chip, frames_from(120, 20))
    chip.apply(srx.OP_AFE_FAST, data=srx.fast_event_data(32))
    with pytest.raises(ModelError):
        chip.apply(srx.OP_AFE_FAST, data=srx.fast_event_data(32))
    with pytest.raises(ModelError):
        chip.word(1, 1, 0)
    with pytest.raises(ModelError):
        Chip().apply(srx.OP_AFE_FAST, data=32)


# GENERATED CASES

@pytest.mark.parametrize("name", RUN_NAMES)
def test_case_matches_model(name):
    folder = os.path.join(CASES, name)
    assert os.path.isdir(folder), "run model/gen_cases.py to build %s" % folder
    setup, stream, events, reports, final = srx.read_case(folder)
    chip = srx.run(setup, stream, events)
    assert [report for _, report in chip.delivered] == reports
    values = chip.final_values()
    for address, mask, data in final:
        value = chip.peek(address) if address == srx.PROFILE_DATA else values[address]
        assert value & mask == data, "%s: 0x%08X" % (srx.REGISTER_NAMES[address], value)
    assert len(stream) <= 60000 and len(events) < 256 and len(reports) <= 256
