#!/usr/bin/env python3
"""Generate the testbench cases of tests/cases/ from the reference model."""

import argparse
import copy
import heapq
import math
import pathlib
import sys
import textwrap

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import str_model as model  # noqa: E402

MAX_GAP = 0xFFFF
IGNORED_BEAT = 0x80000000
SETTLE_CYCLES = 100


# LoRa signal

def chirp_phase(u, points):
    """Phase of the base up-chirp in cycles, u in chips from 0 to points."""
    return u * u / (2 * points) - u / 2


class Packet:
    """One LoRa packet as received on a channel, in the slot's ring indices."""

    def __init__(self, rng, slot, sf, symbols, offset=None, delta=None, drift=0.0, amplitude=20.0,
                 timing_error=None, rate_error=None, values=None, rate=None):
        self.slot = slot
        self.sf = sf
        self.points = 1 << sf
        self.symbols = symbols
        self.amplitude = amplitude
        self.values = rng.integers(0, self.points, symbols) if values is None else np.asarray(values)
        self.t0 = rng.uniform(8.0, 30.0) if offset is None else offset
        delta = rng.uniform(-50e-6, 50e-6) if delta is None else delta
        self.ratios = 2.0 * (1.0 + delta + drift * np.arange(symbols + 1))
        self.bounds = self.t0 + np.concatenate(([0.0], np.cumsum(self.points * self.ratios[:symbols])))
        self.phase = rng.uniform(0.0, 1.0)

        # Hand-over as the preamble detector sees it
        timing_error = rng.uniform(-0.15, 0.15) if timing_error is None else timing_error
        rate_error = rng.uniform(-8e-6, 8e-6) if rate_error is None else rate_error
        guess = self.t0 + timing_error
        self.offset = int(math.floor(guess))
        self.fraction = int(round((guess - self.offset) * 65536))
        if self.fraction == 65536:
            self.offset += 1
            self.fraction = 0
        self.rate = int(round(self.ratios[0] * (1.0 + rate_error) * (1 << 20))) if rate is None else rate

    @property
    def sf_code(self):
        return self.sf - 7

    @property
    def end(self):
        return self.bounds[-1]

    def signal(self, index):
        index = np.asarray(index, dtype=float)
        phase = np.zeros(index.shape)
        present = np.zeros(index.shape, dtype=bool)

        # Tail of the down-chirps ahead of the first data symbol
        sync = (index < self.t0) & (index >= self.t0 - 2.25 * self.points * self.ratios[0])
        chips = np.mod((index[sync] - self.t0) / self.ratios[0], self.points)
        phase[sync] = -chirp_phase(chips, self.points)
        present |= sync

        for symbol in range(self.symbols):
            inside = (index >= self.bounds[symbol]) & (index < self.bounds[symbol + 1])
            chips = (index[inside] - self.bounds[symbol]) / self.ratios[symbol]
            phase[inside] = chirp_phase(np.mod(chips + self.values[symbol], self.points), self.points)
            present |= inside

        return np.where(present, self.amplitude * np.exp(2j * np.pi * (phase + self.phase)), 0.0)

    def start_beats(self, channel):
        return model.start_beats(self.slot, channel, self.sf_code, self.offset, self.fraction, self.rate)


class Channel:
    """Samples of one channel, one beat every pace cycles from time begin."""

    def __init__(self, run, number, pace, begin, end=None, noise=1.0):
        self.run = run
        self.number = number
        self.pace = pace
        self.begin = begin
        self.end = end
        self.noise = noise
        self.packets = []

    def time(self, index):
        return self.begin + index * self.pace

    def packet(self, slot, sf, symbols, at, spread=0.01, **options):
        """Add a packet whose ring index 0 is channel sample at."""
        packet = Packet(self.run.rng, slot, sf, symbols, **options)
        packet.first = at
        packet.channel = self
        packet.segment = self.run.segments[-1].name
        packet.stop = "none"
        self.packets.append(packet)
        self.run.packets.append(packet)
        when = self.time(at) - self.pace / 2 - 2 * spread
        packet.begin = when
        for position, data in enumerate(packet.start_beats(self.number)):
            self.run.push(when + spread * position, data)
        return packet

    def samples(self):
        if self.end is None:
            last = max(packet.first + packet.end for packet in self.packets)
            self.end = self.time(int(math.ceil(last)) + 2048)
        count = max(0, int(math.ceil((self.end - self.begin) / self.pace)))
        index = np.arange(count)
        total = np.zeros(count, dtype=complex)
        for packet in self.packets:
            total += packet.signal(index - packet.first)
        rng = self.run.rng
        total += self.noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        i = np.clip(np.round(total.real), -32, 31).astype(int)
        q = np.clip(np.round(total.imag), -32, 31).astype(int)
        return [model.sample_beat(self.number, int(a), int(b)) for a, b in zip(i, q)]


class Segment:
    def __init__(self, name, begin, action, feed, note):
        self.name = name
        self.begin = begin
        self.action = action
        self.feed = feed
        self.note = note
        self.beats = []
        self.reports = []
        self.marks = []
        self.first_cycle = None
        self.last_cycle = None


class Run:
    """A beat schedule on one time line, cut into segments, fed to the model as it is built."""

    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.top = model.StrTop()
        self.channels = []
        self.items = []
        self.triggers = []
        self.segments = []
        self.packets = []
        self.notes = []
        self.sequence = 0

    def channel(self, number, pace, begin, end=None, noise=1.0):
        channel = Channel(self, number, pace, begin, end, noise)
        self.channels.append(channel)
        return channel

    def push(self, time, data, feed=True, channel=None):
        heapq.heappush(self.items, (time, self.sequence, data, feed, channel))
        self.sequence += 1

    def config(self, time, beats, feed=True):
        for position, data in enumerate(beats):
            self.push(time + 0.01 * position, data, feed)

    def segment(self, name, begin, action=None, feed=True, note="", settle=None):
        segment = Segment(name, begin, action, feed, note)
        segment.settle = action is not None and action is not mode_requested if settle is None else settle
        self.segments.append(segment)

    def trigger(self, condition, beats=(), then=None, name="trigger"):
        self.triggers.append([condition, list(beats), then, name])

    def stop_when_padded(self, packet, symbol=None, end_channel=True):
        """Stop once the on-time samples of the packet's last symbol are in."""
        symbol = packet.symbols - 1 if symbol is None else symbol

        # A later symbol is taken when the previous update may still be
        # pending behind the other slot.
        def ready(top, cycle):
            slot = top.slots[packet.slot]
            return (cycle > packet.begin and slot.active and slot.symbol >= symbol
                    and slot.ahead > slot.last_on_time() and cycle > slot.last_end_upper)
        packet.stop = "padded"
        self.trigger(ready, [model.stop_beat(packet.slot)], self.ender(packet) if end_channel else None,
                     f"stop of slot {packet.slot}")

    def stop_when_half(self, packet, symbol, end_channel=True):
        """Stop halfway through a symbol, which is then discarded."""
        def ready(top, cycle):
            slot = top.slots[packet.slot]
            return (cycle > packet.begin and slot.active and slot.symbol == symbol
                    and slot.ahead >= max(1, slot.last_on_time() // 2))
        packet.stop = "discarded"
        self.trigger(ready, [model.stop_beat(packet.slot)], self.ender(packet) if end_channel else None,
                     f"stop of slot {packet.slot}")

    def ender(self, packet):
        def end(time):
            packet.channel.end = min(packet.channel.end, time + 1)
        return end

    def build(self):
        for channel in self.channels:
            channel.beats = channel.samples()
            if channel.beats:
                self.push(channel.time(0), channel.beats[0], channel=(channel, 0))

        segments = iter(self.segments)
        current = next(segments)
        upcoming = next(segments, None)
        self.open(current)
        cycle = current.first_cycle - 1

        while self.items:
            time, _, data, feed, source = heapq.heappop(self.items)
            if source is not None:
                channel, index = source
                if time >= channel.end:
                    continue
                if index + 1 < len(channel.beats):
                    self.push(channel.time(index + 1), channel.beats[index + 1], channel=(channel, index + 1))

            while upcoming is not None and time >= upcoming.begin:
                current = upcoming
                upcoming = next(segments, None)
                self.open(current)
                cycle = max(cycle, current.first_cycle - 1)

            wanted = max(int(math.ceil(time)), cycle + 1)
            gap = wanted - (cycle + 1) if current.beats else wanted - current.first_cycle
            while gap > MAX_GAP:
                current.beats.append((MAX_GAP, IGNORED_BEAT))
                gap -= MAX_GAP + 1
            cycle = wanted
            if not current.beats:
                current.unfed_first = not feed
            current.beats.append((gap, data))
            current.last_cycle = cycle

            if feed and current.feed:
                before = len(self.top.reports)
                self.top.beat(data, cycle)
                current.reports.extend(self.top.reports[before:])
                current.marks.extend([(len(current.beats), cycle)] * (len(self.top.reports) - before))
                for trigger in self.triggers:
                    condition, beats, then, _ = trigger
                    if condition is not None and condition(self.top, cycle):
                        trigger[0] = None
                        self.config(time + 0.001, beats)
                        if then is not None:
                            then(time)

        for trigger in self.triggers:
            if trigger[0] is not None:
                raise RuntimeError(f"{self.name}: {trigger[3]} never fired")
        for segment in self.segments:
            if not segment.beats:
                raise RuntimeError(f"{self.name}/{segment.name}: no beats")
            # After a reset or a mode change the input needs a few cycles to open
            if segment.settle and segment.beats[0][0] < SETTLE_CYCLES and not segment.unfed_first:
                raise RuntimeError(f"{self.name}/{segment.name}: first beat too early")

    def open(self, segment):
        segment.first_cycle = int(math.ceil(segment.begin))
        if segment.action is not None:
            segment.action(self.top)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        for segment in self.segments:
            with open(folder / f"{segment.name}.beats.hex", "w") as handle:
                for gap, data in segment.beats:
                    handle.write(f"{gap:04x}{data:08x}\n")
                handle.write("ffffffffffff\n")
            with open(folder / f"{segment.name}.reports.hex", "w") as handle:
                for report in segment.reports:
                    handle.write(f"{report:016x}\n")
                handle.write("ffffffffffffffff\n")


# Runs

TRACKING_GAINS = (1, 13)


def set_gains(run, time, gains=TRACKING_GAINS):
    run.config(time, [model.gains_beat(*gains)])


def reset(top):
    top.reset()
    top.pause()


def mode_requested(top):
    top.pause()
    top.mode_request = True


def mode_changed(top):
    top.mode_request = False
    top.all_idle()
    top.pause()


def workload():
    run = Run("workload", 11, "Eight packets of SF7 to SF10 in all slots, sustained to the end of the run.")
    run.segment("main", 0)
    set_gains(run, 10)
    plan = [
        # slot, channel, sf, pace, symbols, drift per symbol
        (0, 3, 10, 40, 6, 1e-6),
        (1, 7, 7, 20, 100, 0.0),
        (2, 12, 9, 24, 21, 0.0),
        (3, 12, 8, 24, 42, 0.0),
        (4, 20, 10, 40, 6, -1e-6),
        (5, 21, 7, 22, 92, 0.0),
        (6, 25, 9, 26, 19, 0.0),
        (7, 30, 8, 28, 36, 0.0),
    ]
    shared = {}
    for slot, channel, sf, pace, symbols, drift in plan:
        if channel not in shared:
            shared[channel] = run.channel(channel, pace, 100 + 37 * slot)
        stream = shared[channel]
        amplitude = 14.0 if channel == 12 else 20.0
        packet = stream.packet(slot, sf, symbols, 20 + 3 * slot, drift=drift, amplitude=amplitude)
        run.stop_when_padded(packet, end_channel=channel != 12)
    return run


def loop_latency():
    run = Run("loop_latency", 12, "One SF10 packet in each lane, the lane's other slot idle.")
    run.segment("main", 0)
    set_gains(run, 10)
    for lane, (slot, channel) in enumerate(((0, 1), (2, 2), (5, 4), (7, 6))):
        stream = run.channel(channel, 34, 100 + 8000 * lane)
        packet = stream.packet(slot, 10, 4, 12)
        run.stop_when_padded(packet)
    return run


def stop_start():
    run = Run("stop_start", 13, "Stops after the last sample and in mid-symbol, starts to busy slots.")
    run.segment("main", 0)
    set_gains(run, 10)

    stream = run.channel(2, 20, 100)
    padded = stream.packet(0, 8, 5, 10)
    run.stop_when_padded(padded)

    stream = run.channel(5, 20, 130)
    halfway = stream.packet(2, 7, 12, 10)
    run.stop_when_half(halfway, 8)

    stream = run.channel(9, 24, 160)
    busy = stream.packet(4, 9, 6, 10)
    run.stop_when_padded(busy)
    run.config(stream.time(10 + 3000), model.start_beats(4, 10, 0, 20, 0, 0x200000))
    run.notes.append("Slot 4 gets a second start while its packet runs, which is refused with reason 1.")

    # Slot 7's last symbol waits behind a slot 6 service when the stop and a
    # new start arrive, so the start must be refused.
    other = run.channel(13, 24, 190).packet(6, 9, 6, 10)
    run.stop_when_padded(other)
    queued = run.channel(15, 24, 220).packet(7, 7, 30, 10)
    seen = {"symbol": 0}

    def behind_other(top, cycle):
        slot6 = top.slots[6]
        slot7 = top.slots[7]
        completed = slot7.active and slot7.symbol != seen["symbol"]
        seen["symbol"] = slot7.symbol if slot7.active else seen["symbol"]
        service = slot6.last_service
        return (completed and slot7.symbol >= 3 and service is not None
                and service.start_upper < cycle and service.end_lower > cycle + 500)
    run.trigger(behind_other, [model.stop_beat(7)] + model.start_beats(7, 16, 1, 12, 0, 0x200000),
                run.ender(queued), "stop of slot 7 behind slot 6")
    queued.stop = "discarded"
    run.notes.append("Slot 7 is stopped, and started again at once, right after a symbol that completes "
                     "while the lane serves slot 6. The start is refused with reason 1, the waiting symbol "
                     "is reported and the next one discarded.")

    again = run.channel(16, 20, 150000).packet(7, 8, 4, 10)
    run.stop_when_padded(again)
    return run


def config():
    run = Run("config", 14, "Configuration decoder: malformed packets, clamps, gains.")
    run.segment("main", 0)

    # Default gains
    stream = run.channel(4, 20, 100)
    first = stream.packet(1, 7, 8, 10)
    run.stop_when_padded(first)

    # Malformed starts for slot 3, whose channel carries samples throughout
    run.channel(8, 25, 110, 90000)
    bad = model.start_beats(3, 8, 0, 10, 0, 0x200000)
    run.config(1000, [bad[0], bad[2]])
    run.config(1200, [bad[1]])
    run.config(1400, [model.config_beat(0, (5 << 24) | (3 << 21) | (8 << 16)), bad[1], bad[2]])
    run.config(1600, [model.config_beat(0, (3 << 21) | (8 << 16)), bad[1], bad[2]])
    run.config(1800, [bad[0], model.stop_beat(0), bad[1], bad[2]])
    run.config(2000, [bad[0], bad[1], bad[1], bad[2]])
    run.config(2200, [bad[0], bad[1], model.config_beat(3, bad[2] & 0x0FFFFFFF)])
    run.config(2400, [IGNORED_BEAT | 0x123, 0xC0000000 | (3 << 21), IGNORED_BEAT])
    run.notes.append("Slot 3 gets only malformed starts (beat 2 without beat 1, beat 1 alone, opcodes 5 and "
                     "0, a start cut short by a stop beat, a repeated beat 1, a beat 3) and must never "
                     "report, although channel 8 carries samples.")

    # A start and a stop in consecutive packets, and a stop for an idle slot
    run.config(3000, model.start_beats(0, 9, 0, 10, 0, 0x200000) + [model.stop_beat(0), model.stop_beat(5)])
    run.notes.append("Slot 0 is started and stopped in consecutive packets before any sample, and slot 5 "
                     "gets a stop while idle. Neither reports.")

    # Offset below 4
    low = run.channel(10, 20, 4000).packet(2, 8, 5, 10, offset=3.6, timing_error=-1.6)
    run.stop_when_padded(low)
    run.notes.append(f"Slot 2 is started with offset {low.offset}, taken as 4.")

    # Rate outside the range
    slow = run.channel(11, 40, 5000).packet(5, 7, 6, 10, rate=0x0C0000)
    fast = run.channel(12, 20, 5500).packet(6, 7, 6, 10, rate=0x3FFFFF)
    run.stop_when_half(slow, 4)
    run.stop_when_half(fast, 2)
    run.notes.append("Slots 5 and 6 are started with rate ratios 0x0C0000 and 0x3FFFFF, clamped to "
                     "0x100000 and 0x2FFFFF.")

    # New gains once every slot is idle, then a stray beat 1
    run.config(70000, [model.gains_beat(*TRACKING_GAINS), bad[1]])
    run.notes.append(f"Gains kp {TRACKING_GAINS[0]} and ki {TRACKING_GAINS[1]} are set at cycle 70,000 "
                     "while every slot is idle, followed by a stray beat 1.")

    # Starts spread over the sample beats of their own channel
    again = run.channel(9, 20, 71000).packet(0, 7, 8, 20, spread=45)
    run.stop_when_padded(again)
    late = run.channel(8, 25, 90000).packet(3, 8, 4, 10, spread=30)
    run.stop_when_padded(late)
    run.notes.append("Slots 0 and 3 then get starts whose beats are spread among sample beats, and run "
                     "normally.")
    return run


def backpressure():
    run = Run("backpressure", 15, "Eight short-symbol packets that produce more reports than the report path holds.")
    run.segment("main", 0)
    set_gains(run, 10)
    for slot in range(8):
        sf = 8 if slot == 6 else 7
        stream = run.channel(slot + 1, 24, 100 + 23 * slot)
        packet = stream.packet(slot, sf, 40 if sf == 7 else 20, 10)
        run.stop_when_padded(packet)
    return run


def mode_change():
    run = Run("mode_change", 16, "Wide to narrow and back, with packets running when the change is asked for.")
    run.segment("wide", 0)
    set_gains(run, 10)
    first = run.channel(1, 20, 100).packet(0, 7, 14, 10)
    second = run.channel(2, 20, 140).packet(3, 8, 8, 10)

    run.segment("drain", 40000, mode_requested,
                note="sys_narrow raised")
    run.config(42000, model.start_beats(5, 6, 0, 10, 0, 0x200000))
    run.stop_when_padded(first)
    run.stop_when_half(second, 6)
    run.notes.append("In drain, slot 5 is started about 2,000 cycles after the request and is refused "
                     "with reason 2.")

    run.segment("closed", 100000, feed=False,
                note="sys_narrow_ack risen, sys_smp_narrow still low")
    run.channel(5, 20, 100000, 106000).packet(1, 7, 6, 10)

    run.segment("narrow", 110000, mode_changed,
                note="sys_smp_narrow raised")
    third = run.channel(5, 20, 110200).packet(1, 7, 8, 10)
    run.stop_when_padded(third)
    fourth = run.channel(9, 20, 110300).packet(6, 8, 4, 10)
    run.stop_when_padded(fourth)

    run.segment("wide_again", 170000, mode_changed,
                note="change back to wide mode")
    fifth = run.channel(3, 20, 170200).packet(2, 8, 4, 10)
    run.stop_when_padded(fifth)
    sixth = run.channel(11, 20, 170300).packet(7, 7, 8, 10)
    run.stop_when_padded(sixth)
    return run


def reset_dsp():
    run = Run("reset_dsp", 17, "rst_dsp_n in mid-traffic, then packets from idle slots.")
    run.segment("before", 0)
    set_gains(run, 10)
    cut = 120000
    run.channel(1, 20, 100, cut).packet(0, 7, 60, 10)
    run.channel(2, 20, 130, cut).packet(3, 8, 30, 10)
    run.channel(3, 22, 160, cut).packet(4, 7, 60, 10)
    run.channel(4, 24, 190, cut).packet(6, 9, 8, 10)

    run.segment("after", cut, reset, note="rst_dsp_n")
    junk = model.start_beats(7, 6, 0, 10, 0, 0x200000)
    run.push(cut, junk[0], feed=False)
    run.config(cut + 250, junk[1:])
    run.notes.append("The first beat of after is beat 0 of a start for slot 7 on channel 6, sent in the "
                     "first clk_dsp cycle after release, so it is ignored. Its beats 1 and 2 follow 250 "
                     "cycles later and are discarded. Slot 7 must never report, although channel 6 "
                     "carries samples for slot 6.")
    packet = run.channel(6, 20, cut + 400).packet(6, 7, 10, 10)
    run.stop_when_padded(packet)
    packet = run.channel(1, 20, cut + 450).packet(0, 8, 5, 10)
    run.stop_when_padded(packet)
    return run


def reset_sys():
    run = Run("reset_sys", 18, "rst_sys_n in narrow mode, then both resets together.")
    run.segment("narrow", 0, note="change to narrow mode")
    set_gains(run, 10)
    run.channel(1, 20, 100, 30000).packet(1, 7, 30, 10)
    run.channel(2, 20, 130, 30000).packet(2, 8, 12, 10)

    run.segment("wide", 40000, reset, note="rst_sys_n")
    run.channel(3, 20, 40100, 90000).packet(4, 7, 30, 10)
    run.channel(5, 20, 40150, 90000).packet(7, 8, 12, 10)

    run.segment("after", 100000, reset, note="rst_sys_n and rst_dsp_n")
    packet = run.channel(4, 20, 100100).packet(0, 7, 10, 10)
    run.stop_when_padded(packet)
    packet = run.channel(6, 20, 100150).packet(7, 8, 5, 10)
    run.stop_when_padded(packet)
    return run


def reset_change():
    run = Run("reset_change", 19, "rst_dsp_n while a mode change waits for running packets.")
    run.segment("before", 0)
    set_gains(run, 10)
    run.channel(1, 20, 100, 40000).packet(2, 8, 20, 10)
    run.channel(2, 24, 130, 40000).packet(5, 9, 6, 10)

    def reset_and_change(top):
        top.reset()
        top.all_idle()
        top.pause()

    run.segment("after", 90000, reset_and_change, note="sys_narrow, then rst_dsp_n")
    packet = run.channel(1, 20, 90100).packet(2, 7, 10, 10)
    run.stop_when_padded(packet)
    packet = run.channel(7, 20, 90150).packet(7, 8, 5, 10)
    run.stop_when_padded(packet)

    # One packet for both slots of lane 0, so both ask for the engine in the same cycle
    run.segment("wide", 150000, reset_and_change, note="rst_dsp_n, then sys_narrow low")
    # Drawn from a second generator, so that the earlier segments stay as they were
    shared = run.rng
    run.rng = np.random.default_rng(119)
    packet = run.channel(9, 30, 150100).packet(0, 7, 6, 10)
    run.rng = shared
    twin = copy.copy(packet)
    twin.slot = 1
    run.packets.append(twin)
    for position, data in enumerate(twin.start_beats(9)):
        run.push(packet.begin + 0.03 + 0.01 * position, data)

    # Both stops at once, after the later slot has its last on-time samples
    def both_ready(top, cycle):
        return all(cycle > packet.begin and top.slots[slot].active and top.slots[slot].symbol >= packet.symbols - 1
                   and top.slots[slot].ahead > top.slots[slot].last_on_time()
                   and cycle > top.slots[slot].last_end_upper for slot in (0, 1))
    packet.stop = "padded"
    twin.stop = "padded"
    run.trigger(both_ready, [model.stop_beat(0), model.stop_beat(1)], run.ender(packet), "stops of slots 0 and 1")
    return run


def busy_race():
    run = Run("busy_race", 20, "Four starts in consecutive cycles against a mode request.")
    run.segment("main", 0, note="sys_narrow raised during the start beats")
    set_gains(run, 10)
    for position, slot in enumerate((0, 2, 4, 6)):
        stream = run.channel(position + 1, 20, 1000 + 3 * position + 10.05)
        packet = stream.packet(slot, 7, 6, 0)
        run.stop_when_padded(packet)
    run.notes.append("The twelve start beats for slots 0, 2, 4 and 6 go out in consecutive cycles, on "
                     "lines 2 to 13 of main.beats.hex. The expected reports assume all four are accepted.")
    return run


def reset_start():
    run = Run("reset_start", 21, "Power-up with the sample side's reset asserted from time zero, then a packet in every slot.")
    run.segment("main", 0, reset, note="rst_sys_n and rst_dsp_n from time zero")
    junk = model.start_beats(6, 9, 0, 10, 0, 0x200000)
    run.push(0, junk[0], feed=False)
    run.config(250, junk[1:])
    run.notes.append("The first beat of main is beat 0 of a start for slot 6 on channel 9, sent in the first "
                     "clk_dsp cycle after release, so it is ignored. Its beats 1 and 2 follow 250 cycles later "
                     "and are discarded, so slot 6 must report only for its own start.")
    for slot in range(8):
        stream = run.channel(slot + 2, 24, 400 + 23 * slot)
        packet = stream.packet(slot, 7, 4, 10)
        run.stop_when_padded(packet)
    return run


def reset_cross():
    run = Run("reset_cross", 22, "Packets from idle slots after the reset sweeps.")
    run.segment("after", 0, reset, note="reset sweeps")
    for position, slot in enumerate((0, 3, 4, 7)):
        stream = run.channel(position + 1, 24, 100 + 23 * position)
        packet = stream.packet(slot, 7, 4, 10)
        run.stop_when_padded(packet)
    return run


RUNS = [workload, loop_latency, stop_start, mode_change, reset_dsp, reset_sys, reset_change,
        backpressure, config, busy_race, reset_start, reset_cross]


# README text

README_INTRO = """
Each run of the test plan has its own folder here, with two files per
segment, SEGMENT.beats.hex and SEGMENT.reports.hex, in the formats of the
test plan (section "Stimulus and expected reports"). All of them are
written by model/gen_cases.py from the reference model with fixed seeds,
so a checkout always regenerates the same files (python3
model/gen_cases.py --out tests/cases).

Segments are sent in the order listed. The Sent column says what the
testbench does before a segment, and a dash means that it follows the
previous one at once (or starts the run). The expected reports of a
segment are those of the symbols that its own beats complete, so a packet
that runs on into the next segment reports partly in each. The testbench
should therefore queue the expected reports of every segment it has sent
before comparing. Reports are sorted into one queue per slot and one for
event reports, as the test plan says. Outside backpressure the drop count
is 0, and the overrun flag is 0 everywhere.

In the packet tables, Symbols is the length of the transmitted packet and
Reports the number of symbol reports expected for it. A packet is stopped
once the on-time samples of its last symbol are in, so the lane completes
that symbol with zero samples (padded), or halfway through a symbol, which
is then discarded. Where the lane may still be updating the previous
symbol at that point, the generator waits for a later symbol, so a packet
can report a few symbols of noise after its end.

Most runs set the loop gains to kp 1 and ki 13 with their first beat,
which are also the reset values. Segments that follow a reset keep the
reset gains.

Samples go out faster than real time, one per channel every 20 to 40
cycles. The generator checks every symbol against a lane that takes up to
1.3 times 3 x (N + 40 + SF x (N/2 + 12)) cycles per service, plus 32
cycles from the port to the ring, with N = 2^SF. Within that bound no ring
sample is overwritten before it is read, and every start and stop has one
outcome. A slower lane needs wider spacing. The first beat of a segment
that follows a reset or a mode change comes at least 100 cycles after the
segment starts, unless a note says otherwise.

A segment that ends in a reset stops in mid-traffic. Its expected reports
are the full list, and for each slot the reports that arrive must be a
prefix of it, in order and without repeats. Segments that start after a
reset are compared exactly.
"""

RUN_RULES = {
    "workload": """
``rpt_ready`` is held high. Slots 2 and 3 share channel 12, so they
receive every sample of that channel in the same cycle.
""",
    "loop_latency": """
``rpt_ready`` is held high. The lanes start 8,000 cycles apart, so their
reports never meet in the merge or the FIFO. Every symbol of the run counts
towards ``FIGURE loop_cycles``. The table below gives, for each line of
main.reports.hex, the line of main.beats.hex whose beat completes the
symbol (the beat that carries its last look-ahead sample, or the stop beat
for a padded symbol) and the cycle at which that beat is sent when no
beat is delayed.
""",
    "mode_change": """
The testbench raises ``sys_narrow`` right after the last beat of ``wide``
and sends ``drain`` at once. Slots 0 and 3 then stop, the change goes
ahead once their last services are over, and ``sys_narrow_ack`` rises.
The testbench sends ``closed`` before it raises ``sys_smp_narrow``. These
beats (a start for slot 1 and its samples) must leave no trace, which
``narrow`` shows by starting slot 1 again. After the last beat of ``narrow`` the testbench
lowers ``sys_narrow`` while reports still drain, waits for
``sys_narrow_ack`` to fall, lowers ``sys_smp_narrow`` and sends
``wide_again``.
""",
    "reset_dsp": """
The testbench holds ``rpt_ready`` low for the last 20,000 cycles of
``before``, so that reports wait in the FIFO, and asserts ``rst_dsp_n``
for 250 ns right after its last beat. It tries to take a report in the
first ``clk_sys`` cycle after release (``rpt_valid`` must be low then) and
sends the first beat of ``after`` in the first ``clk_dsp`` cycle after
release.
""",
    "reset_sys": """
The testbench changes to narrow mode with the block idle and sends
``narrow``. It then asserts ``rst_sys_n`` alone for 250 ns. The block
comes back in wide mode with ``sys_narrow_ack`` low, so the testbench
lowers ``sys_narrow`` and ``sys_smp_narrow`` and sends ``wide``. After
that both resets are asserted together for 250 ns, and ``after`` follows.
""",
    "reset_change": """
After the last beat of ``before`` the testbench raises ``sys_narrow``.
The change waits for slots 2 and 5, which never see their stops. About
1,000 cycles later ``rst_dsp_n`` is asserted for 250 ns, the change
completes with the sample side in reset, and ``sys_narrow_ack`` rises. The
testbench then raises ``sys_smp_narrow`` and sends ``after``.

Once ``after`` has drained, ``rst_dsp_n`` is asserted again and
``sys_narrow`` falls two ``clk_sys`` cycles before its release, so the
change back to wide mode runs while mode control holds the sample side in
reset. Until ``sys_narrow_ack`` falls the testbench sends gains beats of kp
0 and ki 0 on ``clk_n``, which must be ignored. It then follows with
``sys_smp_narrow`` and sends ``wide``, where slots 0 and 1 start on the
same packet with the same hand-over, so their first symbols complete in the
same cycle and slot 0 must report first.
""",
    "backpressure": """
The testbench lowers ``rpt_ready`` once it has taken 8 reports and keeps
it low for 160,000 ``clk_dsp`` cycles, so that no lane drops more than 15
reports before its next queued one. Reports come due faster than the FIFO
and the lanes' queues can hold them, so some are dropped. Each report that arrives must equal the expected report of the
same slot and symbol number apart from the drop count, the symbol numbers
of each slot must rise, and for each lane the drop counts must add up to
the lane's expected reports that never arrived. Every lane goes on
queueing reports for a long time after ``rpt_ready`` rises, so every drop
is counted in a report that arrives.
""",
    "config": """
``rpt_ready`` is held high and the run is compared exactly. Slots 1, 2, 5
and 6 run with the reset gains.
""",
    "busy_race": """
The testbench raises ``sys_narrow`` so that the refusal takes effect in
the middle of the twelve start beats. The starts accepted before it are a
prefix of slots 0, 2, 4 and 6 in that order, and each of them must give
exactly its expected reports. Each refused start gives one event report of
reason 2 and no symbol reports. ``sys_narrow_ack`` must rise only after
the stop beat of the last accepted packet has been sent. A run in which
all four starts are accepted, or all refused, has missed the race and
should move the request.
""",
    "reset_start": """
Both resets are low from time zero, so neither falls at power-up, and the
run is made from random initial values. The testbench releases both
resets together about 270 ns after time zero, sends the first beat of
``main`` in the first ``clk_dsp`` cycle after release and reads from the
first ``clk_sys`` cycle. Every slot must then report exactly as the model.
""",
    "reset_cross": """
The run first plays ``reset_start/main`` as ``reset_start`` does. The
reset sweeps of the test plan follow, and ``after`` is sent once the last
sweep has ended, with every slot idle and the reset gains, and compared
exactly.
""",
}


# Output

def segment_rows(run):
    rows = []
    for segment in run.segments:
        cycles = segment.last_cycle - segment.first_cycle + 1
        rows.append((segment.name, str(len(segment.beats)), str(len(segment.reports)), f"{cycles:,}",
                     segment.note or "-"))
    return rows


def packet_rows(run):
    reports = []
    for segment in run.segments:
        if segment.feed:
            for report, (_, cycle) in zip(segment.reports, segment.marks):
                reports.append((model.decode_report(report), cycle))
    rows = []
    for packet in run.packets:
        segment = next(item for item in run.segments if item.name == packet.segment)
        later = [other.begin for other in run.packets if other.slot == packet.slot and other.begin > packet.begin]
        until = min(later, default=math.inf)
        count = sum(1 for fields, cycle in reports
                    if fields["kind"] == 0 and fields["slot"] == packet.slot and packet.begin <= cycle < until)
        rows.append((packet.segment, str(packet.slot), str(packet.channel.number), str(packet.sf),
                     str(packet.symbols), str(count) if segment.feed else "-", f"0x{packet.rate:06X}",
                     packet.stop))
    return rows


def mark_rows(run):
    rows = []
    for segment in run.segments:
        for line, (report, (beat, cycle)) in enumerate(zip(segment.reports, segment.marks), 1):
            fields = model.decode_report(report)
            if fields["kind"] == 0:
                rows.append((segment.name, str(line), str(fields["slot"]), str(fields["number"]), str(beat),
                             f"{cycle:,}"))
    return rows


def table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 76)


def readme(runs):
    text = [".. Generated by model/gen_cases.py, do not edit.", "",
            "===============", "Testbench cases", "===============", ""]
    text += [paragraph(block) + "\n" for block in README_INTRO.strip().split("\n\n")]
    for run in runs:
        title = f"``{run.name}``"
        text += [title, "-" * len(title), "", paragraph(run.summary), ""]
        text += [table(("Segment", "Beats", "Reports", "Cycles", "Sent"), segment_rows(run)), ""]
        text += [table(("Segment", "Slot", "Channel", "SF", "Symbols", "Reports", "Rate", "Stop"),
                       packet_rows(run)), ""]
        for note in run.notes:
            text += [paragraph(note), ""]
        if run.name in RUN_RULES:
            text += [paragraph(RUN_RULES[run.name]), ""]
        if run.name == "loop_latency":
            text += [table(("Segment", "Report", "Slot", "Symbol", "Beat", "Cycle"), mark_rows(run)), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    arguments = parser.parse_args()

    runs = []
    for build in RUNS:
        run = build()
        run.build()
        folder = arguments.out / run.name
        for old in folder.glob("*.hex"):
            old.unlink()
        run.write(folder)
        runs.append(run)
        for name, beats, reports, cycles, _ in segment_rows(run):
            print(f"{run.name}/{name}: {beats} beats, {reports} reports, {cycles} cycles")
    (arguments.out / "README.rst").write_text(readme(runs))


if __name__ == "__main__":
    main()
