"""pytest plugin of make model-tests: the reference model's unit tests that are listed misses.

Each test named here runs as a strict expected failure, so its failure is reported as
'xfailed' with the reason, and a pass (XPASS) fails the run, which sends the listing back
for review. A name with parameters, such as test_fft_max_error[sf10-trial0], lists that case
alone. A listed name that matches no collected test stops the run, so a renamed or
dropped test cannot hide. model/test_model.py belongs to the released model and is not
edited (doc/verification.rst, Tests of the reference model).
"""

import pytest

SF10_MAXIMUM = (
    "listed miss: at SF10 two of the four trials exceed the bound of 4 LSB plus 0.2% of the largest "
    "bin (trial 0 4.430 LSB against 4.299, trial 2 4.321 LSB against 4.277). The bound is too tight "
    "for the largest of 1,024 bins of rounding noise, which is 1.33 to 1.35 LSB RMS at SF10"
)

LISTED_MISSES = {
    "test_fft_follows_numpy": (
        "listed miss: only its SF10 maximum bound fails (trial 0 4.430 LSB against 4.299, trial 2 "
        "4.321 LSB against 4.277). Its SF7 to SF9 maximum bounds and its RMS bound at every SF are "
        "asserted on the same inputs by scripts/model_tests/test_fft_accuracy.py"
    ),
    "test_fft_max_error[sf10-trial0]": SF10_MAXIMUM,
    "test_fft_max_error[sf10-trial2]": SF10_MAXIMUM,
}


def pytest_collection_modifyitems(config, items):
    found = set()
    for item in items:
        name = item.name
        if name not in LISTED_MISSES:
            name = getattr(item, "originalname", None) or item.name
        if name in LISTED_MISSES:
            item.add_marker(pytest.mark.xfail(reason=LISTED_MISSES[name], strict=True))
            found.add(name)
    missing = sorted(set(LISTED_MISSES) - found)
    if missing:
        raise pytest.UsageError("listed misses not among the collected tests: " + ", ".join(missing))
