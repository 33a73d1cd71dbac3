"""tools/synth_log_check.py on excerpts of this design's synthesis logs."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "synth_log_check.py"
CASES = ROOT / "tests" / "cases" / "synth_log"


def run(path):
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True)


def test_clean_log_passes():
    result = run(CASES / "clean.log")
    assert result.returncode == 0, result.stdout
    assert "no failed tool call" in result.stdout


def test_abc_abort_fails():
    result = run(CASES / "abc_abort.log")
    assert result.returncode == 1
    assert "ABC assertion" in result.stdout
    assert "ABC aborted" in result.stdout
    assert "ABC call failed" in result.stdout


def test_unfinished_log_fails():
    result = run(CASES / "unfinished.log")
    assert result.returncode == 1
    assert "did not finish" in result.stdout


def test_missing_log_fails(tmp_path):
    result = run(tmp_path / "yosys.log")
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_yosys_error_fails(tmp_path):
    log = tmp_path / "yosys.log"
    log.write_text((CASES / "clean.log").read_text().replace("2.46.21.6.", "ERROR: Module `x' not found!\n2.46.21.6."))
    assert run(log).returncode == 1
