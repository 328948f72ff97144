"""Bit-exact reference model of the Ventotene-STR lanes and top.

The model follows the beat stream rather than cycle timing. A slot's symbol
is served at the beat that completes it. Where an outcome would depend on
when the lane actually serves a symbol (a start to a slot that may be busy,
a gains change under a pending service, a ring word that may be overwritten
before it is read), the model raises TimingError, using generous bounds on
the service time, so the case generator can steer clear of it.
"""

import math
import pathlib
import re

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANE_PACKAGE = ROOT / "rtl" / "lane" / "str_lane_pkg.sv"


def read_fft_width(path=LANE_PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+(?:int\s+)?FFT_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no FFT_WIDTH localparam in {path}")
    return int(match.group(1))


FFT_WIDTH = read_fft_width()

# Slot and ring
RING_SAMPLES = 2560
FRAC_BITS = 20
HALF_SAMPLE = 1 << (FRAC_BITS - 1)
RATE_MIN = 0x100000
RATE_MAX = 0x2FFFFF
OFFSET_MIN = 4
OVERRUN_AHEAD = 2556
KP_RESET = 1
KI_RESET = 13

# Beat and report fields
KIND_SAMPLE = 0
KIND_CONFIG = 1
OPCODE_START = 1
OPCODE_STOP = 2
OPCODE_GAINS = 3
PACKET_BEATS = {OPCODE_START: 3, OPCODE_STOP: 1, OPCODE_GAINS: 1}
REASON_BUSY = 1
REASON_MODE = 2

# Chirp and twiddle tables
CHIRP_COS = np.array([math.floor(127 * math.cos(2 * math.pi * t / 512) + 0.5) for t in range(512)], dtype=np.int64)
CHIRP_SIN = np.array([math.floor(127 * math.sin(2 * math.pi * t / 512) + 0.5) for t in range(512)], dtype=np.int64)
TWIDDLE_COS = np.array([math.floor(8191 * math.cos(2 * math.pi * m / 1024) + 0.5) for m in range(1024)], dtype=np.int64)
TWIDDLE_SIN = np.array([math.floor(8191 * math.sin(2 * math.pi * m / 1024) + 0.5) for m in range(1024)], dtype=np.int64)

# Service time bounds for the timing checks, in clk_dsp cycles. The upper
# bound takes the planned schedule with 30% in hand, so a slower engine
# still meets every case. The lower bound counts butterflies alone.
PORT_CYCLES = 32
SERVICE_MARGIN = 1.3
BUSY_CLEAR_CYCLES = 64


class TimingError(Exception):
    pass


def pass_cycles(sf):
    points = 1 << sf
    return points + 40 + sf * (points // 2 + 12)


def service_upper(sf):
    return int(SERVICE_MARGIN * (3 * pass_cycles(sf) + 60))


def late_pass_upper(sf):
    return int(SERVICE_MARGIN * 2 * pass_cycles(sf)) + 30


def service_lower(sf):
    return 3 * sf * (1 << sf) // 2


# Arithmetic

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def bit_reverse(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(bits):
        result |= ((values >> bit) & 1) << (bits - 1 - bit)
    return result


def farrow(a, b, c, e, mu):
    c3 = -a + 3 * b - 3 * c + e
    c2 = 3 * a - 6 * b + 3 * c
    c1 = -2 * a - 3 * b + 6 * c - e
    c0 = 6 * b
    v2 = ((c3 * mu) >> 8) + c2
    v1 = ((v2 * mu) >> 8) + c1
    return ((v1 * mu) >> 8) + c0


def resample(ring_i, ring_q, start, position, rate, points):
    k = np.arange(points, dtype=np.int64)
    t = position + k * rate
    r = t >> FRAC_BITS
    mu = (t >> 12) & 255
    taps = [np.mod(start + r + offset, RING_SAMPLES) for offset in (-1, 0, 1, 2)]
    y_i = farrow(*(ring_i[tap] for tap in taps), mu)
    y_q = farrow(*(ring_q[tap] for tap in taps), mu)
    return y_i, y_q


def chirp_phase(sf):
    k = np.arange(1 << sf, dtype=np.int64)
    return (((k * k) << (10 - sf)) - (k << 10)) & 2047


def dechirp(y_i, y_q, sf, width=FFT_WIDTH):
    index = chirp_phase(sf) >> 2
    cosine = CHIRP_COS[index]
    sine = CHIRP_SIN[index]
    z_re = y_i * cosine + y_q * sine
    z_im = y_q * cosine - y_i * sine
    return z_re >> (17 - width), z_im >> (17 - width)


def fft(re, im, sf, width=FFT_WIDTH):
    """Return the last stage's outputs by storage position."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    positions = np.arange(1 << sf, dtype=np.int64)
    for stage in range(sf):
        bit = sf - 1 - stage
        half = 1 << bit
        p = positions[(positions & half) == 0]
        q = p + half
        u_re = re[p] + re[q]
        u_im = im[p] + im[q]
        v_re = re[p] - re[q]
        v_im = im[p] - im[q]
        m = ((p & (half - 1)) << (sf - 1 - bit)) << (10 - sf)
        tc = TWIDDLE_COS[m]
        ts = TWIDDLE_SIN[m]
        re[p] = saturate(u_re >> 1, width)
        im[p] = saturate(u_im >> 1, width)
        re[q] = saturate((v_re * tc + v_im * ts) >> 14, width)
        im[q] = saturate((v_im * tc - v_re * ts) >> 14, width)
    return re, im


def bin_energies(re, im, sf):
    energies = np.zeros(1 << sf, dtype=np.int64)
    energies[bit_reverse(np.arange(1 << sf), sf)] = re * re + im * im
    return energies


def symbol_pass(ring_i, ring_q, start, position, rate, sf, width=FFT_WIDTH):
    y_i, y_q = resample(ring_i, ring_q, start, position, rate, 1 << sf)
    f_re, f_im = dechirp(y_i, y_q, sf, width)
    return bin_energies(*fft(f_re, f_im, sf, width), sf)


def discriminator(early, late):
    difference = late - early
    total = late + early
    if total == 0:
        return 0
    magnitude = abs(difference) * 1024 // total
    return magnitude if difference >= 0 else -magnitude


def symbol_report(slot, sf_code, number, peak, error, peak_energy, width=FFT_WIDTH):
    word0 = (slot << 27) | (sf_code << 25) | ((number & 1023) << 10) | peak
    word1 = ((error & 0xFFF) << 20) | ((peak_energy >> (2 * width - 20)) & 0xFFFFF)
    return (word1 << 32) | word0


def event_report(slot, reason):
    return (1 << 30) | (slot << 27) | (reason << 25)


def decode_report(report):
    word0 = report & 0xFFFFFFFF
    word1 = report >> 32
    fields = {"kind": word0 >> 30, "slot": (word0 >> 27) & 7}
    if fields["kind"] == 1:
        fields["reason"] = (word0 >> 25) & 3
        return fields
    fields.update(sf_code=(word0 >> 25) & 3, overrun=(word0 >> 24) & 1, drops=(word0 >> 20) & 15,
                  number=(word0 >> 10) & 1023, peak=word0 & 1023,
                  error=sign_extend(word1 >> 20, 12), energy=word1 & 0xFFFFF)
    return fields


# Beats

def sample_beat(channel, i, q):
    return (channel << 24) | ((i & 63) << 6) | (q & 63)


def config_beat(index, payload):
    return (KIND_CONFIG << 30) | (index << 28) | (payload & 0x0FFFFFFF)


def start_beats(slot, channel, sf_code, offset, fraction, rate):
    return [config_beat(0, (OPCODE_START << 24) | (slot << 21) | (channel << 16) | (sf_code << 14)),
            config_beat(1, (offset << 16) | fraction),
            config_beat(2, rate)]


def stop_beat(slot):
    return config_beat(0, (OPCODE_STOP << 24) | (slot << 21))


def gains_beat(kp, ki):
    return config_beat(0, (OPCODE_GAINS << 24) | (kp << 4) | ki)


# Lane

class Service:
    def __init__(self, slot, ring_start, start_lower, start_upper, late_upper, end_lower, end_upper):
        self.slot = slot
        self.ring_start = ring_start
        self.start_lower = start_lower
        self.start_upper = start_upper
        self.late_upper = late_upper
        self.end_lower = end_lower
        self.end_upper = end_upper


class Slot:
    def __init__(self, top, lane, number):
        self.top = top
        self.lane = lane
        self.number = number
        self.active = False
        self.sf = None
        self.idle_lower = -math.inf
        self.idle_upper = -math.inf
        self.services = []
        self.last_service = None
        self.outcomes = []

    @property
    def points(self):
        return 1 << self.sf

    def begin(self, channel, sf_code, offset, fraction, rate):
        self.active = True
        self.channel = channel
        self.sf_code = sf_code
        self.sf = 7 + sf_code
        self.start = offset % RING_SAMPLES
        self.frac = fraction << 4
        self.rate = rate
        self.ahead = -offset
        self.symbol = 0
        self.writer = 0
        self.written = 0
        self.ring_i = np.zeros(RING_SAMPLES, dtype=np.int64)
        self.ring_q = np.zeros(RING_SAMPLES, dtype=np.int64)
        self.services = []
        self.last_service = None
        self.last_end_lower = -math.inf
        self.last_end_upper = -math.inf
        self.history = []

    def last_needed(self):
        return ((self.frac + HALF_SAMPLE + (self.points - 1) * self.rate) >> FRAC_BITS) + 2

    def last_on_time(self):
        return (self.frac + (self.points - 1) * self.rate) >> FRAC_BITS

    def complete(self):
        return self.ahead > self.last_needed()

    def write(self, i, q, cycle):
        # The ring start of every pending service must stay readable until
        # its late pass has begun.
        while self.services and self.services[0].ring_start + OVERRUN_AHEAD <= self.written:
            service = self.services.pop(0)
            if cycle <= service.late_upper:
                raise TimingError(f"slot {self.number} symbol ring may be overwritten at cycle {cycle}")
        self.ring_i[self.writer] = i
        self.ring_q[self.writer] = q
        self.writer = (self.writer + 1) % RING_SAMPLES
        self.written += 1
        self.ahead += 1
        while self.complete():
            self.serve(cycle)

    def serve(self, cycle):
        top = self.top
        self.history.append((self.symbol, self.start, self.frac, self.rate, self.written - self.ahead))
        self.lane.schedule(self, cycle)

        on_time = symbol_pass(self.ring_i, self.ring_q, self.start, self.frac, self.rate, self.sf, top.width)
        peak = int(np.argmax(on_time))
        early = symbol_pass(self.ring_i, self.ring_q, self.start, self.frac - HALF_SAMPLE, self.rate, self.sf, top.width)
        late = symbol_pass(self.ring_i, self.ring_q, self.start, self.frac + HALF_SAMPLE, self.rate, self.sf, top.width)
        error = discriminator(int(early[peak]), int(late[peak]))

        top.emit(symbol_report(self.number, self.sf_code, self.symbol, peak, error, int(on_time[peak]), top.width))

        rate = min(max(self.rate + ((error << 10) >> top.ki), RATE_MIN), RATE_MAX)
        advance = self.frac + (self.rate << self.sf) + ((error << 10) >> top.kp)
        step = advance >> FRAC_BITS
        self.frac = advance & ((1 << FRAC_BITS) - 1)
        self.start = (self.start + step) % RING_SAMPLES
        self.ahead -= step
        self.rate = rate
        self.symbol = (self.symbol + 1) % 1024

    def stop(self, cycle):
        if self.ahead > self.last_on_time():
            # The lane judges the stop on the state it holds, so the update
            # of the previous symbol must be certain to have happened.
            if cycle <= self.last_end_upper:
                raise TimingError(f"slot {self.number} stopped while its previous update may be pending")
            symbol = self.symbol
            while self.symbol == symbol:
                self.write(0, 0, cycle)
            self.outcomes.append(("padded", symbol))
        else:
            self.outcomes.append(("discarded", self.symbol))
        self.active = False
        self.idle_lower = max(cycle + 1, self.last_end_lower)
        self.idle_upper = max(cycle, self.last_end_upper) + BUSY_CLEAR_CYCLES

    def busy(self, cycle):
        if self.active or cycle < self.idle_lower:
            return True
        if cycle > self.idle_upper:
            return False
        raise TimingError(f"start for slot {self.number} at cycle {cycle} may find it busy")


class Lane:
    def __init__(self, top, number):
        self.top = top
        self.number = number
        self.slots = [Slot(top, self, 2 * number), Slot(top, self, 2 * number + 1)]
        self.engine_lower = -math.inf
        self.engine_upper = -math.inf

    def schedule(self, slot, cycle):
        start_lower = max(cycle, self.engine_lower)
        start_upper = max(cycle + PORT_CYCLES, self.engine_upper)
        longest = max(service_upper(other.sf) for other in self.slots if other.sf is not None)
        if start_upper > cycle + PORT_CYCLES + 2 * longest:
            raise TimingError(f"lane {self.number} may not keep up with its slots at cycle {cycle}")
        self.engine_lower = start_lower + service_lower(slot.sf)
        self.engine_upper = start_upper + service_upper(slot.sf)
        service = Service(slot.number, slot.written - slot.ahead, start_lower, start_upper,
                          start_upper + late_pass_upper(slot.sf), self.engine_lower, self.engine_upper)
        slot.services.append(service)
        slot.last_service = service
        slot.last_end_lower = service.end_lower
        slot.last_end_upper = service.end_upper
        self.top.pending_updates.append(service.end_upper)


# Top

class StrTop:
    def __init__(self, width=FFT_WIDTH):
        self.width = width
        self.reports = []
        self.reset()

    def reset(self):
        self.kp = KP_RESET
        self.ki = KI_RESET
        self.lanes = [Lane(self, number) for number in range(4)]
        self.slots = [slot for lane in self.lanes for slot in lane.slots]
        self.packet = None
        self.mode_request = False
        self.pending_updates = []

    def emit(self, report):
        self.reports.append(report)

    def pause(self):
        """Beats after this may come any number of cycles later than stated."""
        for slot in self.slots:
            slot.idle_lower = -math.inf

    def all_idle(self):
        """The block has shown every slot idle, as after a mode change."""
        for slot in self.slots:
            if slot.active:
                raise TimingError(f"slot {slot.number} still runs")
            slot.idle_lower = -math.inf
            slot.idle_upper = -math.inf
            slot.last_end_upper = -math.inf
        for lane in self.lanes:
            lane.engine_lower = -math.inf
            lane.engine_upper = -math.inf
        self.pending_updates = []

    def beat(self, data, cycle):
        kind = data >> 30
        if kind == KIND_SAMPLE:
            channel = (data >> 24) & 31
            i = sign_extend(data >> 6, 6)
            q = sign_extend(data, 6)
            for slot in self.slots:
                if slot.active and slot.channel == channel:
                    slot.write(i, q, cycle)
        elif kind == KIND_CONFIG:
            self.config(data, cycle)

    def config(self, data, cycle):
        index = (data >> 28) & 3
        payload = data & 0x0FFFFFFF
        if index == 0:
            self.packet = None
            if (payload >> 24) & 15 not in PACKET_BEATS:
                return
            self.packet = [payload]
        elif self.packet is None or len(self.packet) != index:
            self.packet = None
            return
        else:
            self.packet.append(payload)
        opcode = (self.packet[0] >> 24) & 15
        if len(self.packet) == PACKET_BEATS[opcode]:
            packet = self.packet
            self.packet = None
            self.execute(opcode, packet, cycle)

    def execute(self, opcode, packet, cycle):
        slot = self.slots[(packet[0] >> 21) & 7]
        if opcode == OPCODE_START:
            if self.mode_request:
                self.emit(event_report(slot.number, REASON_MODE))
            elif slot.busy(cycle):
                self.emit(event_report(slot.number, REASON_BUSY))
            else:
                offset = max((packet[1] >> 16) & 0xFFF, OFFSET_MIN)
                rate = min(max(packet[2] & 0x3FFFFF, RATE_MIN), RATE_MAX)
                slot.begin((packet[0] >> 16) & 31, (packet[0] >> 14) & 3, offset, packet[1] & 0xFFFF, rate)
        elif opcode == OPCODE_STOP:
            if slot.active:
                slot.stop(cycle)
        else:
            self.pending_updates = [end for end in self.pending_updates if end >= cycle]
            if self.pending_updates:
                raise TimingError(f"gains change at cycle {cycle} while a loop update may be pending")
            self.kp = (packet[0] >> 4) & 15
            self.ki = packet[0] & 15
