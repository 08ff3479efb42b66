"""Sample-level reference model of the Tortona-SRX stylus receiver."""

import math
import os

NUM_HYP = 4
ELECTRODES = 128
PHASE_MASK = (1 << 24) - 1
REPORT_FIFO_DEPTH = 8
NOISE_HALVES = 6

# Stream words after a DP_RESET release by which the noise map initialisation
# (384 core cycles) has surely finished, and before which it surely has not.
# A tip window that opens between the two has no defined winner.
NOISE_INIT_WORDS = 200
NOISE_INIT_EARLY_WORDS = 160

# Stream words after the last ring sample by which the report, the profile
# snapshot and the loop decision have certainly been made (640 cycles and a
# margin). Host actions that would see them half done are refused in this band.
DETECTOR_WORDS = 330

# Stream words after a ring end by which the noise update is also done.
NOISE_UPDATE_WORDS = 200

# A streaming write (op 0x80) is taken to land within this many stream words
# after its index, so the words of that band must not depend on where it lands.
STREAMING_WRITE_WORDS = 512

# Words after a chip reset event that may still reach the receiver during the
# reset pulse. None of them may carry a marker.
CHIP_RESET_WORDS = 16

# Least and most words that the receiver FIFO drops of a run of words sent at
# twice the word rate, as words taken below this many words under half the run
# and at most half the run: the FIFO holds eight, pops come at most every second
# cycle, and a few words sit in the capture register and the pointer crossing.
FAST_DROP_MARGIN = 12

# REGISTERS
ID = 0x00
CTRL = 0x01
HYP_ENABLE = 0x02
STATUS = 0x03
IRQ_STATUS = 0x04
IRQ_ENABLE = 0x05
ERRORS = 0x06
BIST_RESULT = 0x07
ROWS = 0x08
PRODUCT_SHIFT = 0x09
NOISE_PARAM = 0x0A
NOISE_INIT = 0x0B
SCORE_MIN = 0x0C
BURST_PERIOD = 0x0D
TIP_START = 0x0E
WINDOW = 0x0F
LOOP_GAIN = 0x10
LOOP_STATE = 0x11
BURST_COUNT = 0x12
REPORT_HI = 0x13
REPORT_LO = 0x14
PROFILE_ADDR = 0x15
PROFILE_DATA = 0x16
NCO_STEP0 = 0x17

REGISTER_NAMES = {
    ID: "ID", CTRL: "CTRL", HYP_ENABLE: "HYP_ENABLE", STATUS: "STATUS",
    IRQ_STATUS: "IRQ_STATUS", IRQ_ENABLE: "IRQ_ENABLE", ERRORS: "ERRORS",
    BIST_RESULT: "BIST_RESULT", ROWS: "ROWS", PRODUCT_SHIFT: "PRODUCT_SHIFT",
    NOISE_PARAM: "NOISE_PARAM", NOISE_INIT: "NOISE_INIT", SCORE_MIN: "SCORE_MIN",
    BURST_PERIOD: "BURST_PERIOD", TIP_START: "TIP_START", WINDOW: "WINDOW",
    LOOP_GAIN: "LOOP_GAIN", LOOP_STATE: "LOOP_STATE", BURST_COUNT: "BURST_COUNT",
    REPORT_HI: "REPORT_HI", REPORT_LO: "REPORT_LO", PROFILE_ADDR: "PROFILE_ADDR",
    PROFILE_DATA: "PROFILE_DATA",
}
for _h in range(NUM_HYP):
    REGISTER_NAMES[NCO_STEP0 + _h] = "NCO_STEP%d" % _h

ID_VALUE = 0x53520100 | NUM_HYP

RESET_VALUES = {
    CTRL: 0x00000000,
    HYP_ENABLE: (1 << NUM_HYP) - 1,
    IRQ_ENABLE: 0x00000001,
    ROWS: 0x00000030,
    PRODUCT_SHIFT: 0x00000005,
    NOISE_PARAM: 0x00000038,
    NOISE_INIT: 0x01000040,
    SCORE_MIN: 0x00001000,
    BURST_PERIOD: 0x00000C00,
    TIP_START: 0x00000000,
    WINDOW: 0x00000011,
    LOOP_GAIN: 0x00000840,
    PROFILE_ADDR: 0x00000000,
}
for _h in range(NUM_HYP):
    RESET_VALUES[NCO_STEP0 + _h] = 0

WRITE_MASKS = {
    CTRL: 0x0000775F,
    HYP_ENABLE: (1 << NUM_HYP) - 1,
    IRQ_ENABLE: 0x0000001F,
    ROWS: 0x0000007F,
    PRODUCT_SHIFT: 0x00000007,
    NOISE_PARAM: 0x0000007F,
    NOISE_INIT: 0xFFFFFFFF,
    SCORE_MIN: 0x00FFFFFF,
    BURST_PERIOD: 0x0000FFFF,
    TIP_START: 0x0000FFFF,
    WINDOW: 0xFFFF00FF,
    LOOP_GAIN: 0x0000FFFF,
    PROFILE_ADDR: 0x000000FF,
}
for _h in range(NUM_HYP):
    WRITE_MASKS[NCO_STEP0 + _h] = 0x00FFFFFF

# CTRL fields
CTRL_RUN = 1 << 0
CTRL_AFE_RUN = 1 << 1
CTRL_LOCKED = 1 << 2
CTRL_DP_RESET = 1 << 3
CTRL_AFE_RESET = 1 << 4
CTRL_BIST_START = 1 << 5
CTRL_PROFILE_HOLD = 1 << 6
CTRL_LOCK_HYP_SHIFT = 8

# STATUS fields
STATUS_REPORT_READY = 1 << 0
STATUS_REPORT_FULL = 1 << 1
STATUS_NOISE_VALID = 1 << 2
STATUS_BIST_BUSY = 1 << 3
STATUS_BIST_DONE = 1 << 4
STATUS_BIST_FAIL = 1 << 5
STATUS_HOLD_ACTIVE = 1 << 6
STATUS_TRACKING = 1 << 7
STATUS_WINNER_SHIFT = 8
STATUS_WINNER_VALID = 1 << 11
STATUS_REPORT_COUNT_SHIFT = 12
STATUS_PROFILE_BURST_SHIFT = 16

# IRQ_STATUS bits
IRQ_REPORT = 1 << 0
IRQ_DROP = 1 << 1
IRQ_FRAME = 1 << 2
IRQ_OVERFLOW = 1 << 3
IRQ_BIST = 1 << 4

# EVENT OPS
OP_WRITE = 0x00
OP_READING_OFF = 0x01
OP_READING_ON = 0x02
OP_CHIP_RESET = 0x03
OP_READ = 0x04
OP_BIST = 0x05
OP_LATENCY = 0x06
OP_AFE_FREE = 0x07
OP_AFE_FAST = 0x08
OP_STREAMING_WRITE = 0x80
OP_END = 0xFF

PAUSED_OPS = (OP_WRITE, OP_CHIP_RESET, OP_READ, OP_BIST, OP_AFE_FREE, OP_AFE_FAST)

# Registers whose value the detector changes after the tip window, so a host
# read must not land while it is at work.
DETECTOR_REGISTERS = (STATUS, IRQ_STATUS, ERRORS, TIP_START, LOOP_STATE,
                      REPORT_HI, REPORT_LO)

# Settings that the detector and the noise update use after the windows close.
DETECTOR_SETTINGS = (ROWS, NOISE_PARAM, SCORE_MIN, LOOP_GAIN, BURST_PERIOD,
                     WINDOW, PRODUCT_SHIFT) + tuple(NCO_STEP0 + h for h in range(NUM_HYP))


class ModelError(Exception):
    """A scenario that the specification leaves open or the bench cannot play."""


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def mag(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def _quarter_wave():
    return [int(math.floor(511 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5))
            for i in range(256)]


NCO_TABLE = _quarter_wave()


def sin_cos(phase):
    quadrant = (phase >> 22) & 3
    i = (phase >> 14) & 0xFF
    near = NCO_TABLE[i]
    far = NCO_TABLE[255 - i]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


def mix(sample, phase, shift):
    sine, cosine = sin_cos(phase)
    return sat16((sample * cosine) >> shift), sat16((sample * sine) >> shift)


def accumulate(word, product_i, product_q, first):
    if first:
        return product_i, product_q
    return sat16(word[0] + product_i), sat16(word[1] + product_q)


def threshold(mean, spread, k):
    return mean + ((spread * k) >> 2)


def excess(magnitude, mean, spread, k):
    return max(0, magnitude - threshold(mean, spread, k))


def fraction(m_left, m_peak, m_right):
    num = m_right - m_left
    den = 2 * m_peak - m_left - m_right
    if den == 0:
        return 0
    step = (16 * abs(num)) // den
    return -step if num < 0 else step


def position(peak_offset, m_left, m_peak, m_right):
    return clamp(32 * peak_offset + fraction(m_left, m_peak, m_right), 0, 4095)


def find_peak(magnitudes, first, end):
    peak = first
    for e in range(first + 1, end):
        if magnitudes[e] > magnitudes[peak]:
            peak = e
    m_left = magnitudes[peak - 1] if peak - 1 >= first else 0
    m_right = magnitudes[peak + 1] if peak + 1 < end else 0
    return peak, m_left, magnitudes[peak], m_right


def axis_position(magnitudes, first, end):
    peak, m_left, m_peak, m_right = find_peak(magnitudes, first, end)
    return position(peak - first, m_left, m_peak, m_right), peak, m_peak


def loop_error(early_i, early_q, late_i, late_q):
    m_early = mag(early_i, early_q)
    m_late = mag(late_i, late_q)
    total = m_early + m_late
    if total == 0:
        return 0
    size = min(127, (128 * abs(m_early - m_late)) // total)
    return -size if m_early < m_late else size


def loop_correction(integrator, error, kp):
    """Window correction in samples before its clamp to 127 either way."""
    return (error * kp + integrator) >> 8


def loop_update(integrator, error, kp, ki):
    integrator = clamp(integrator + error * ki, -(1 << 23), (1 << 23) - 1)
    correction = clamp(loop_correction(integrator, error, kp), -127, 127)
    return integrator, correction


def select_winner(scores, score_min):
    """Largest score at or above the bar, lowest hypothesis on a tie."""
    winner = None
    for h in sorted(scores):
        if winner is None or scores[h] > scores[winner]:
            winner = h
    if winner is None or scores[winner] < score_min or scores[winner] <= 0:
        return None
    return winner


def loop_decision(tip_start, period, tip_frames, winner, previous, error, integrator, kp, ki):
    """Return (decision, tip_start, integrator) after winner select."""
    if winner is None:
        return "acquisition", (tip_start + tip_frames * 64) % period, integrator
    if previous is not None and winner == previous:
        integrator, correction = loop_update(integrator, error, kp, ki)
        return "tracking", (tip_start - correction) % period, integrator
    return "hop", tip_start, integrator


def noise_step(mean, spread, magnitude, alpha):
    d = magnitude - mean
    new_mean = clamp(mean + (d >> alpha), 0, 65535)
    new_spread = clamp(spread + ((abs(d) - spread) >> alpha), 0, 65535)
    return new_mean, new_spread


def fast_drops(words):
    """Least and most words dropped of a run of words sent at twice the rate."""
    return max(0, words // 2 - FAST_DROP_MARGIN), words // 2


def fast_event_data(words):
    least, most = fast_drops(words)
    return words | (least << 16) | (most << 24)


def pack_report(invalid, hop, locked, winner, number, positions):
    tip_row, tip_column, ring_row, ring_column = positions
    return ((int(invalid) << 63) | (int(hop) << 62) | (int(locked) << 61)
            | (winner << 57) | (number << 48) | (tip_row << 36)
            | (tip_column << 24) | (ring_row << 12) | ring_column)


def stream_word(valid, frame, data):
    return (int(valid) << 15) | (int(frame) << 14) | (data & 0xFFF)


# RECEIVER

class Receiver:
    def __init__(self):
        self.reset()

    def reset(self):
        self.synced = False
        self.count = 0

    def take(self, frame):
        """Return (electrode or None, restart, error) for one valid word."""
        if not self.synced:
            if not frame:
                return None, False, False
            self.synced = True
            self.count = 1
            return 0, True, False
        if frame:
            if self.count == 0:
                electrode, restart, error = 0, False, False
            elif self.count == 1:
                self.synced = False
                return None, False, True
            else:
                electrode, restart, error = 0, True, True
        else:
            electrode, restart, error = self.count, False, False
        self.count = (electrode + 1) % ELECTRODES
        return electrode, restart, error


# BURST

class Burst:
    def __init__(self, number, index, locked, enables, tip_frames, ring_frames, offset):
        self.number = number
        self.bank = number & 1
        self.open_index = index
        self.locked = locked
        self.enables = enables
        self.tip_frames = tip_frames
        self.tip_length = tip_frames * ELECTRODES
        self.ring_start = self.tip_length + offset
        self.length = self.ring_start + ring_frames * ELECTRODES
        self.position = 0
        self.first_left = [0, 0]
        self.phase = [0] * NUM_HYP
        self.invalid = False
        self.bist_hit = False
        self.before_noise = False
        self.sums = [0, 0, 0, 0]
        self.loop_lane = None
        self.loop_electrode = None
        self.error = 0
        self.tip_end_index = None
        self.ring_last_index = None
        self.winner = None
        self.scores = {}
        self.report = None
        self.tip_peak = None
        self.decision = None
        self.tip_start = None
        self.integrator = None
        self.slack = 0


# CHIP

class Chip:
    def __init__(self, setup=()):
        self.setup = list(setup)
        self.index = 0
        self.accumulators = [[None] * 512 for _ in range(NUM_HYP)]
        self.profile = [None] * 256
        self.reading = True
        self.delivered = []
        self.bursts = []
        self.receiver = Receiver()
        self.quiet_words_until = -1
        self.invalid_words_until = -1
        self.streaming_resets = {}
        self.afe_free = False
        self.power_on()

    # RESETS

    def power_on(self):
        self.registers = dict(RESET_VALUES)
        self.errors_frame = 0
        self.errors_overflow = 0
        self.overflow_slack = 0
        self.errors_drop = 0
        self.irq_sticky = 0
        self.bist_done = False
        self.fifo = []
        self.reset_datapath()
        self.initialise_noise()
        self.noise_valid_from(self.index, self.index)
        for address, data in self.setup:
            self.write(address, data)

    def reset_datapath(self):
        self.receiver.reset()
        self.timer = 0
        self.burst = None
        self.last_number = None
        self.integrator = 0
        self.last_error = 0
        self.loop_winner = None
        self.loop_peak = None
        self.tracking = False
        self.winner = None
        self.fifo = []
        self.profile_burst = 0
        self.hold_active = bool(self.registers[CTRL] & CTRL_PROFILE_HOLD)
        self.noise_valid = False
        self.last_ring_index = None
        self.last_ring_slack = 0
        self.fast_left = 0
        self.fast_taken_left = 0
        self.fast_burst = None
        self.receiver_slack = 0
        self.timer_known = True

    def initialise_noise(self):
        init = self.registers[NOISE_INIT]
        entry = ((init >> 16) & 0xFFFF, init & 0xFFFF)
        self.noise = [[entry] * ELECTRODES for _ in range(NOISE_HALVES)]
        self.noise_valid = True

    def noise_valid_from(self, early, late):
        """NOISE_VALID rises between words 'early' and 'late'."""
        self.noise_early_index = early
        self.noise_valid_index = late

    def noise_state(self, index):
        """True once NOISE_VALID is surely high, False while surely low, else None."""
        if not self.noise_valid or index < self.noise_early_index:
            return False
        if index >= self.noise_valid_index:
            return True
        return None

    # SMALL FUNCTIONS

    def ctrl(self, mask):
        return bool(self.registers[CTRL] & mask)

    def detector_busy(self, extra=0):
        burst = self.burst
        if burst is not None and burst.tip_end_index is not None:
            return True
        last = self.last_ring_index
        return last is not None and self.index <= last + DETECTOR_WORDS + self.last_ring_slack + extra

    def burst_may_be_open(self):
        """A burst is open, or one whose end a fast run delayed may still be."""
        last = self.last_ring_index
        return self.burst is not None or (last is not None and self.index <= last + self.last_ring_slack)

    def flag_burst(self):
        if self.burst is not None:
            self.burst.invalid = True

    def count_frame_error(self):
        self.errors_frame = min(self.errors_frame + 1, 0xFFF)
        self.irq_sticky |= IRQ_FRAME
        self.flag_burst()

    # HOST ACCESS

    def status(self):
        value = 0
        if self.fifo:
            value |= STATUS_REPORT_READY
        if len(self.fifo) == REPORT_FIFO_DEPTH:
            value |= STATUS_REPORT_FULL
        if self.noise_state(self.index):
            value |= STATUS_NOISE_VALID
        if self.bist_done:
            value |= STATUS_BIST_DONE
        if self.hold_active and not self.ctrl(CTRL_DP_RESET):
            value |= STATUS_HOLD_ACTIVE
        if self.tracking:
            value |= STATUS_TRACKING
        if self.winner is not None:
            value |= (self.winner << STATUS_WINNER_SHIFT) | STATUS_WINNER_VALID
        value |= len(self.fifo) << STATUS_REPORT_COUNT_SHIFT
        value |= self.profile_burst << STATUS_PROFILE_BURST_SHIFT
        return value

    def check_status_read(self):
        if self.noise_state(self.index) is None:
            raise ModelError("STATUS is read while NOISE_VALID may be rising")

    def peek(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address == IRQ_STATUS:
            return self.irq_sticky | (IRQ_REPORT if self.fifo else 0)
        if address == ERRORS:
            return self.errors_frame | (self.errors_overflow << 12) | (self.errors_drop << 24)
        if address == PROFILE_DATA and self.ctrl(CTRL_DP_RESET):
            return 0
        if address == BIST_RESULT:
            return 0
        if address == LOOP_STATE:
            return ((self.integrator & 0xFFFFFF) << 8) | (self.last_error & 0xFF)
        if address == BURST_COUNT:
            return 0 if self.last_number is None else self.last_number
        if address == REPORT_HI:
            return self.fifo[0] >> 32 if self.fifo else 0
        if address == REPORT_LO:
            return self.fifo[0] & 0xFFFFFFFF if self.fifo else 0
        if address == PROFILE_DATA:
            word = self.profile[self.registers[PROFILE_ADDR]]
            if word is None:
                raise ModelError("PROFILE_DATA read of a word never written")
            return word
        return self.registers.get(address, 0)

    def read(self, address):
        if address == ERRORS and self.overflow_slack:
            raise ModelError("ERRORS read while its OVERFLOW count is known only within a range")
        if address in DETECTOR_REGISTERS and self.detector_busy():
            raise ModelError("read of %s while the detector is at work" % REGISTER_NAMES[address])
        if address == PROFILE_DATA and self.detector_busy() and not self.hold_active:
            raise ModelError("PROFILE_DATA read during a snapshot")
        if address == STATUS:
            self.check_status_read()
        value = self.peek(address)
        if address == REPORT_LO and self.fifo:
            self.fifo.pop(0)
        if address == PROFILE_DATA and not self.ctrl(CTRL_DP_RESET):
            self.registers[PROFILE_ADDR] = (self.registers[PROFILE_ADDR] + 1) & 0xFF
        return value

    def write(self, address, data, streaming=False):
        data &= 0xFFFFFFFF
        if address == ERRORS:
            self.errors_frame = self.errors_overflow = self.errors_drop = 0
            self.overflow_slack = 0
            return
        if address == IRQ_STATUS:
            self.irq_sticky &= ~(data & 0x1E)
            return
        if address not in WRITE_MASKS:
            return
        if address in DETECTOR_SETTINGS and (self.burst is not None or self.detector_busy(NOISE_UPDATE_WORDS)):
            raise ModelError("%s written while a burst is in progress" % REGISTER_NAMES[address])
        if address == TIP_START and self.detector_busy():
            raise ModelError("TIP_START written while the loop may correct it")
        if address == CTRL:
            self.write_ctrl(data, streaming)
            return
        if streaming:
            raise ModelError("streaming writes are used only for CTRL resets")
        self.registers[address] = data & WRITE_MASKS[address]

    def write_ctrl(self, data, streaming):
        old = self.registers[CTRL]
        new = data & WRITE_MASKS[CTRL]
        changed = old ^ new
        if data & CTRL_BIST_START:
            raise ModelError("a BIST started from CTRL runs alongside the stream")
        if streaming and changed & ~(CTRL_DP_RESET | CTRL_AFE_RESET):
            raise ModelError("streaming writes change only DP_RESET and AFE_RESET")
        if streaming and not (new & changed & (CTRL_DP_RESET | CTRL_AFE_RESET)):
            raise ModelError("streaming writes only set a reset")
        if changed & CTRL_RUN and not new & CTRL_RUN:
            if self.burst_may_be_open():
                raise ModelError("RUN cleared inside a burst")
            self.timer = 0
            self.timer_known = True
        if changed & CTRL_PROFILE_HOLD and self.detector_busy():
            raise ModelError("PROFILE_HOLD changed while a snapshot may be in progress")
        if changed & CTRL_AFE_RUN and self.burst_may_be_open():
            raise ModelError("AFE_RUN changed inside a burst")
        self.registers[CTRL] = new

        # Setting AFE_RUN restarts reception as a receiver reset does
        if changed & CTRL_AFE_RUN and new & CTRL_AFE_RUN:
            self.receiver.reset()
            self.timer = 0

        if changed & CTRL_DP_RESET:
            if new & CTRL_DP_RESET:
                self.enter_dp_reset(streaming)
            else:
                self.leave_dp_reset()
        if changed & CTRL_AFE_RESET:
            if new & CTRL_AFE_RESET:
                self.enter_afe_reset(streaming)
            else:
                self.leave_afe_reset()
        if changed & CTRL_PROFILE_HOLD:
            self.hold_active = bool(new & CTRL_PROFILE_HOLD)

    def enter_dp_reset(self, streaming):
        if streaming:
            self.check_streaming_reset()
            self.streaming_resets[CTRL_DP_RESET] = self.index
        self.reset_datapath()

    def leave_dp_reset(self):
        self.check_release(CTRL_DP_RESET)
        self.receiver.reset()
        self.timer = 0
        self.initialise_noise()
        self.noise_valid_from(self.index + NOISE_INIT_EARLY_WORDS, self.index + NOISE_INIT_WORDS)

    def enter_afe_reset(self, streaming):
        if streaming:
            self.invalid_words_until = self.index + STREAMING_WRITE_WORDS
            self.streaming_resets[CTRL_AFE_RESET] = self.index
        self.flag_burst()
        self.receiver.reset()

    def leave_afe_reset(self):
        self.check_release(CTRL_AFE_RESET)
        self.receiver.reset()
        self.timer = 0

    def check_streaming_reset(self):
        last = self.last_ring_index
        if last is not None and self.index <= last + DETECTOR_WORDS:
            raise ModelError("streaming reset while a report is due")
        burst = self.burst
        if burst is not None:
            left = burst.length - burst.position
        else:
            period = self.registers[BURST_PERIOD]
            to_open = (self.registers[TIP_START] - self.timer) % period
            frames = self.registers[WINDOW]
            left = (to_open + ELECTRODES * ((frames & 0xF) + ((frames >> 4) & 0xF))
                    + (frames >> 16))
        if left <= STREAMING_WRITE_WORDS:
            raise ModelError("a ring window could end before the streaming reset lands")

    def check_release(self, bit):
        start = self.streaming_resets.get(bit)
        if start is not None and self.index < start + STREAMING_WRITE_WORDS:
            raise ModelError("reset released before the streaming write has surely landed")

    # EVENTS

    def chip_reset(self):
        last = self.last_ring_index
        if last is not None and self.index <= last + DETECTOR_WORDS:
            raise ModelError("chip reset while a report is due")
        self.quiet_words_until = self.index + CHIP_RESET_WORDS
        self.streaming_resets = {}
        self.power_on()

    def bist(self):
        last = self.last_ring_index
        if last is not None and self.index <= last + DETECTOR_WORDS:
            raise ModelError("BIST while a report is due")
        if self.burst is not None:
            self.burst.bist_hit = True
            self.burst.invalid = True
        self.accumulators = [[None] * 512 for _ in range(NUM_HYP)]
        self.profile = [None] * 256
        self.initialise_noise()
        self.noise_valid_from(self.index, self.index)
        self.bist_done = True
        self.irq_sticky |= IRQ_BIST

    def settle(self):
        """The stream pauses for over 1000 cycles before a paused event."""
        self.noise_valid_from(min(self.noise_early_index, self.index),
                              min(self.noise_valid_index, self.index))

    def reading_off(self):
        if self.detector_busy():
            raise ModelError("report reading stopped while a report is due")
        self.reading = False

    def reading_on(self):
        if self.detector_busy():
            raise ModelError("report reading resumed while a report is due")
        self.reading = True
        self.deliver()

    def afe_fast(self, data):
        """The next words are sent at twice the word rate, and the FIFO drops some of them.

        Which words are dropped is not specified, only their number within a range. The
        model takes the first words and drops the last, and refuses what would depend on
        the choice: a marker in the run, a window sample with data before the next marker,
        a window opening before RUN is cleared, and the OVERFLOW count until ERRORS is
        cleared. A burst that reaches its end within the range waits its latest end."""
        words = data & 0xFFFF
        least, most = fast_drops(words)
        if (data >> 16) & 0xFF != least or (data >> 24) & 0xFF != most:
            raise ModelError("fast run of %d words gives the wrong drop range" % words)
        if least == 0:
            raise ModelError("a fast run of %d words need not overflow" % words)
        if not self.ctrl(CTRL_AFE_RUN) or self.afe_free or self.fast_left:
            raise ModelError("fast run while the AFE is stopped or another runs")
        self.fast_left = words
        self.fast_taken_left = words - least
        self.fast_burst = self.burst
        self.errors_overflow = min(self.errors_overflow + least, 0xFFF)
        self.overflow_slack += most - least
        self.irq_sticky |= IRQ_OVERFLOW
        self.flag_burst()
        self.receiver_slack = most - least
        self.timer_known = False
        if self.burst is not None:
            self.burst.slack = most - least

    def fast_word(self, valid, frame):
        """Return True when this word of a fast run is dropped."""
        self.fast_left -= 1
        if valid and frame:
            raise ModelError("marker at word %d in a fast run" % self.index)
        dropped = False
        if valid:
            if self.fast_taken_left:
                self.fast_taken_left -= 1
            else:
                dropped = True
        if self.fast_left == 0:
            burst = self.fast_burst
            if burst is not None and (self.burst is not burst or burst.position + 8 >= burst.length):
                raise ModelError("the burst of a fast run could end before its overflow counts")
        return dropped

    def deliver(self):
        while self.reading and self.fifo:
            self.delivered.append((self.index, self.fifo.pop(0)))

    def push_report(self, report):
        if len(self.fifo) == REPORT_FIFO_DEPTH:
            self.errors_drop = min(self.errors_drop + 1, 0xFF)
            self.irq_sticky |= IRQ_DROP
            return False
        self.fifo.append(report)
        self.deliver()
        return True

    def apply(self, op, address=0, data=0):
        """Carry out one event before the word at the current index."""
        if op in PAUSED_OPS:
            self.settle()
        if op == OP_WRITE:
            self.write(address, data)
        elif op == OP_STREAMING_WRITE:
            self.write(address, data, streaming=True)
        elif op == OP_READING_OFF:
            self.reading_off()
        elif op == OP_READING_ON:
            self.reading_on()
        elif op == OP_CHIP_RESET:
            self.chip_reset()
        elif op == OP_READ:
            return self.read(address)
        elif op == OP_BIST:
            self.bist()
        elif op == OP_LATENCY:
            pass
        elif op == OP_AFE_FREE:
            self.afe_free = bool(data & 1)
        elif op == OP_AFE_FAST:
            self.afe_fast(data)
        else:
            raise ModelError("unknown event op 0x%02X" % op)
        return None

    # STREAM

    def word(self, valid, frame, data):
        index = self.index
        if not self.ctrl(CTRL_AFE_RUN):
            if not self.afe_free:
                raise ModelError("word %d sent while afe_run is low" % index)
            self.index = index + 1
            return
        if valid and index < self.invalid_words_until:
            raise ModelError("valid word %d while a streaming AFE_RESET may land" % index)
        if valid and frame and index < self.quiet_words_until:
            raise ModelError("marker at word %d during a chip reset pulse" % index)
        if self.fast_left and self.fast_word(valid, frame):
            self.index = index + 1
            return
        self.index = index + 1
        if not valid or self.ctrl(CTRL_DP_RESET) or self.ctrl(CTRL_AFE_RESET):
            return
        if frame and self.receiver_slack:
            self.check_marker_after_drops()
        electrode, restart, error = self.receiver.take(frame)
        if error:
            self.count_frame_error()
        if electrode is None:
            return
        if self.ctrl(CTRL_RUN):
            self.sample(index, electrode, to_signed(data, 12), restart)

    def check_marker_after_drops(self):
        """The first marker after a fast run must be early for every number of drops."""
        receiver = self.receiver
        slack = self.receiver_slack
        self.receiver_slack = 0
        if receiver.synced and 2 <= receiver.count - slack and receiver.count <= ELECTRODES - 1:
            return
        raise ModelError("the marker at word %d after a fast run is not surely early" % self.index)

    def sample(self, index, electrode, sample, restart):
        registers = self.registers
        tick = self.timer
        self.timer = tick + 1 if tick + 1 < registers[BURST_PERIOD] else 0
        burst = self.burst
        if burst is None:
            if tick != registers[TIP_START]:
                return
            if not self.timer_known:
                raise ModelError("tip window at word %d after a fast run, before RUN restarts the timer"
                                 % index)
            burst = self.open_burst(index)

        position = burst.position
        burst.position = position + 1
        if position < burst.tip_length:
            window, offset = 0, position
        elif position >= burst.ring_start:
            window, offset = 1, position - burst.ring_start
        else:
            window = None

        if window is not None:
            if offset == 0 or (restart and burst.first_left[window] > 0):
                burst.first_left[window] = ELECTRODES
            first = burst.first_left[window] > 0
            if (self.receiver_slack or self.fast_left) and (first or sample != 0 or window == 0):
                raise ModelError("window sample at word %d depends on the words a fast run dropped"
                                 % index)
            if first:
                burst.first_left[window] -= 1
            address = (burst.bank << 8) | (window << 7) | electrode
            shift = registers[PRODUCT_SHIFT]
            for h in burst.enables:
                product_i, product_q = mix(sample, burst.phase[h], shift)
                memory = self.accumulators[h]
                word = memory[address]
                if first or word is not None:
                    memory[address] = accumulate(word, product_i, product_q, first)
                if window == 0 and h == burst.loop_lane and electrode == burst.loop_electrode:
                    self.track(burst, offset, product_i, product_q)

        for h in burst.enables:
            burst.phase[h] = (burst.phase[h] + registers[NCO_STEP0 + h]) & PHASE_MASK

        if position == burst.tip_length - 1:
            self.end_tip(burst, index)
        if position == burst.length - 1:
            burst.ring_last_index = index
            self.finish(burst)
            self.burst = None
            self.last_ring_index = index
            self.last_ring_slack = burst.slack

    def open_burst(self, index):
        registers = self.registers
        number = 0 if self.last_number is None else (self.last_number + 1) & 0x1FF
        self.last_number = number
        ctrl = registers[CTRL]
        locked = bool(ctrl & CTRL_LOCKED)
        if locked:
            lock_hyp = (ctrl >> CTRL_LOCK_HYP_SHIFT) & 7
            enables = [lock_hyp] if lock_hyp < NUM_HYP else []
        else:
            enables = [h for h in range(NUM_HYP) if registers[HYP_ENABLE] >> h & 1]
        window = registers[WINDOW]
        tip_frames = window & 0xF
        ring_frames = (window >> 4) & 0xF
        if tip_frames == 0 or ring_frames == 0:
            raise ModelError("window of zero frames")
        burst = Burst(number, index, locked, enables, tip_frames, ring_frames, window >> 16)
        noise = self.noise_state(index)
        if noise is None:
            raise ModelError("tip window of burst %d opens while NOISE_VALID may be rising" % number)
        burst.before_noise = not noise
        if self.loop_winner is not None and self.loop_winner in enables:
            burst.loop_lane = self.loop_winner
            burst.loop_electrode = self.loop_peak
        self.burst = burst
        self.bursts.append(burst)
        return burst

    def track(self, burst, offset, product_i, product_q):
        half = burst.tip_frames // 2
        if offset < half * ELECTRODES:
            burst.sums[0] += product_i
            burst.sums[1] += product_q
        if offset >= (burst.tip_frames - half) * ELECTRODES:
            burst.sums[2] += product_i
            burst.sums[3] += product_q

    def end_tip(self, burst, index):
        burst.tip_end_index = index
        if self.loop_winner is None or burst.loop_lane is None:
            burst.error = 0
        else:
            burst.error = loop_error(*burst.sums)

    # DETECTOR

    def magnitudes(self, burst, h, window):
        memory = self.accumulators[h]
        base = (burst.bank << 8) | (window << 7)
        magnitudes = []
        for e in range(ELECTRODES):
            word = memory[base | e]
            if word is None:
                raise ModelError("burst %d reads an unwritten %s word of hypothesis %d"
                                 % (burst.number, ("tip", "ring")[window], h))
            magnitudes.append(mag(*word))
        return magnitudes

    def finish(self, burst):
        registers = self.registers
        k = registers[NOISE_PARAM] & 0xF
        alpha = (registers[NOISE_PARAM] >> 4) & 7

        # Scores
        tip = {}
        winner = None
        if not burst.bist_hit:
            for h in burst.enables:
                tip[h] = self.magnitudes(burst, h, 0)
                score = 0
                for e, magnitude in enumerate(tip[h]):
                    mean, spread = self.noise[h][e]
                    score += excess(magnitude, mean, spread, k)
                burst.scores[h] = score
            if not burst.before_noise:
                winner = select_winner(burst.scores, registers[SCORE_MIN])
        burst.winner = winner

        # Peaks and report
        previous = self.loop_winner
        if winner is not None:
            rows = registers[ROWS] & 0x7F
            ring = self.magnitudes(burst, winner, 1)
            tip_row, row_peak, row_m0 = axis_position(tip[winner], 0, rows)
            tip_column, column_peak, column_m0 = axis_position(tip[winner], rows, ELECTRODES)
            ring_row, _, _ = axis_position(ring, 0, rows)
            ring_column, _, _ = axis_position(ring, rows, ELECTRODES)
            burst.tip_peak = row_peak if row_m0 >= column_m0 else column_peak
            hop = previous is not None and previous != winner
            burst.report = pack_report(burst.invalid, hop, burst.locked, winner, burst.number,
                                       (tip_row, tip_column, ring_row, ring_column))
            if not self.hold_active:
                self.profile[:ELECTRODES] = tip[winner]
                self.profile[ELECTRODES:] = ring
                self.profile_burst = burst.number

        # Slot loop
        gain = registers[LOOP_GAIN]
        burst.decision, registers[TIP_START], self.integrator = loop_decision(
            registers[TIP_START], registers[BURST_PERIOD], burst.tip_frames, winner, previous,
            burst.error, self.integrator, gain & 0xFF, (gain >> 8) & 0xFF)
        burst.tip_start = registers[TIP_START]
        burst.integrator = self.integrator
        self.tracking = burst.decision == "tracking"
        self.last_error = burst.error
        self.loop_winner = winner
        self.loop_peak = burst.tip_peak
        self.winner = winner

        if burst.report is not None:
            self.push_report(burst.report)

        # Noise update
        if not burst.invalid:
            pair = burst.number % 3
            for h in (2 * pair, 2 * pair + 1):
                if h >= NUM_HYP or h not in burst.enables:
                    continue
                halves = self.noise[h]
                for e, magnitude in enumerate(tip[h]):
                    mean, spread = halves[e]
                    if magnitude <= threshold(mean, spread, k):
                        halves[e] = noise_step(mean, spread, magnitude, alpha)

    # RESULTS

    def finish_stream(self):
        if self.burst is not None:
            raise ModelError("stream ends inside burst %d" % self.burst.number)

    def final_values(self):
        values = {}
        for address in REGISTER_NAMES:
            if address in (REPORT_LO, PROFILE_DATA):
                continue
            values[address] = self.peek(address)
        return values


# VECTOR FILES

def _data_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                lines.append(int(text, 16))
    return lines


def read_case(folder):
    setup = []
    for value in _data_lines(os.path.join(folder, "setup.memh")):
        address = value >> 32
        if address == 0xFF:
            break
        setup.append((address, value & 0xFFFFFFFF))
    stream_lines = _data_lines(os.path.join(folder, "stream.memh"))
    stream = [((w >> 15) & 1, (w >> 14) & 1, w & 0xFFF) for w in stream_lines[1:1 + stream_lines[0]]]
    events = []
    for value in _data_lines(os.path.join(folder, "events.memh")):
        op = (value >> 48) & 0xFF
        if op == OP_END:
            break
        events.append((value >> 56, op, (value >> 40) & 0xFF, value & 0xFFFFFFFF))
    report_lines = _data_lines(os.path.join(folder, "reports.memh"))
    reports = report_lines[1:1 + report_lines[0]]
    final = []
    for value in _data_lines(os.path.join(folder, "final.memh")):
        address = value >> 64
        if address == 0xFF:
            break
        final.append((address, (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF))
    return setup, stream, events, reports, final


def run(setup, stream, events):
    """Play a case through the model and return the chip at the end."""
    chip = Chip(setup)
    pending = sorted(events, key=lambda event: event[0])
    position = 0
    for index, (valid, frame, data) in enumerate(stream):
        while position < len(pending) and pending[position][0] == index:
            _, op, address, data_expected = pending[position]
            value = chip.apply(op, address, data_expected)
            if op == OP_READ and value != data_expected:
                raise ModelError("read of %s at word %d gives 0x%08X, the case expects 0x%08X"
                                 % (REGISTER_NAMES.get(address, hex(address)), index, value, data_expected))
            position += 1
        chip.word(valid, frame, data)
    for _, op, address, data_expected in pending[position:]:
        chip.apply(op, address, data_expected)
    chip.finish_stream()
    return chip
