"""Model run at the corners of the operating range: corner set, stimulus, outer emission and report."""

import argparse
import dataclasses
import json
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model" / "design"))
sys.path.insert(0, str(ROOT / "tools"))

import defaults  # noqa: E402
import model_run  # noqa: E402
from fawnmodel import host, metrics, path, stimulus  # noqa: E402

SLOT = stimulus.SLOT_SAMPLES
ALL = model_run.RELEASE_PLANS + model_run.FOUR_CARRIER_PLANS


def run_args(**changes):
    args = dict(samples=SLOT, window=list(defaults.PASS_WINDOW), enable=list(defaults.PASS_ENABLE),
                preempt="none", preempt_enable=list(defaults.PASS_PREEMPT), level=stimulus.DEFAULT_LEVEL_DBFS,
                threshold=None, weight=list(defaults.PASS_WEIGHT_A), pulse="default", kaiser=None,
                least_squares=None, span=None, busy=None, reserve=None, excess="cordic", generators=[3, 3, 3],
                class1_passes=None, preempt_level=0, preempt_keep=False)
    args.update(changes)
    return argparse.Namespace(**args)


# corner set

def test_corner_set_has_56_corners():
    corners = model_run.range_corners(ALL)
    counts = {plan: sum(1 for base, _ in corners.values() if base == plan) for plan in ALL}
    assert counts == {"30": 8, "20": 8, "4c30": 20, "4c20": 20}
    assert len(corners) == 56
    assert all(corner.operating for _, corner in corners.values())
    assert all(model_run.corner_base(name) == base for name, (base, _) in corners.items())


def test_corner_set_spans_the_range():
    corners = model_run.range_corners(["4c20"])
    powers = {name: host.band_powers(corner) for name, (_, corner) in corners.items()}
    empty = [name for name, (a, b) in powers.items() if a == 0 or b == 0]
    assert len(empty) == 4
    single = [corner for _, corner in corners.values() if len(set(corner.muted)) == 1]
    assert sorted(corner.muted[0] for corner in single) == ["A0", "A1", "B0", "B1"]
    ratios = [corner.ratio_db for _, corner in corners.values() if any(corner.ratio_db)]
    assert len(ratios) == 8 and {r for pair in ratios for r in pair} == {-3.0, 0.0, 3.0}
    levels = {(corner.level_dbfs, corner.level_b_dbfs) for _, corner in corners.values()}
    assert levels == {(-11.0, -11.0), (-21.0, -21.0), (-11.0, -21.0), (-21.0, -11.0)}


def test_reference_corner_is_the_plan():
    for plan in ALL:
        name = host.operating_point(plan).name
        assert model_run.reference_corner(name)
        assert name in model_run.range_corners([plan])
    assert not model_run.reference_corner("4c20@-21/-21")


def test_corner_targets_follow_the_carriers_on():
    corners = model_run.range_corners(ALL)
    _, corner = corners["4c20@-11/-11-B1"]
    targets = model_run.corner_targets("4c20@-11/-11-B1", corner)
    assert "evm_B1" not in targets and "share_error_B1" not in targets
    assert targets["evm_A1"] == pytest.approx(3.5) and targets["outer_change_dac"] == 0.5
    _, corner = corners["30@-21/-21-A0"]
    targets = model_run.corner_targets("30@-21/-21-A0", corner)
    assert "evm_a" not in targets and targets["evm_b"] == 3.5
    assert set(model_run.PATH_TARGETS) <= set(targets)


# stimulus

def test_band_pair_at_the_reference_is_unchanged():
    plain = stimulus.band_pair(SLOT, 4)
    pair = stimulus.band_pair(SLOT, 4, (stimulus.DEFAULT_LEVEL_DBFS, stimulus.DEFAULT_LEVEL_DBFS))
    for old, new in zip(plain, pair):
        assert np.array_equal(old.i, new.i) and np.array_equal(old.q, new.q)
    assert np.array_equal(plain[0].i, stimulus.ofdm_band(SLOT, 4, 0).i)


def test_band_pair_takes_a_level_per_band_and_an_empty_band():
    a, b = stimulus.band_pair(SLOT, 4, (-21.0, None))
    assert not np.any(b.i) and not np.any(b.q) and b.symbols.shape[1] == 0
    assert np.array_equal(a.i, stimulus.ofdm_band(SLOT, 4, 0, -21.0).i)
    power = np.mean(a.i.astype(float) ** 2 + a.q.astype(float) ** 2)
    assert 10 * np.log10(power / 32768.0 ** 2) == pytest.approx(-21.0, abs=0.01)
    with pytest.raises(ValueError, match="one per band"):
        stimulus.band_pair(SLOT, 4, (-11.0, -11.0, -11.0))


def test_carrier_pair_leaves_a_band_without_carriers_empty():
    full = host.stimulus_carriers(host.PLANS["4c30"])
    alone = host.stimulus_carriers(host.operating_point("4c30", off=("B0", "B1")))
    a, b = stimulus.carrier_pair(SLOT, 3, alone)
    reference_a, _ = stimulus.carrier_pair(SLOT, 3, full)
    assert np.array_equal(a.i, reference_a.i) and np.array_equal(a.q, reference_a.q)
    assert not np.any(b.i) and not np.any(b.q) and b.carriers == ()
    with pytest.raises(ValueError, match="no carrier"):
        stimulus.carrier_pair(SLOT, 3, ())


# outer emission

def test_outer_region_lies_beyond_the_outer_channel_edges():
    freq = np.fft.fftfreq(metrics.PSD_SIZE, 1.0 / metrics.COMPOSITE_RATE)
    outer = metrics.outer_region(freq, (20e6, -20e6))
    assert np.all(np.abs(freq[outer]) > 30e6)
    assert np.all(outer[np.abs(freq) > 30.01e6])
    assert outer[np.argmin(freq)]
    occupied, gap = metrics.regions(freq, (-20e6, 20e6))
    assert not np.any(outer & (occupied | gap))


def plain_run(levels, seed=2):
    config = model_run.build_config("30", run_args())
    band_a, band_b = stimulus.band_pair(SLOT, seed, levels)
    table = host.plan_tables(host.PLANS["30"])[0]
    return path.run_plain((band_a.i, band_a.q), (band_b.i, band_b.q), config, table), config


def test_outer_change_of_a_run_without_correction_is_zero():
    result, config = plain_run((-11.0, -11.0))
    figures = metrics.evaluate(result, config, SLOT)
    assert metrics.outer_change_db(metrics.as_complex(result.x1), metrics.as_complex(result.x1),
                                   (metrics.frequency(config.freq_a), metrics.frequency(config.freq_b))) == 0.0
    for key in ("outer_change", "outer_change_dac", "outer_floor"):
        assert np.isfinite(figures[key])
    assert figures["outer_floor"] < -60


def test_empty_band_has_no_evm_and_no_occupied_part():
    result, config = plain_run((-11.0, None))
    figures = metrics.evaluate(result, config, SLOT)
    assert metrics.live_bands(result) == (True, False)
    assert "evm_a" in figures and "evm_b" not in figures
    both, _ = plain_run((-11.0, -11.0))
    assert figures["gap_floor"] < metrics.evaluate(both, config, SLOT)["gap_floor"] - 2


def test_outer_change_sees_emission_beyond_the_bands():
    result, config = plain_run((-11.0, -11.0))
    reference = metrics.as_complex(result.x1)
    n = np.arange(len(reference))
    tone = 50.0 * np.exp(2j * np.pi * 50e6 / metrics.COMPOSITE_RATE * n)
    centres = (metrics.frequency(config.freq_a), metrics.frequency(config.freq_b))
    assert metrics.outer_change_db(reference + tone, reference, centres) > 0.5
    assert abs(metrics.gap_change_db(reference + tone, reference, centres)) < 0.01


# corner runs

@pytest.mark.parametrize("plan", ["30", "4c20"])
def test_reference_corner_run_gives_the_plan_figures(plan):
    args = run_args()
    _, _, figures = model_run.one_run((plan, None, 1, args))
    corner = host.operating_point(plan)
    corner_figures = model_run.corner_run(corner.name, corner, 1, args)
    for key, value in figures.items():
        if key != "seconds":
            assert corner_figures[key] == value, key


@pytest.mark.parametrize("name", ["4c30@-11/-11-B1", "4c20@-21/-21-A0-A1", "20@-21/-11", "30@-21/-21-B0"])
def test_corner_run_holds_every_figure(name):
    _, corner = model_run.range_corners([model_run.corner_base(name)])[name]
    figures = model_run.corner_run(name, corner, 1, run_args())
    targets = model_run.corner_targets(name, corner)
    rows = {key for key, _, _ in model_run.corner_rows(name)}
    on = {c.name for c in host.stimulus_carriers(corner)}
    optional = {f"{kind}_{c}" for c in host.CARRIER_NAMES if c not in on
                for kind in ("evm", "correction_share", "share_target", "share_error")}
    optional |= {"evm_a", "evm_b"} - set(targets)
    assert set(targets) <= set(figures)
    assert rows - optional <= set(figures)
    assert figures["gain"] == host.composite_gain(corner)


def test_missing_figure_is_a_missed_target(capsys):
    results = {("x", 1): {"papr_out": 6.9}, ("x", 2): {"papr_out": 6.8, "gap_change": 0.1}}
    missed = model_run.report("x", "x", [1, 2], results, [("papr_out", "PAPR", "{:.2f}"),
                                                          ("gap_change", "gap", "{:+.3f}")],
                              {"papr_out": 7.0, "gap_change": 0.5, "outer_change": 0.5})
    assert missed == ["gap_change", "outer_change"]
    assert "no figure" in capsys.readouterr().out


@pytest.mark.parametrize("outside", [False, True, None])
def test_outside_prediction_is_named(monkeypatch, outside):
    _, corner = model_run.range_corners(["4c20"])["4c20@-11/-11-B1"]
    fields = dict(host.plan_setting(corner).__dict__)
    fields.pop("outside_prediction", None)
    if outside is not None:
        fields["outside_prediction"] = outside
    monkeypatch.setattr(host, "plan_setting", lambda plan: argparse.Namespace(**fields))
    assert model_run.outside_prediction(corner) is bool(outside)
    title = model_run.corner_title("4c20@-11/-11-B1", corner)
    assert ("outside the host's prediction" in title) is bool(outside)


def test_range_json_holds_every_figure(tmp_path, monkeypatch, capsys):
    chosen = ["4c20@-11/-11", "4c20@-11/-11-A0", "4c20@-21/-21-B0-B1"]
    every = model_run.range_corners
    monkeypatch.setattr(model_run, "range_corners",
                        lambda plans: {k: v for k, v in every(plans).items() if k in chosen})
    output = tmp_path / "range.json"
    monkeypatch.setattr(sys, "argv", ["model_run.py", "--plan", "4c20", "--range-plan", "4c20", "--seeds", "1",
                                      "--samples", str(SLOT), "--jobs", "2", "--json", str(output)])
    model_run.main()
    text = capsys.readouterr().out
    assert "corner 4c20@-11/-11: the reference point of plan 4c20" in text
    assert "operating range, worst of seeds 1" in text
    saved = json.loads(output.read_text())
    assert set(saved["corners"]) == set(chosen)
    assert saved["corners"]["4c20@-11/-11"]["shared_with_plan"] == "4c20"
    for name in chosen:
        setup = saved["corners"][name]
        figures = saved["results"][f"{name}/1"]
        assert set(setup["targets"]) <= set(figures)
        assert setup["worst"] == {key: figures[key] for key in setup["targets"]}
        assert setup["registers"]["COMPOSITE_GAIN"] == figures.get("gain", 0)
    assert saved["results"]["4c20@-11/-11/1"] == saved["results"]["4c20/1"]


def test_dac_gap_without_dc_ignores_a_dc_offset():
    result, config = plain_run((-11.0, -11.0))
    figures = metrics.evaluate(result, config, SLOT)
    assert abs(figures["gap_change_dac_ac"] - figures["gap_change_dac"]) < 0.5
    shifted = dataclasses.replace(result, dac_i=(result.dac_i.astype(np.int64) + 2).astype(np.int16))
    moved = metrics.evaluate(shifted, config, SLOT)
    assert moved["gap_change_dac"] > figures["gap_change_dac"] + 1.0
    assert moved["gap_change_dac_ac"] == pytest.approx(figures["gap_change_dac_ac"], abs=0.02)


def test_corner_pattern_without_a_match_stops(monkeypatch):
    monkeypatch.setattr(sys, "argv", ["model_run.py", "--corner", "5c20@*"])
    with pytest.raises(SystemExit, match="no corner matches"):
        model_run.main()


# points inside the range

INSIDE_30 = ["30@-13/-13", "30@-15/-15", "30@-19/-19", "30@-11/-16", "30@-16/-11", "30@-16/-16-B0", "30@-16/-16-A0"]
INSIDE_4C20 = [
    "4c20@-13/-13", "4c20@-15/-15", "4c20@-19/-19", "4c20@-11/-16", "4c20@-16/-11", "4c20@-16/-16-B0-B1",
    "4c20@-16/-16-A0-A1", "4c20@-21/-21-A0", "4c20@-21/-21-A1", "4c20@-21/-21-B0", "4c20@-21/-21-B1",
    "4c20@-11/-21-A0", "4c20@-11/-21-A1", "4c20@-11/-21-B0", "4c20@-11/-21-B1", "4c20@-21/-11-A0",
    "4c20@-21/-11-A1", "4c20@-21/-11-B0", "4c20@-21/-11-B1", "4c20@-11/-21,A+3dB", "4c20@-11/-21,A-3dB",
    "4c20@-11/-21,B+3dB", "4c20@-11/-21,B-3dB", "4c20@-11/-11-A0,B+3dB", "4c20@-11/-11-A0,B-3dB",
    "4c20@-11/-11-B0,A+3dB", "4c20@-11/-11-B0,A-3dB",
]


def test_inside_set_has_68_points():
    inside = model_run.inside_corners(ALL)
    counts = {plan: sum(1 for base, _ in inside.values() if base == plan) for plan in ALL}
    assert counts == {"30": 7, "20": 7, "4c30": 27, "4c20": 27}
    assert len(inside) == 68
    assert all(point.operating for _, point in inside.values())


def test_inside_names_follow_the_operating_point():
    inside = model_run.inside_corners(ALL)
    names = list(inside)
    assert names[:7] == INSIDE_30
    assert names[7:14] == [name.replace("30@", "20@") for name in INSIDE_30]
    assert names[14:41] == [name.replace("4c20@", "4c30@") for name in INSIDE_4C20]
    assert names[41:] == INSIDE_4C20
    assert all(point.name == name and model_run.corner_base(name) == base for name, (base, point) in inside.items())
    assert not set(names) & set(model_run.range_corners(ALL))


def test_inside_points_lie_inside_the_range():
    for name, (plan, point) in model_run.inside_corners(ALL).items():
        carriers = [c.name for c in point.carriers]
        off = set(point.muted)
        levels = dict(zip("AB", (point.level_dbfs, point.level_b_dbfs)))
        assert all(-21.0 <= level <= -11.0 for level in levels.values()), name
        assert abs(levels["A"] - levels["B"]) <= 10.0, name
        empty = [band for band in "AB" if {c for c in carriers if c[0] == band} <= off]
        assert len(empty) <= 1, name
        if empty:
            assert off == {c for c in carriers if c[0] == empty[0]}, name
        else:
            assert len(off) <= (1 if plan in model_run.FOUR_CARRIER_PLANS else 0), name
        powers = dict(zip("AB", host.band_powers(point)))
        for band, ratio in zip("AB", point.ratio_db):
            full = not any(c in off for c in carriers if c[0] == band)
            assert abs(ratio) <= 3.0, name
            assert not ratio or (plan in model_run.FOUR_CARRIER_PLANS and full), name
            if full:
                assert 10 * np.log10(powers[band]) == pytest.approx(levels[band], abs=1e-9), name


def inside_run(monkeypatch, tmp_path, *options):
    output = tmp_path / "inside.json"
    monkeypatch.setattr(sys, "argv", ["model_run.py", *options, "--seeds", "1", "--samples", str(SLOT),
                                      "--jobs", "2", "--json", str(output)])
    model_run.main()
    return json.loads(output.read_text())


def test_corner_pattern_selects_among_the_inside_points(tmp_path, monkeypatch, capsys):
    saved = inside_run(monkeypatch, tmp_path, "--inside", "--corner", "4c20@-21/-21-A*")
    text = capsys.readouterr().out
    assert list(saved["inside"]) == ["4c20@-21/-21-A0", "4c20@-21/-21-A1"]
    assert saved["corners"] == {}
    assert set(saved["results"]) == {"4c20@-21/-21-A0/1", "4c20@-21/-21-A1/1"}
    assert "inside the range: 2 points at plans 30, 20, 4c30, 4c20" in text
    assert "inside the operating range, worst of seeds 1" in text
    assert "point 4c20@-21/-21-A0: band plan" in text
    setup = saved["inside"]["4c20@-21/-21-A1"]
    assert setup["off"] == ["A1"] and setup["shared_with_plan"] is None
    assert set(setup["targets"]) <= set(saved["results"]["4c20@-21/-21-A1/1"])
    assert "evm_A1" not in setup["targets"] and "share_error_B1" in setup["targets"]


def test_corner_pattern_with_range_and_inside_selects_from_both(tmp_path, monkeypatch, capsys):
    saved = inside_run(monkeypatch, tmp_path, "--range-plan", "30", "--inside-plan", "30",
                       "--corner", "30@-16/-16*", "30@-21/-21-A0")
    assert list(saved["corners"]) == ["30@-21/-21-A0"]
    assert list(saved["inside"]) == ["30@-16/-16-B0", "30@-16/-16-A0"]
    text = capsys.readouterr().out
    assert "\noperating range, worst of seeds 1" in text and "\ninside the operating range, worst of seeds 1" in text
    assert "corner 30@-21/-21-A0: band plan" in text and "point 30@-16/-16-A0: band plan" in text


@pytest.mark.parametrize("options, message", [
    (["--inside", "--level", "-15"], "takes no --level"),
    (["--inside-plan", "4c20", "--threshold", "50000", "50000", "50000"], "takes no --threshold"),
    (["--inside", "--corner", "4c20@-11/-11"], "no point inside the range matches 4c20@-11/-11"),
    (["--inside", "--range", "--corner", "5c20@*"], "no corner or point inside the range matches"),
])
def test_inside_set_refuses_a_bad_option(monkeypatch, options, message):
    # keep the run short in case the option is taken
    monkeypatch.setattr(sys, "argv", ["model_run.py", *options, "--seeds", "1", "--samples", str(SLOT), "--jobs", "1"])
    with pytest.raises(SystemExit, match=message):
        model_run.main()


def test_inside_set_refuses_an_unknown_plan(monkeypatch, capsys):
    monkeypatch.setattr(sys, "argv", ["model_run.py", "--inside-plan", "4c25"])
    with pytest.raises(SystemExit) as stopped:
        model_run.main()
    assert stopped.value.code == 2
    assert "invalid choice: '4c25'" in capsys.readouterr().err


@pytest.mark.parametrize("name", ["4c30@-11/-11-B0,A+3dB", "4c20@-21/-11-B1", "20@-16/-16-A0"])
def test_inside_run_holds_every_figure(name):
    _, point = model_run.inside_corners([model_run.corner_base(name)])[name]
    figures = model_run.corner_run(name, point, 1, run_args())
    targets = model_run.corner_targets(name, point)
    live = {c.name for c in host.stimulus_carriers(point)}
    expected = set(model_run.PATH_TARGETS)
    if model_run.corner_base(name) in model_run.FOUR_CARRIER_PLANS:
        expected |= {f"{kind}_{c}" for c in live for kind in ("evm", "share_error")}
    else:
        expected |= {f"evm_{c[0].lower()}" for c in live}
    assert set(targets) == expected
    assert set(targets) <= set(figures)
    assert figures["gain"] == host.composite_gain(point)
