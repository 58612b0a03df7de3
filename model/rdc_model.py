from collections import deque


# NUMBERS

def sat8(value):
    return max(-128, min(127, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def saturate_signed(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def slice_level(sample):
    # a sample on a threshold goes to the level nearer zero
    if sample > 48:
        return 2
    if sample > 16:
        return 1
    if sample >= -16:
        return 0
    if sample >= -48:
        return -1
    return -2


def interp_coefficients(fraction):
    f = fraction
    return (round_half_up(-f * (f - 32) * (f - 64), 3072),
            round_half_up((f + 32) * (f - 32) * (f - 64), 1024),
            round_half_up(-(f + 32) * f * (f - 64), 1024),
            round_half_up((f + 32) * f * (f - 32), 3072))


# CONFIGURATION

CTRL = 0x00
GAIN = 0x01
LOOP = 0x02
ADAPT = 0x03
STATUS_CLEAR = 0x04
EQ_COEF = 0x10
CANCEL_N = 0x20
CANCEL_S = 0x28


class ChannelConfig:
    def __init__(self):
        self.ctrl = 0x001B
        self.loop = 0x00A4
        self.adapt = 0x0092

    def bit(self, index):
        return bool(self.ctrl >> index & 1)

    gain_adapt = property(lambda self: self.bit(0))
    timing_adapt = property(lambda self: self.bit(1))
    eq_adapt = property(lambda self: self.bit(2))
    cancel_en = property(lambda self: self.bit(3))
    cancel_adapt = property(lambda self: self.bit(4))
    kp = property(lambda self: self.loop & 0xF)
    ki = property(lambda self: self.loop >> 4 & 0xF)
    gain_mu = property(lambda self: self.adapt & 7)
    eq_mu = property(lambda self: self.adapt >> 3 & 7)
    cancel_mu = property(lambda self: self.adapt >> 6 & 7)


# PARTITION UNITS

class InputRegister:
    def __init__(self):
        self.data = 0
        self.valid = False
        self.on_tape = False
        self.on_tape_last = False

    @property
    def burst_start(self):
        return self.on_tape and not self.on_tape_last

    def clock(self, sample_data, sample_valid, on_tape):
        self.on_tape_last = self.on_tape
        self.data = wrap_signed(sample_data, 8)
        self.valid = bool(sample_valid and on_tape)
        self.on_tape = bool(on_tape)


class ChanGain:
    LOW = 64 << 6
    HIGH = (1 << 16) - 1

    def __init__(self):
        self.register = 256 << 6

    @property
    def gain(self):
        return self.register >> 6

    def output(self, sample):
        return sat8(round_shift(sample * self.gain, 8))

    def clock(self, report, config, load):
        if load is not None:
            self.register = (load & 0x3FF) << 6
            return
        valid, level, error = report
        if config.gain_adapt and valid and level != 0:
            step = sign(error) * sign(level) << config.gain_mu
            self.register = max(self.LOW, min(self.HIGH, self.register - step))


class DelayLine:
    LENGTH = 7

    def __init__(self):
        self.w = [0] * self.LENGTH  # w[0] is the gain output register
        self.valid = False

    def clock(self, sample, valid):
        self.w = [sample] + self.w[:-1]
        self.valid = valid


class ChanInterp:
    COEFFICIENTS = [interp_coefficients(f) for f in range(32)]

    def __init__(self):
        self.products = [0] * 4
        self.stage1_valid = False
        self.z = 0
        self.valid = False

    def clock(self, window, valid, phase):
        self.z = sat8(round_shift(sum(self.products), 6))
        self.valid = self.stage1_valid

        k = phase >> 16 & 3
        coefficients = self.COEFFICIENTS[phase >> 11 & 31]
        self.products = [coefficients[i] * window[k + i] for i in range(4)]
        self.stage1_valid = valid


class ChanEqualizer:
    def __init__(self, taps=10):
        self.taps = taps
        self.accumulator = [0] * taps
        self.accumulator[taps // 2] = 128 << 6
        self.line = [0] * (taps - 1)  # z[n-1] to z[n-taps+1]
        self.products = [0] * taps
        self.total = 0
        self.q = 0
        self.valid = False
        self.pipe = deque([False] * 2, maxlen=2)  # valid of stages 1 and 2
        self.windows = deque([[0] * taps] * 3, maxlen=3)  # z windows beside the pipeline

    def coefficient(self, index):
        return self.accumulator[index] >> 6

    def clock(self, z, valid, config, loads):
        window = [z] + self.line
        coefficients = [self.coefficient(j) for j in range(self.taps)]

        # lms step on the output register with the window that produced it
        error = self.q - 32 * slice_level(self.q)
        lms_window = self.windows[-1]
        for j in range(self.taps):
            if j in loads:
                self.accumulator[j] = wrap_signed(loads[j], 10) << 6
            elif config.eq_adapt and self.valid:
                step = sign(error) * sign(lms_window[j]) << config.eq_mu
                self.accumulator[j] = saturate_signed(self.accumulator[j] - step, 16)

        # fir pipeline
        self.q = sat8(round_shift(self.total, 7))
        self.valid = self.pipe[-1]
        self.total = sum(self.products)
        self.products = [coefficients[j] * window[j] for j in range(self.taps)]
        self.pipe.appendleft(valid)
        self.windows.appendleft(window)
        self.line = window[:-1]


class ChanTiming:
    P_MAX = (1 << 18) - 1

    def __init__(self, readings):
        self.readings = readings
        self.q = 0  # stage 1 registers
        self.level = 0
        self.error = 0
        self.timing_error = 0
        self.valid = False
        self.phase = 2 << 16  # stage 2 registers, tau of 2.0
        self.integrator = 0
        self.phase_sat = False

    def report(self):
        return self.valid, self.level, self.error

    def clock(self, q, valid, burst_start, config, clear_sat):
        # stage 2
        if clear_sat:
            self.phase_sat = False
        if config.timing_adapt and self.valid:
            scaled = self.timing_error << 8
            integrator = saturate_signed(self.integrator + (scaled >> config.ki), 20)
            used = integrator if self.readings.phase_uses_new_integrator else self.integrator
            phase = self.phase + (scaled >> config.kp) + used
            if not burst_start:
                if phase < 0 or phase > self.P_MAX:
                    self.phase_sat = True
                self.phase = max(0, min(self.P_MAX, phase))
            self.integrator = integrator
        if burst_start:
            fraction = self.phase >> 11 & 31
            k = 2 if fraction < 16 else 1
            self.phase = k << 16 | self.phase & 0xFFFF

        # stage 1
        level = slice_level(q)
        if valid or not self.readings.timing_error_from_last_valid:
            self.timing_error = self.q * level - q * self.level
            self.q = q
            self.level = level
        self.error = q - 32 * level
        self.valid = valid

    @property
    def k(self):
        return self.phase >> 16 & 3

    @property
    def fraction(self):
        return self.phase >> 11 & 31


class TrellisDetector:
    STATES = 8

    # branch (state, oldest bit of predecessor) -> expected equalized level
    EXPECTED = [[16 * ((2 * (s & 1) - 1) + (2 * (s >> 1 & 1) - 1)
                       - (2 * (s >> 2 & 1) - 1) - (2 * oldest - 1))
                 for oldest in (0, 1)] for s in range(8)]

    def __init__(self, depth, latency):
        self.depth = depth
        self.mask = (1 << depth) - 1
        self.branch = [[0, 0] for _ in range(self.STATES)]
        self.metric = [0] * self.STATES
        self.survivor = [0] * self.STATES
        self.pipe = deque([False] * latency, maxlen=latency)
        self.decisions = deque([0] * (latency - depth - 1), maxlen=latency - depth - 1)

    def best_state(self):
        return min(range(self.STATES), key=lambda s: (self.metric[s], s))

    def output(self):
        return self.decisions[-1], self.pipe[-1]

    def clock(self, sample, valid):
        # decision from the state after the previous step
        self.decisions.appendleft(self.survivor[self.best_state()] >> (self.depth - 1) & 1)

        # add compare select, a tie goes to the predecessor whose oldest bit is 0
        metric = [0] * self.STATES
        survivor = [0] * self.STATES
        for s in range(self.STATES):
            young = s >> 1
            old = young | 4
            cost_young = self.metric[young] + self.branch[s][0]
            cost_old = self.metric[old] + self.branch[s][1]
            previous = old if cost_old < cost_young else young
            metric[s] = min(cost_young, cost_old)
            survivor[s] = (self.survivor[previous] << 1 | s & 1) & self.mask
        self.metric = metric
        self.survivor = survivor

        # branch metric register
        self.branch = [[(sample - self.EXPECTED[s][o]) ** 2 >> 4 if valid else 0
                        for o in (0, 1)] for s in range(self.STATES)]
        self.pipe.appendleft(valid)


class ChanPrelim(TrellisDetector):
    def __init__(self):
        super().__init__(depth=8, latency=11)


class ChanViterbi(TrellisDetector):
    def __init__(self):
        super().__init__(depth=32, latency=36)


class NeighbourPort:
    def __init__(self, valid=False, decision=0, delay=0):
        self.valid = bool(valid)
        self.decision = decision & 1
        self.delay = delay & 0x7F  # phase register, k and f

    def level(self):
        return (1 if self.decision else -1) if self.valid else 0


class Boundary:
    def __init__(self):
        self.out = NeighbourPort()
        self.north_in = NeighbourPort()
        self.south_in = NeighbourPort()

    def clock(self, prelim, phase, north, south):
        decision, valid = prelim
        self.out = NeighbourPort(valid, decision, phase)
        self.north_in = north
        self.south_in = south


class ChanCanceller:
    HISTORY = 14
    ALIGN = 19
    TAPS = 8

    def __init__(self):
        # entry 0 of each history is the boundary input register
        self.history = {side: [NeighbourPort()] * (self.HISTORY - 1) for side in "ns"}
        self.accumulator = {side: [0] * self.TAPS for side in "ns"}
        self.aligned = deque([(0, False)] * self.ALIGN, maxlen=self.ALIGN)
        self.own_phase = deque([0] * 2, maxlen=2)  # own phase register, two cycles late
        self.delta = {side: 0 for side in "ns"}
        self.stage1 = (0, False, {side: [0] * self.TAPS for side in "ns"}, 0)
        self.r = 0
        self.valid = False
        self.levels = self.stage1[2]

    def tap(self, side, index):
        return self.accumulator[side][index] >> 6

    @staticmethod
    def offset(own_phase, neighbour_phase):
        # phases in 1/32 sample, nearest whole sample with halves up
        return max(-3, min(3, (own_phase - neighbour_phase + 16) // 32))

    def taps_used(self, entries, delta):
        return [entries[10 + delta - i].level() for i in range(self.TAPS)]

    def clock(self, q, valid, phase, north_in, south_in, config, loads):
        # subtract on the sum registered a cycle earlier
        own, own_valid, levels, correction = self.stage1
        r = sat8(own - correction) if config.cancel_en else own

        # tap inputs and their sum, with the taps in effect in this cycle
        aligned, aligned_valid = self.aligned[-1]
        entries = {"n": [north_in] + self.history["n"], "s": [south_in] + self.history["s"]}
        used = {side: self.taps_used(entries[side], self.delta[side]) for side in "ns"}
        total = sum(self.tap(side, i) * used[side][i] for side in "ns" for i in range(self.TAPS))
        stage1 = (aligned, aligned_valid, used, round_shift(total, 2))

        # lms step on the registered output
        if self.valid and config.cancel_en and config.cancel_adapt:
            error = self.r - 32 * slice_level(self.r)
        else:
            error = 0
        for side in "ns":
            for i in range(self.TAPS):
                if (side, i) in loads:
                    self.accumulator[side][i] = wrap_signed(loads[side, i], 8) << 6
                elif error:
                    step = sign(error) * self.levels[side][i] << config.cancel_mu
                    self.accumulator[side][i] = saturate_signed(self.accumulator[side][i] + step, 14)

        self.r, self.valid, self.levels = r, own_valid, levels
        self.stage1 = stage1

        # alignment delay and histories
        self.aligned.appendleft((q, valid))
        for side in "ns":
            self.history[side] = entries[side][:self.HISTORY - 1]

        # phase offsets for the next cycle
        self.delta = {side: self.offset(self.own_phase[-1], entries[side][0].delay) for side in "ns"}
        self.own_phase.appendleft(phase)


class OutputRegister:
    def __init__(self):
        self.dec_data = 0
        self.dec_valid = False

    def clock(self, decision, valid):
        self.dec_data = decision
        self.dec_valid = valid


# PARTITION

class Readings:
    """Choices where the specification leaves a detail open."""

    def __init__(self, **choices):
        self.phase_uses_new_integrator = True
        self.timing_error_from_last_valid = True
        for name, value in choices.items():
            if not hasattr(self, name):
                raise ValueError("unknown reading " + name)
            setattr(self, name, value)


class RdcChannel:
    def __init__(self, eq_taps=10, readings=None):
        if not 7 <= eq_taps <= 13:
            raise ValueError("EQ_TAPS must be 7 to 13")
        self.readings = readings or Readings()
        self.config = ChannelConfig()
        self.input_register = InputRegister()
        self.gain = ChanGain()
        self.delay_line = DelayLine()
        self.interp = ChanInterp()
        self.equalizer = ChanEqualizer(eq_taps)
        self.timing = ChanTiming(self.readings)
        self.prelim = ChanPrelim()
        self.boundary = Boundary()
        self.canceller = ChanCanceller()
        self.viterbi = ChanViterbi()
        self.output_register = OutputRegister()
        self.pending = {}
        self.cycle = -1

    def load(self, address, data):
        """Land a register copy on the sclk side at the next edge."""
        self.pending[address] = data & 0xFFFF

    def clock(self, sample_data, sample_valid, on_tape, north=None, south=None):
        north = north or NeighbourPort()
        south = south or NeighbourPort()
        loads, self.pending = self.pending, {}
        config = self.config
        taps = self.equalizer.taps
        eq_loads = {a - EQ_COEF: d for a, d in loads.items() if EQ_COEF <= a < EQ_COEF + taps}
        cancel_loads = {}
        for side, base in (("n", CANCEL_N), ("s", CANCEL_S)):
            cancel_loads.update({(side, a - base): d for a, d in loads.items() if base <= a < base + 8})

        # values ahead of the edge
        inreg = self.input_register
        gain_out = self.gain.output(inreg.data)
        gain_valid = inreg.valid
        burst_start = inreg.burst_start
        report = self.timing.report()
        phase = self.timing.phase
        window = list(self.delay_line.w)
        line_valid = self.delay_line.valid
        interp = (self.interp.z, self.interp.valid)
        equalized = (self.equalizer.q, self.equalizer.valid)
        prelim = self.prelim.output()
        north_in, south_in = self.boundary.north_in, self.boundary.south_in
        cancelled = (self.canceller.r, self.canceller.valid)
        final = self.viterbi.output()

        # edge
        self.output_register.clock(final[0], final[1])
        self.viterbi.clock(*cancelled)
        self.canceller.clock(*equalized, phase >> 11, north_in, south_in, config, cancel_loads)
        self.boundary.clock(prelim, phase >> 11, north, south)
        self.prelim.clock(*equalized)
        self.timing.clock(*equalized, burst_start, config, bool(loads.get(STATUS_CLEAR, 0) & 1))
        self.equalizer.clock(*interp, config, eq_loads)
        self.interp.clock(window, line_valid, phase)
        self.delay_line.clock(gain_out, gain_valid)
        self.gain.clock(report, config, loads.get(GAIN))
        inreg.clock(sample_data, sample_valid, on_tape)

        # control copies take effect after their edge
        if CTRL in loads:
            config.ctrl = loads[CTRL] & 0x1F
        if LOOP in loads:
            config.loop = loads[LOOP] & 0xFF
        if ADAPT in loads:
            config.adapt = loads[ADAPT] & 0x1FF
        self.cycle += 1

    @property
    def neighbour_out(self):
        return self.boundary.out

    def snapshot(self):
        registers = {0x06: int(self.timing.phase_sat),
                     0x40: self.gain.gain,
                     0x41: self.timing.k << 5 | self.timing.fraction}
        for j in range(self.equalizer.taps):
            registers[0x50 + j] = self.equalizer.coefficient(j) & 0xFFFF
        for i in range(ChanCanceller.TAPS):
            registers[0x60 + i] = self.canceller.tap("n", i) & 0xFFFF
            registers[0x68 + i] = self.canceller.tap("s", i) & 0xFFFF
        return registers


# FOUR PARTITIONS

class RdcChannels4:
    """The top's four partitions, coupled through their neighbour ports.

    Partitions 0 and 1 stand in R0 and 2 and 3 are mirrored, so the south
    sides of 1 and 2 face each other, partition 3 reaches partition 2 from
    its south side, and the north sides of 0 and 3 are tied to 0.
    """

    HEADS = 4

    # (north neighbour, south neighbour) of each partition
    WIRING = ((None, 1), (0, 2), (3, 1), (None, 2))

    def __init__(self, eq_taps=7, readings=None):
        self.channels = [RdcChannel(eq_taps, readings) for _ in range(self.HEADS)]

    def load(self, head, address, data):
        self.channels[head].load(address, data)

    def clock(self, samples, valids, on_tape, enables=(True,) * HEADS):
        """One sclk edge. A partition whose gate is closed keeps its registers."""
        ports = [channel.neighbour_out for channel in self.channels]
        for head, channel in enumerate(self.channels):
            if not enables[head]:
                continue
            north, south = self.WIRING[head]
            channel.clock(samples[head], valids[head], on_tape[head],
                          None if north is None else ports[north],
                          None if south is None else ports[south])

    def decisions(self):
        """dec_data of every head whose dec_valid is 1 after the last edge."""
        return [channel.output_register.dec_data if channel.output_register.dec_valid else None
                for channel in self.channels]

    def snapshot(self, head):
        return self.channels[head].snapshot()


# TOP BUFFERING

class SegmentBuffer:
    def __init__(self, index):
        self.index = index
        self.free = True


class Segment:
    def __init__(self, head, buffer, sequence, bits):
        self.head = head
        self.buffer = buffer
        self.sequence = sequence
        self.bit_count = len(bits)
        self.words = []
        for start in range(0, len(bits), 32):
            word = 0
            for position, bit in enumerate(bits[start:start + 32]):
                word |= (bit & 1) << position
            self.words.append(word)

    @property
    def word_count(self):
        return len(self.words)

    @property
    def last_bits(self):
        return self.bit_count - 32 * (self.word_count - 1)


class RdcPacker:
    SEGMENT_WORDS = 512
    SEGMENT_BITS = 32 * SEGMENT_WORDS

    def __init__(self, head, on_close=None):
        self.head = head
        self.buffers = [SegmentBuffer(0), SegmentBuffer(1)]
        self.last_buffer = 1
        self.sequence = 0
        self.overflow = 0
        self.bits = []
        self.buffer = None
        self.dropping = 0
        self.closed = []
        self.on_close = on_close

    def start(self):
        free = [b for b in self.buffers if b.free]
        if not free:
            self.overflow = min(self.overflow + 1, 0xFFFF)
            self.dropping = self.SEGMENT_BITS
            return
        choice = [b for b in free if b.index != self.last_buffer] or free
        self.buffer = choice[0]
        self.buffer.free = False
        self.last_buffer = self.buffer.index

    def push(self, decision):
        if self.buffer is None and not self.dropping:
            self.start()
        if self.dropping:
            self.dropping -= 1
            return
        self.bits.append(decision & 1)
        if len(self.bits) == self.SEGMENT_BITS:
            self.close()

    def end_of_burst(self):
        self.dropping = 0
        if self.bits:
            self.close()

    def close(self):
        segment = Segment(self.head, self.buffer.index, self.sequence, self.bits)
        self.sequence = (self.sequence + 1) % 4
        self.closed.append(segment)
        self.bits = []
        self.buffer = None
        if self.on_close:
            self.on_close(self, segment)

    def release(self, index):
        self.buffers[index].free = True


class RdcBuffering:
    """Packers of the four heads and the reader's order rules.

    The reader here releases a buffer as soon as its segment closes unless
    hold_reader is set, in which case the caller releases buffers itself
    (RdcReadPort does).
    """

    HEADS = 4

    def __init__(self, hold_reader=False):
        self.hold_reader = hold_reader
        self.packers = [RdcPacker(h, self.taken) for h in range(self.HEADS)]
        self.streams = [[] for _ in range(self.HEADS)]

    def taken(self, packer, segment):
        self.streams[packer.head].append(segment)
        if not self.hold_reader:
            packer.release(segment.buffer)

    def push(self, head, decision):
        self.packers[head].push(decision)

    def end_of_burst(self, head):
        self.packers[head].end_of_burst()

    @staticmethod
    def in_read_order(segments):
        """Order one head's taken segments by the 2-bit sequence number."""
        ordered = []
        pending = list(segments)
        expected = pending[0].sequence if pending else 0
        while pending:
            match = next((s for s in pending if s.sequence == expected), None)
            if match is None:
                raise ValueError("sequence %d missing for head %d" % (expected, pending[0].head))
            ordered.append(match)
            pending.remove(match)
            expected = (expected + 1) % 4
        return ordered


# READ PORT

class RdcReadPort:
    """The read port's segment selection over buffering built with hold_reader.

    One clock() is one dclk cycle. A segment is selected in one cycle, its
    descriptor loaded in the next, and its words then issue one a cycle.
    The hand-over crossings, rd_ready and the words in flight are left out,
    so a segment is taken in the first cycle after it closes and its buffer
    is freed with the issue of its last word.

    CTRL.read_hold (from release 1.3.1) reaches the selection within
    HOLD_WINDOW dclk cycles of its write, at a cycle that the specification
    leaves free. The caller names that delay with each write, so a check of
    the port accepts the outcome of any delay within the window.
    """

    HEADS = 4
    HOLD_WINDOW = 3

    def __init__(self, buffering):
        if not buffering.hold_reader:
            raise ValueError("the read port frees the buffers itself, so the buffering needs hold_reader")
        self.buffering = buffering
        self.read_hold = False  # master register, rclk
        self.hold = False  # synchronized, as the selection sees it
        self.hold_changes = []  # [cycles still on the old value, new value]
        self.queues = [deque() for _ in range(self.HEADS)]
        self.taken_count = [0] * self.HEADS
        self.last_head = self.HEADS - 1
        self.segment = None
        self.loading = False
        self.address = 0
        self.read = []  # segments in the order selected
        self.words = []  # (head, data, first, last, bits) in the order issued
        self.cycle = -1

    def write_read_hold(self, value, delay=HOLD_WINDOW):
        """Land a ring write of CTRL.read_hold. The next delay cycles still select on the old value."""
        if not 0 <= delay <= self.HOLD_WINDOW:
            raise ValueError("read_hold takes effect within %d dclk cycles" % self.HOLD_WINDOW)
        if self.hold_changes:
            delay = max(delay, self.hold_changes[-1][0])
        self.read_hold = bool(value)
        self.hold_changes.append([delay, self.read_hold])

    @property
    def waiting(self):
        """Taken segments not yet selected, head by head."""
        return [segment for queue in self.queues for segment in queue]

    def clock(self):
        # hold at the selection
        still = []
        for change in self.hold_changes:
            if change[0] == 0:
                self.hold = change[1]
            else:
                change[0] -= 1
                still.append(change)
        self.hold_changes = still

        # take closed segments
        for head, stream in enumerate(self.buffering.streams):
            self.queues[head].extend(stream[self.taken_count[head]:])
            self.taken_count[head] = len(stream)

        # issue
        if self.loading:
            self.loading = False
            self.address = 0
        elif self.segment is not None:
            segment = self.segment
            last = self.address == segment.word_count - 1
            self.words.append((segment.head, segment.words[self.address], self.address == 0, last,
                               segment.last_bits if last else 32))
            self.address += 1
            if last:
                self.buffering.packers[segment.head].release(segment.buffer)
                self.segment = None

        # selection, round-robin after the head served last
        elif not self.hold:
            for step in range(1, self.HEADS + 1):
                head = (self.last_head + step) % self.HEADS
                if self.queues[head]:
                    self.segment = self.queues[head].popleft()
                    self.loading = True
                    self.last_head = head
                    self.read.append(self.segment)
                    break
        self.cycle += 1
