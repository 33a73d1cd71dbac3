"""Fixtures of the model tests."""

import pytest

from fawnmodel import tables


@pytest.fixture(scope="session")
def default_table():
    return tables.load_pulse("default")
