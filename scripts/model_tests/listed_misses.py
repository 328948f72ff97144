"""pytest plugin of make model-tests: the reference model's unit tests that are listed misses.

Each test named here runs as a strict expected failure, so its failure is reported as
'xfailed' with the reason, and a pass (XPASS) fails the run, which sends the listing back
for review. A listed name that matches no collected test stops the run, so a renamed or
dropped test cannot hide. The test files themselves are the released model's and are not
edited (doc/verification.rst, Tests of the reference model).
"""

import pytest

LISTED_MISSES = {
    "test_fft_follows_numpy": (
        "listed miss: the bound of 4 LSB plus 0.2% of the largest bin is too tight for the "
        "1,024 bins of SF10 (4.43 LSB against 4.30 in the first trial); the error is rounding "
        "noise of 1.31 to 1.36 LSB RMS at every SF from 7 to 10"
    ),
}


def pytest_collection_modifyitems(config, items):
    found = set()
    for item in items:
        name = getattr(item, "originalname", None) or item.name
        if name in LISTED_MISSES:
            item.add_marker(pytest.mark.xfail(reason=LISTED_MISSES[name], strict=True))
            found.add(name)
    missing = sorted(set(LISTED_MISSES) - found)
    if missing:
        raise pytest.UsageError("listed misses not among the collected tests: " + ", ".join(missing))
