"""Options of the project's model tests."""

import pytest


def pytest_addoption(parser):
    parser.addoption("--model-dir", help="folder of the str_model.py under test (model or build/eco/src/model)")


def pytest_configure(config):
    if config.getoption("model_dir") is None:
        raise pytest.UsageError("--model-dir must name the folder of the model under test")
