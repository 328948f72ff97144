"""FFT of the model under test against NumPy, one assertion per SF, trial and bound."""

import importlib.util
import pathlib
import sys

import numpy as np
import pytest

SEED = 1
SPREADING_FACTORS = range(7, 11)
TRIALS = 4
CASES = [(sf, trial) for sf in SPREADING_FACTORS for trial in range(TRIALS)]
CASE_NAMES = [f"sf{sf}-trial{trial}" for sf, trial in CASES]


@pytest.fixture(scope="module")
def model(request):
    path = pathlib.Path(request.config.getoption("model_dir")).resolve() / "str_model.py"
    spec = importlib.util.spec_from_file_location("str_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    # The locked tests import str_model from their own folder. Stop when that is another
    # tree, so the two halves of the FFT check never judge different models.
    locked = sys.modules.get("str_model")
    if locked is not None and pathlib.Path(locked.__file__).resolve() != path:
        pytest.fail(f"the locked tests use {locked.__file__}, --model-dir gives {path}")
    return module


# Every trial is drawn from one generator in the locked test's order, so the inputs are
# exactly those of test_fft_follows_numpy.
@pytest.fixture(scope="module")
def figures(model):
    rng = np.random.default_rng(SEED)
    width = model.FFT_WIDTH
    limit = 1 << (width - 2)
    figures = {}
    for sf in SPREADING_FACTORS:
        points = 1 << sf
        for trial in range(TRIALS):
            re = rng.integers(-limit, limit, points)
            im = rng.integers(-limit, limit, points)
            out_re, out_im = model.fft(re, im, sf, width)
            result = np.zeros(points, dtype=complex)
            result[model.bit_reverse(np.arange(points), sf)] = out_re + 1j * out_im
            reference = np.fft.fft(re + 1j * im) / points
            error = np.abs(result - reference)
            bound = 4 + 0.002 * np.abs(reference).max()
            figures[sf, trial] = (error.max(), bound, np.sqrt(np.mean(error ** 2)))
    return figures


@pytest.mark.parametrize("sf, trial", CASES, ids=CASE_NAMES)
def test_fft_max_error(figures, sf, trial):
    largest, bound, _ = figures[sf, trial]
    assert largest <= bound, f"SF{sf} trial {trial}: {largest:.3f} LSB against {bound:.3f}"


@pytest.mark.parametrize("sf, trial", CASES, ids=CASE_NAMES)
def test_fft_rms_error(figures, sf, trial):
    _, _, rms = figures[sf, trial]
    assert rms < 2.0, f"SF{sf} trial {trial}: {rms:.3f} LSB RMS against 2.0"
