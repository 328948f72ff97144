"""Self-checks of the reference model and the case generator."""

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import str_model as model  # noqa: E402


def lagrange(a, b, c, e, mu):
    return (-a * mu * (mu - 1) * (mu - 2) / 6 + b * (mu + 1) * (mu - 1) * (mu - 2) / 2
            - c * (mu + 1) * mu * (mu - 2) / 2 + e * (mu + 1) * mu * (mu - 1) / 6)


def run_packets(specs, gains=None, pace=24):
    """Run one packet per spec through the top and return (packet, reports, slot history)."""
    run = gen_cases.Run("check", 5, "")
    run.segment("main", 0)
    if gains is not None:
        gen_cases.set_gains(run, 10, gains)
    packets = []
    for number, spec in enumerate(specs):
        spec = dict(spec)
        slot = spec.pop("slot")
        sf = spec.pop("sf")
        symbols = spec.pop("symbols")
        stream = run.channel(number + 1, spec.pop("pace", pace), 100 + 7 * number, noise=spec.pop("noise", 1.0))
        packet = stream.packet(slot, sf, symbols, 10, **spec)
        run.stop_when_padded(packet)
        packets.append(packet)
    run.build()
    decoded = [model.decode_report(report) for report in run.segments[0].reports]
    results = []
    for packet in packets:
        reports = [fields for fields in decoded if fields["kind"] == 0 and fields["slot"] == packet.slot]
        history = run.top.slots[packet.slot].history
        results.append((packet, reports, history))
    return results


def window_errors(packet, history):
    """Window start minus the true symbol start, in samples, for every served symbol."""
    errors = []
    for symbol, _, frac, _, ring_start in history:
        if symbol < packet.symbols:
            errors.append(ring_start + frac / (1 << 20) - packet.bounds[symbol])
    return errors


# Package and tables

def test_fft_width_from_package():
    assert 13 <= model.FFT_WIDTH <= 16
    assert model.read_fft_width() == model.FFT_WIDTH


def test_tables_have_no_rounding_ties():
    for amplitude, size in ((127, 512), (8191, 1024)):
        for index in range(size):
            for value in (math.cos(2 * math.pi * index / size), math.sin(2 * math.pi * index / size)):
                assert abs((amplitude * value) % 1.0 - 0.5) > 1e-4
    assert model.CHIRP_COS[0] == 127 and model.CHIRP_SIN[128] == 127
    assert model.TWIDDLE_COS[0] == 8191 and model.TWIDDLE_SIN[256] == 8191


def test_chirp_phase_recursion():
    for sf in range(7, 11):
        phase = model.chirp_phase(sf)
        for k in range(len(phase) - 1):
            assert phase[k + 1] == (phase[k] + ((2 * k + 1) << (10 - sf)) - 1024) % 2048


# FFT

def test_fft_follows_numpy():
    rng = np.random.default_rng(1)
    width = model.FFT_WIDTH
    limit = 1 << (width - 2)
    for sf in range(7, 11):
        points = 1 << sf
        for trial in range(4):
            re = rng.integers(-limit, limit, points)
            im = rng.integers(-limit, limit, points)
            out_re, out_im = model.fft(re, im, sf, width)
            result = np.zeros(points, dtype=complex)
            result[model.bit_reverse(np.arange(points), sf)] = out_re + 1j * out_im
            reference = np.fft.fft(re + 1j * im) / points
            error = np.abs(result - reference)
            assert error.max() <= 4 + 0.002 * np.abs(reference).max(), (sf, error.max())
            assert np.sqrt(np.mean(error ** 2)) < 2.0


def test_fft_tone_lands_in_its_bin():
    width = model.FFT_WIDTH
    for sf in range(7, 11):
        points = 1 << sf
        k = np.arange(points)
        for tone in (0, 1, points // 3, points - 1):
            signal = np.round((1 << (width - 2)) * np.exp(2j * np.pi * tone * k / points))
            energies = model.bin_energies(*model.fft(signal.real.astype(np.int64), signal.imag.astype(np.int64),
                                                     sf, width), sf)
            assert int(np.argmax(energies)) == tone


# Resampler

def test_farrow_follows_lagrange():
    rng = np.random.default_rng(2)
    taps = rng.integers(-32, 32, (4, 2000))
    mu = rng.integers(0, 256, 2000)
    fixed = model.farrow(*taps, mu)
    reference = 6 * lagrange(*taps.astype(float), mu / 256.0)
    assert np.abs(fixed - reference).max() <= 3.0


def test_farrow_fits_ten_bits():
    corners = np.array(np.meshgrid(*[[-32, 31]] * 4, np.arange(256), indexing="ij")).reshape(5, -1)
    values = model.farrow(*corners[:4], corners[4])
    assert values.min() >= -512 and values.max() <= 511


def test_resample_reads_the_ring():
    rng = np.random.default_rng(3)
    ring_i = rng.integers(-32, 32, model.RING_SAMPLES)
    ring_q = rng.integers(-32, 32, model.RING_SAMPLES)
    start = model.RING_SAMPLES - 3
    rate = 0x200123
    position = 0x4321 - model.HALF_SAMPLE
    y_i, y_q = model.resample(ring_i, ring_q, start, position, rate, 128)
    for k in range(128):
        t = position + k * rate
        r = math.floor(t / (1 << 20))
        mu = ((t >> 12) & 255) / 256.0
        taps = [(start + r + offset) % model.RING_SAMPLES for offset in (-1, 0, 1, 2)]
        assert abs(y_i[k] - 6 * lagrange(*ring_i[taps].astype(float), mu)) <= 3.0
        assert abs(y_q[k] - 6 * lagrange(*ring_q[taps].astype(float), mu)) <= 3.0


# Loop arithmetic and reports

def test_discriminator_truncates_toward_zero():
    assert model.discriminator(0, 0) == 0
    assert model.discriminator(100, 101) == 5
    assert model.discriminator(101, 100) == -5
    assert model.discriminator(0, 7) == 1024
    assert model.discriminator(7, 0) == -1024


def test_report_fields():
    report = model.symbol_report(5, 3, 1029, 700, -3, (1 << (2 * model.FFT_WIDTH - 1)) - 1)
    fields = model.decode_report(report)
    assert (fields["kind"], fields["slot"], fields["sf_code"], fields["number"]) == (0, 5, 3, 5)
    assert (fields["peak"], fields["error"], fields["overrun"], fields["drops"]) == (700, -3, 0, 0)
    assert fields["energy"] == (1 << 19) - 1
    event = model.decode_report(model.event_report(6, model.REASON_MODE))
    assert (event["kind"], event["slot"], event["reason"]) == (1, 6, 2)
    assert model.event_report(6, 2) >> 32 == 0


# Top

def test_decoder_discards_malformed_packets():
    top = model.StrTop()
    start = model.start_beats(3, 8, 0, 10, 0, 0x200000)
    sequences = [
        [start[0], start[2]],
        [start[1], start[2]],
        [model.config_beat(0, (5 << 24) | (3 << 21)), start[1], start[2]],
        [start[0], model.stop_beat(0), start[1], start[2]],
        [start[0], start[1], start[1], start[2]],
        [model.gains_beat(1, 2), start[1], start[2]],
    ]
    cycle = 0
    for beats in sequences:
        for data in beats:
            cycle += 1
            top.beat(data, cycle)
        assert not top.slots[3].active
    for data in [start[0], model.sample_beat(1, 3, 4), 0x80000000, start[1], start[2]]:
        cycle += 1
        top.beat(data, cycle)
    assert top.slots[3].active


def test_start_clamps_offset_and_rate():
    top = model.StrTop()
    for number, (offset, rate) in enumerate(((1, 0x0C0000), (7, 0x3FFFFF))):
        for cycle, data in enumerate(model.start_beats(number, 2, 1, offset, 0x8000, rate)):
            top.beat(data, 10 * number + cycle)
    assert (top.slots[0].start, top.slots[0].ahead, top.slots[0].rate) == (4, -4, 0x100000)
    assert (top.slots[1].start, top.slots[1].frac, top.slots[1].rate) == (7, 0x80000, 0x2FFFFF)


def test_refused_starts():
    top = model.StrTop()
    beats = model.start_beats(2, 1, 0, 10, 0, 0x200000)
    for cycle, data in enumerate(beats):
        top.beat(data, cycle)
    for cycle, data in enumerate(beats):
        top.beat(data, 100 + cycle)
    top.beat(model.stop_beat(2), 200)
    try:
        top.beat(beats[0], 210)
        top.beat(beats[1], 211)
        top.beat(beats[2], 212)
    except model.TimingError:
        pass
    else:
        raise AssertionError("a start just after a stop has no fixed outcome")
    for cycle, data in enumerate(beats):
        top.beat(data, 1000 + cycle)
    assert top.slots[2].active
    top.mode_request = True
    for cycle, data in enumerate(model.start_beats(4, 1, 0, 10, 0, 0x200000)):
        top.beat(data, 2000 + cycle)
    assert [model.decode_report(report)["reason"] for report in top.reports] == [1, 2]


def test_stop_pads_or_discards():
    top = model.StrTop()
    for data in model.start_beats(0, 1, 0, 4, 0, 0x200000) + model.start_beats(1, 2, 0, 4, 0, 0x200000):
        top.beat(data, 0)
    for count in range(260):
        top.beat(model.sample_beat(1, 1, -1), 10 + 20 * count)
    for count in range(100):
        top.beat(model.sample_beat(2, 1, -1), 6000 + 20 * count)
    top.beat(model.stop_beat(0), 9000)
    top.beat(model.stop_beat(1), 9001)
    assert top.slots[0].outcomes == [("padded", 0)]
    assert top.slots[1].outcomes == [("discarded", 0)]
    assert [model.decode_report(report)["slot"] for report in top.reports] == [0]


# End to end

def test_clean_chirps_give_their_symbols():
    specs = [dict(slot=2 * lane, sf=7 + lane, symbols=4, delta=0.0, timing_error=0.0, rate_error=0.0,
                  noise=0.0, pace=40) for lane in range(4)]
    for packet, reports, _ in run_packets(specs, gains=gen_cases.TRACKING_GAINS):
        assert len(reports) == packet.symbols
        assert [fields["peak"] for fields in reports] == list(packet.values)
        assert [fields["number"] for fields in reports] == list(range(packet.symbols))


def test_early_window_gives_positive_error():
    specs = [dict(slot=0, sf=8, symbols=2, delta=0.0, timing_error=-0.4, rate_error=0.0, noise=0.0),
             dict(slot=2, sf=8, symbols=2, delta=0.0, timing_error=0.4, rate_error=0.0, noise=0.0)]
    early, late = run_packets(specs)
    assert early[1][0]["error"] > 100
    assert late[1][0]["error"] < -100


def test_loop_pulls_timing_and_rate_in():
    specs = [dict(slot=0, sf=7, symbols=60, timing_error=0.4, rate_error=20e-6, delta=40e-6),
             dict(slot=2, sf=8, symbols=40, timing_error=-0.4, rate_error=-20e-6, delta=-40e-6),
             dict(slot=4, sf=9, symbols=24, timing_error=0.4, rate_error=15e-6, delta=30e-6, pace=30),
             dict(slot=6, sf=10, symbols=10, timing_error=-0.35, rate_error=-10e-6, delta=-30e-6,
                  drift=1e-6, pace=40)]
    for packet, reports, history in run_packets(specs, gains=gen_cases.TRACKING_GAINS):
        errors = window_errors(packet, history)
        assert abs(errors[0]) > 0.3
        assert max(abs(error) for error in errors[-3:]) < 0.15, (packet.sf, errors)
        assert all(fields["peak"] == value for fields, value in zip(reports, packet.values))


def test_generation_is_deterministic():
    first = gen_cases.busy_race()
    first.build()
    second = gen_cases.busy_race()
    second.build()
    assert first.segments[0].beats == second.segments[0].beats
    assert first.segments[0].reports == second.segments[0].reports


def main():
    failed = []
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failed.append(name)
                print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(failed)} failed" if failed else "all passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
