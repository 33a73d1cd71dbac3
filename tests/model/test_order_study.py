"""Order study on a short record: cases, orders, figures and argument checks."""

import contextlib
import io
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

import order_study  # noqa: E402

SLOT = 15360

# the first event at the start of the third OFDM symbol, the second one and two symbols later
EVENT = 4400
SPACINGS = (2192, 4384)
SEEDS = (1, 2)
ORDERS = ("baseband first", "commit first")


@pytest.fixture(scope="module")
def study(tmp_path_factory):
    figures = tmp_path_factory.mktemp("order_study") / "order.json"
    argv = ["--samples", str(SLOT), "--event", str(EVENT), "--between", *map(str, SPACINGS),
            "--seeds", *map(str, SEEDS), "--direction", "both", "--jobs", "2", "--json", str(figures)]
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        assert order_study.main(argv) == 0
    return json.loads(figures.read_text())["cases"], printed.getvalue()


def test_every_case_order_seed_and_spacing_once(study):
    rows, _ = study
    keys = [(row["between"], row["seed"], row["case"], row["order"]) for row in rows]
    cases = order_study.study_cases("both")
    expected = {(between, seed, name, order) for between in SPACINGS for seed in SEEDS
                for name, before, after, _ in cases for order in ORDERS
                if before is not after or order == "baseband first"}
    assert len(keys) == len(set(keys)) == len(expected) == 2 * 2 * 9
    assert set(keys) == expected


def test_events_and_rule_follow_the_order(study):
    rows, _ = study
    for row in rows:
        last = EVENT + row["between"]
        if row["order"] == "commit first":
            assert (row["commit_index"], row["step_band_sample"]) == (4 * EVENT, last)
        else:
            assert (row["commit_index"], row["step_band_sample"]) == (4 * last, EVENT)
        if row["direction"] is None:
            assert row["rule"] is None
        else:
            assert row["rule"] == ((row["order"] == "commit first") == (row["direction"] == "rise"))
        assert row["symbols"] == row["between"] // 2192


def test_carriers_and_thresholds_of_the_stimulus_sent(study):
    rows, _ = study
    for row in rows:
        b1_off = ((row["case"] == "B1 switched on" and row["order"] == "commit first")
                  or (row["case"] == "B1 switched off" and row["order"] == "baseband first"))
        assert ("evm_B1" in row) != b1_off
        assert all(f"evm_{c}" in row for c in ("A0", "A1", "B0"))
        offset = {"steady": 0.0, "level": 10.0, "B1": 0.792}[row["case"].split()[0]]
        sign = 0 if row["rule"] is None else (1 if row["rule"] else -1)
        assert row["threshold_offset_db"] == pytest.approx(sign * offset, abs=0.01)
        keys = set(order_study.MISS_LABELS) | {k for k in row if k.startswith("evm_") and "dac" not in k}
        assert set(row["misses"]) <= keys


def test_thresholds_over_the_signal_grant_no_pulse(study):
    rows, _ = study
    for row in rows:
        if row["case"].startswith("level") and row["rule"]:
            assert [row[f"granted_{p}"] for p in (1, 2, 3)] == [0, 0, 0]
            assert "papr_dac" in row["misses"] and not any(k.startswith("evm_") for k in row["misses"])
        if row["case"].startswith("level") and row["rule"] is False:
            assert min(row[f"granted_{p}"] for p in (1, 2, 3)) > 0


def test_summary_has_a_line_per_case_and_order(study):
    _, printed = study
    titles = [line for line in printed.splitlines() if line.startswith("plan 4c20, seeds 1 to 2, events")]
    assert len(titles) == len(SPACINGS)
    for name, before, after, _ in order_study.study_cases("both"):
        lines = [line for line in printed.splitlines() if line.startswith(name)]
        assert len(lines) == len(SPACINGS) * (1 if before is after else 2)


def test_default_is_the_rise_at_one_seed_and_spacing():
    args = order_study.parse_args([])
    assert (args.seeds, args.between, args.direction, args.samples) == ([1], [SLOT], "rise", 4 * SLOT)
    assert order_study.parse_args(["--between", "3072", "61440"]).samples == 7 * SLOT


@pytest.mark.parametrize("argv", [
    ["--between", "6"],
    ["--between", "1000"],
    ["--between", "2100"],
    ["--event", "30722"],
    ["--samples", "16000"],
    ["--samples", str(SLOT), "--event", "4400", "--between", "15360"],
    ["--direction", "up"],
    ["--seeds", "-1"],
    ["--jobs", "0"],
])
def test_bad_argument_fails(argv, capsys):
    with pytest.raises(SystemExit) as stop:
        order_study.parse_args(argv)
    assert stop.value.code == 2
    assert "error" in capsys.readouterr().err
