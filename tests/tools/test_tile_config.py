"""tools/tile_config.py on written configurations."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

from tile_config import conflicts  # noqa: E402

CASES = ROOT / "tests" / "cases" / "tile_config"


def test_clock_inversion_set_twice():
    assert conflicts(CASES / "clash.config") == [("R47C120:PLC2", "CLK0.CLKMUX", ["CLK", "INV"])]


def test_two_channels_and_repeated_settings():
    assert conflicts(CASES / "clean.config") == []


def test_unparsed_line(tmp_path):
    bad = tmp_path / "bad.config"
    bad.write_text(".tile R1C1:PLC2\nenum: CLK0.CLKMUX\n")
    with pytest.raises(ValueError):
        conflicts(bad)


def test_command_exit_codes():
    tool = ROOT / "tools" / "tile_config.py"
    clash = subprocess.run([sys.executable, tool, CASES / "clash.config"], capture_output=True, text=True)
    clean = subprocess.run([sys.executable, tool, CASES / "clean.config"], capture_output=True, text=True)
    missing = subprocess.run([sys.executable, tool, CASES / "none.config"], capture_output=True, text=True)
    assert clash.returncode == 1 and "R47C120:PLC2 sets CLK0.CLKMUX to CLK and INV" in clash.stdout
    assert clean.returncode == 0
    assert missing.returncode == 1
