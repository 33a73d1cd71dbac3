"""Four-carrier stimulus, EVM per carrier and the carrier pulse tables."""

import argparse
import hashlib
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model" / "design"))
sys.path.insert(0, str(ROOT / "tools"))

import carrier_tables  # noqa: E402
import defaults  # noqa: E402
import filters  # noqa: E402
import model_run  # noqa: E402
from fawnmodel import host, metrics, path, stimulus, tables  # noqa: E402

SLOT = stimulus.SLOT_SAMPLES
FOUR = ("4c30", "4c20")


def digest(band):
    h = hashlib.sha256()
    h.update(np.asarray(band.i, dtype="<i8").tobytes())
    h.update(np.asarray(band.q, dtype="<i8").tobytes())
    for symbols in (band.symbols if isinstance(band.symbols, list) else [band.symbols]):
        h.update(np.asarray(symbols).tobytes())
    return h.hexdigest()[:16]


def spectrum(band):
    """(frequency in Hz, energy per bin) of a band record."""
    x = band.samples.astype(complex)
    return np.fft.fftfreq(len(x), 1.0 / stimulus.BAND_RATE), np.abs(np.fft.fft(x)) ** 2


def channel(freq, carrier):
    return np.abs(freq - metrics.frequency(carrier.offset)) <= carrier.width_hz / 2


def uncorrected(plan, seed, num_samples):
    """(x1 as complex, config, carriers, bands) of a plan with every pass off."""
    carriers = host.stimulus_carriers(host.PLANS[plan])
    bands = stimulus.carrier_pair(num_samples, seed, carriers)
    config = host.path_config(host.PLANS[plan], [0] * 3, [8] * 3, [0] * 3, [0] * 3)
    result = path.run_path((bands[0].i, bands[0].q), (bands[1].i, bands[1].q), [(0, config)],
                           tables.load_pulse("default"))
    return metrics.as_complex(result.x1), config, carriers, bands


# release 1.0 bands

# digests of release 1.0's stimulus module on the same calls
RELEASE_BANDS = [
    ((SLOT, 1, 0, stimulus.DEFAULT_LEVEL_DBFS), "8ba76384a1b717c1"),
    ((SLOT, 1, 1, stimulus.DEFAULT_LEVEL_DBFS), "96a78080a64fefd8"),
    ((2 * SLOT, 7, 1, -14.0), "1e7339ad4d65f852"),
    ((SLOT, 3, 0, -4.0), "9f4eb656b8696d32"),
]


@pytest.mark.parametrize("call, want", RELEASE_BANDS)
def test_release_band_is_unchanged(call, want):
    assert digest(stimulus.ofdm_band(*call)) == want


def test_band_pair_is_two_release_bands():
    a, b = stimulus.band_pair(SLOT, 1)
    assert (digest(a), digest(b)) == (RELEASE_BANDS[0][1], RELEASE_BANDS[1][1])


# carriers

@pytest.mark.parametrize("plan", FOUR)
def test_carrier_levels_split_the_band_by_used_subcarriers(plan):
    levels = {c.name: host.carrier_level_dbfs(host.PLANS[plan], c) for c in host.PLANS[plan].carriers}
    wide, narrow = (0.75, 0.25) if plan == "4c30" else (2 / 3, 1 / 3)
    for band in "AB":
        assert levels[f"{band}0"] == pytest.approx(-11.0 + 10 * np.log10(wide), abs=1e-9)
        assert levels[f"{band}1"] == pytest.approx(-11.0 + 10 * np.log10(narrow), abs=1e-9)


@pytest.mark.parametrize("plan", FOUR)
def test_band_power_splits_as_planned(plan):
    carriers = host.stimulus_carriers(host.PLANS[plan])
    for band in stimulus.carrier_pair(4 * SLOT, 2, carriers):
        freq, energy = spectrum(band)
        total = energy.sum()
        band_dbfs = 10 * np.log10(np.mean(np.abs(band.samples) ** 2) / stimulus.FULL_SCALE ** 2)
        assert band.clipped == 0
        assert abs(band_dbfs - stimulus.DEFAULT_LEVEL_DBFS) < 0.02
        for carrier in band.carriers:
            fraction = energy[channel(freq, carrier)].sum() / total
            assert abs(10 * np.log10(fraction) - (carrier.level_dbfs - stimulus.DEFAULT_LEVEL_DBFS)) < 0.02


@pytest.mark.parametrize("plan, name", [(p, c) for p in FOUR for c in host.CARRIER_NAMES])
def test_carrier_emission_stays_in_its_channel(plan, name):
    carrier = next(c for c in host.stimulus_carriers(host.PLANS[plan]) if c.name == name)
    band = stimulus.carrier_band(2 * SLOT, 4, carrier.band, [carrier])
    freq, energy = spectrum(band)
    assert 10 * np.log10(energy[~channel(freq, carrier)].sum() / energy.sum()) < -60


@pytest.mark.parametrize("plan", FOUR)
def test_carrier_subcarriers_carry_its_symbols(plan):
    """Each carrier's subcarriers on the composite are its own symbols times a
    fixed response per subcarrier (one for the symbols with the long prefix
    and one for the others, whose windows start at other points)."""
    n = 4 * SLOT
    x1, config, carriers, bands = uncorrected(plan, 5, n)
    prefixes = np.array([cp for _, cp in stimulus.symbol_layout(n)])
    for band in bands:
        for carrier, symbols in zip(band.carriers, band.symbols):
            values = metrics.carrier_demodulate(x1, config, carrier, n)
            symbols = symbols[:len(values)]
            residual = np.zeros_like(values)
            for cp in set(prefixes[:len(values)].tolist()):
                rows = prefixes[:len(values)] == cp
                response = np.mean(values[rows] / symbols[rows], axis=0)
                residual[rows] = values[rows] - response * symbols[rows]
            assert 10 * np.log10(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(values) ** 2)) < -30


def same_draws(x, y):
    """Whether two symbol arrays start with the same draws."""
    return np.array_equal(np.ravel(x)[:100].real, np.ravel(y)[:100].real)


def test_carriers_have_their_own_symbols():
    carriers = host.stimulus_carriers(host.PLANS["4c20"])
    a, b = stimulus.carrier_pair(SLOT, 1, carriers)
    again, _ = stimulus.carrier_pair(SLOT, 1, carriers)
    other, _ = stimulus.carrier_pair(SLOT, 2, carriers)
    release = stimulus.ofdm_band(SLOT, 1, 0)
    assert digest(a) == digest(again)
    assert not same_draws(a.symbols[0], other.symbols[0])
    assert not same_draws(a.symbols[0], a.symbols[1])
    assert not same_draws(a.symbols[0], b.symbols[0])
    assert not same_draws(a.symbols[0], release.symbols)


def test_carrier_band_takes_a_whole_slot_and_a_carrier():
    carriers = host.stimulus_carriers(host.PLANS["4c30"])
    with pytest.raises(ValueError, match="multiple"):
        stimulus.carrier_band(SLOT + 4, 1, 0, carriers)
    with pytest.raises(ValueError, match="no carrier"):
        stimulus.carrier_band(SLOT, 1, 1, carriers[:2])


# EVM per carrier

def planted(reference, config, carrier, num_samples, fraction):
    """reference plus an error of fraction times the reference's own values on
    the carrier's subcarriers, inside each symbol's window only."""
    size = metrics.BAND_TO_COMPOSITE * stimulus.FFT_SIZE
    bins = stimulus.carrier_subcarriers(carrier.used) % size
    word = metrics.carrier_word(config, carrier)
    values = metrics.carrier_demodulate(reference, config, carrier, num_samples)
    error = np.zeros(len(reference), dtype=complex)
    for row, (start, cp) in enumerate(stimulus.symbol_layout(num_samples)[:len(values)]):
        first = metrics.BAND_TO_COMPOSITE * (start + cp // 2)
        grid = np.zeros(size, dtype=complex)
        grid[bins] = fraction * values[row]
        k = np.arange(first, first + size)
        error[first:first + size] = np.fft.ifft(grid) * np.exp(2j * np.pi * ((k * word) % 2**32) / 2**32)
    return reference + error


@pytest.fixture(scope="module", params=FOUR)
def composite(request):
    return (request.param,) + uncorrected(request.param, 3, 2 * SLOT)


def test_evm_is_zero_for_an_unchanged_output(composite):
    _, x1, config, carriers, _ = composite
    figures = metrics.carrier_figures(x1, x1, config, carriers, 2 * SLOT)
    assert all(figures[f"evm_{c.name}"] == 0 for c in carriers)
    assert all(figures[f"correction_share_{c.name}"] == 0 for c in carriers)


@pytest.mark.parametrize("name", host.CARRIER_NAMES)
def test_planted_error_shows_on_its_carrier_only(composite, name):
    """A 5% error on one carrier's subcarriers reads 5% there. At 4c20 every
    carrier's subcarriers lie on one 15 kHz grid, so the others read nothing.
    At 4c30 the carriers of a band are 666.67 subcarriers apart and a
    rectangular window leaks, which we bound at 3% of the planted error."""
    plan, x1, config, carriers, _ = composite
    carrier = next(c for c in carriers if c.name == name)
    output = planted(x1, config, carrier, 2 * SLOT, 0.05)
    figures = metrics.carrier_figures(output, x1, config, carriers, 2 * SLOT)
    assert figures[f"evm_{name}"] == pytest.approx(5.0, abs=1e-6)
    others = [figures[f"evm_{c.name}"] for c in carriers if c.name != name]
    assert max(others) < (1e-6 if plan == "4c20" else 0.15)
    assert figures[f"correction_fraction_{name}"] == pytest.approx(0.05 ** 2, rel=1e-6)


def test_twenty_megahertz_carrier_reads_as_the_band():
    n = 2 * SLOT
    a, b = stimulus.band_pair(n, 6)
    config = host.path_config(host.PLANS["30"], defaults.PASS_THRESHOLD, [8] * 3, [1] * 3, [0] * 3)
    result = path.run_path((a.i, a.q), (b.i, b.q), [(0, config)], tables.load_pulse("default"))
    carriers = host.stimulus_carriers(host.PLANS["30"])
    plain = metrics.evaluate(result, config, n)
    both = metrics.evaluate(result, config, n, carriers)
    assert plain["evm_a"] > 1
    assert both["evm_A0"] == plain["evm_a"] and both["evm_B0"] == plain["evm_b"]
    assert {key: both[key] for key in plain} == plain


def test_gap_of_a_four_carrier_plan_lies_between_the_inner_band_edges():
    """The gap is release 1.0's whatever the carriers: at 4c20 the 5 MHz
    carriers end at +-12.5 MHz, but the gap still starts at +-10 MHz."""
    freq = np.linspace(-61e6, 61e6, 24401)
    for plan, edge in (("4c30", 20.0e6), ("4c20", 10.0e6)):
        carriers = host.stimulus_carriers(host.PLANS[plan])
        config = host.path_config(host.PLANS[plan], [0] * 3, [8] * 3, [0] * 3, [0] * 3)
        occupied, gap = metrics.carrier_regions(freq, config, carriers)
        assert freq[gap].min() == pytest.approx(-edge, abs=5e3) and freq[gap].max() == pytest.approx(edge, abs=5e3)
        assert np.array_equal(gap, metrics.regions(freq, host.PLANS[plan].band_hz)[1])
        assert not np.any(occupied & gap)
        used = sum(c.used for c in carriers) * stimulus.SUBCARRIER_SPACING
        assert np.count_nonzero(occupied) * (freq[1] - freq[0]) == pytest.approx(used, rel=0.01)


# pulse tables

@pytest.mark.parametrize("name", defaults.CARRIER_PULSES)
def test_carrier_table_is_generated_from_its_design(name):
    tab = tables.load_pulse(name)
    assert np.array_equal(tab, carrier_tables.carrier_table(name))
    hex_lines = [line for line in (tables.coef_dir() / f"pulse_{name}.hex").read_text().splitlines()
                 if not line.startswith("//")]
    words = np.array([int(line, 16) for line in hex_lines])
    assert np.array_equal(np.where(words >= 1 << 17, words - (1 << 18), words), tab)


def spectrum_shares(plan_name, cls, tab):
    """Share of a table's energy in the gap and outside the bands, one side,
    from an FFT of the placed pulse rather than the design's matrices."""
    plan = host.PLANS[plan_name]
    size = 1 << 16
    offset = np.fft.fftfreq(size, 1.0 / carrier_tables.RATE)
    energy = np.abs(np.fft.fft(filters.pulse_taps(tab), size)) ** 2
    kind = carrier_tables.kind_of(plan, cls, offset)
    return {name: energy[kind == carrier_tables.KINDS.index(name)].sum() / energy.sum()
            for name in ("gap", "outside", "other")}


@pytest.mark.parametrize("name", defaults.CARRIER_PULSES)
def test_carrier_table_keeps_its_spill_within_the_limits(name):
    plan_name, cls, _, _ = defaults.CARRIER_PULSES[name]
    tab = tables.load_pulse(name)
    limit = carrier_tables.spill_limit(plan_name, cls)
    design = carrier_tables.fractions(plan_name, cls, tab)
    assert max(design["gap"], design["outside"]) <= limit and design["other"] <= carrier_tables.OTHER_LIMIT

    # the design sums on a 2.5 kHz grid, so the FFT may read a few percent more at a steep edge
    shares = spectrum_shares(plan_name, cls, tab)
    for key in ("gap", "outside", "other"):
        assert shares[key] == pytest.approx(design[key], rel=0.05, abs=1e-3 * limit)


def test_gap_budget_of_the_tables():
    """At plan 4c30 a 5 MHz table at 8 % EVM may put 7.8e-7 of its energy beyond
    its channel edge next to the gap before the gap reaches +0.5 dB; the table
    gets a quarter of that at twice the energy."""
    room = 10 ** 0.05 - 10 ** (carrier_tables.ARITHMETIC_RISE_DB["4c30"] / 10)
    whole = room * carrier_tables.gap_power("4c30") / carrier_tables.class_target(host.PLANS["4c30"], 1)
    assert whole == pytest.approx(7.8e-7, rel=0.01)
    assert carrier_tables.spill_limit("4c30", 1) == pytest.approx(whole / 8, rel=1e-12)
    assert carrier_tables.class_target(host.PLANS["4c30"], 1) == pytest.approx(0.08 ** 2 / 4, rel=1e-6)


@pytest.mark.parametrize("name", defaults.CARRIER_PULSES)
def test_carrier_table_is_the_least_energy_within_the_limits(name):
    """The search gives the committed weights, and the next lower keep-out
    weight breaks a limit, so neither is larger than it needs to be."""
    plan_name, cls, gap, other = defaults.CARRIER_PULSES[name]
    assert carrier_tables.search(plan_name, cls) == (gap, other)
    limit = carrier_tables.spill_limit(plan_name, cls)
    step = carrier_tables.EXPONENT_STEP
    assert not carrier_tables.meets(plan_name, cls, carrier_tables.design(plan_name, cls, gap - step, other), limit)[0]
    if other > 0:
        lower = carrier_tables.search_gap(plan_name, cls, other - step)
        assert not all(carrier_tables.meets(plan_name, cls, carrier_tables.design(plan_name, cls, lower, other - step),
                                            limit))


def test_narrower_tables_cost_more():
    energy = [carrier_tables.table_energy(tables.load_pulse(host.TABLE_BY_WIDTH[w])) for w in (20e6, 15e6, 10e6, 5e6)]
    assert energy == sorted(energy)
    assert energy[0] == pytest.approx(6.812, abs=1e-3)


# model run

def run_args(**changes):
    args = dict(enable=list(defaults.PASS_ENABLE), threshold=None,
                window=list(defaults.PASS_WINDOW), weight=list(defaults.PASS_WEIGHT_A), preempt="none",
                preempt_enable=list(defaults.PASS_PREEMPT), kaiser=None, least_squares=None, span=None, busy=None,
                reserve=None, excess="cordic", generators=[3, 3, 3], pulse="default", class1_passes=None)
    args.update(changes)
    return argparse.Namespace(**args)


def test_model_run_plan_groups():
    assert model_run.PLAN_GROUPS["both"] == ("30", "20")
    assert model_run.PLAN_GROUPS["four"] == ("4c30", "4c20")
    assert model_run.PLANS["30"].band_hz == (-30.0e6, 30.0e6) and model_run.PLANS["20"].band_hz == (-20.0e6, 20.0e6)


@pytest.mark.parametrize("plan", FOUR)
def test_model_run_configures_the_host_registers(plan):
    config = model_run.build_config(plan, run_args())
    values = host.registers(host.PLANS[plan])
    assert (config.freq_a, config.freq_b) == (values["FREQ_A"], values["FREQ_B"])
    assert config.offsets == tuple(values[f"OFFSET_{name}"] for name in host.CARRIER_NAMES)
    for p, settings in enumerate(config.passes, start=1):
        assert settings.weight_a == values[f"PASS{p}_WEIGHT_A"]
        assert settings.weight_a1 == values[f"PASS{p}_WEIGHT_A1"]
        assert settings.share1 == values[f"PASS{p}_SHARE1"]
        assert p in host.PLANS[plan].class1_passes or settings.share1 == 0
        assert settings.threshold == host.PLANS[plan].thresholds[p - 1]
        assert settings.preempt == bool(defaults.PASS_PREEMPT[p - 1])
    given = model_run.build_config(plan, run_args(threshold=[50000, 51000, 52000], class1_passes=[1, 2, 3]))
    assert [p.threshold for p in given.passes] == [50000, 51000, 52000]
    assert len({p.share1 for p in given.passes}) == 1


def test_model_run_release_plans_keep_the_reset_thresholds():
    for plan in ("30", "20"):
        config = model_run.build_config(plan, run_args())
        assert [p.threshold for p in config.passes] == list(defaults.PASS_THRESHOLD)


def test_model_run_release_plan_takes_the_weights_given():
    config = model_run.build_config("20", run_args(weight=[1000, 2000, 3000]))
    assert (config.freq_a, config.freq_b) == (host.frequency_word(-20e6), host.frequency_word(20e6))
    assert config.offsets == (0, 0, 0, 0)
    assert [p.weight_a for p in config.passes] == [1000, 2000, 3000]
    assert all(p.share1 == 0 for p in config.passes)


def test_model_run_names_study_options():
    assert model_run.study_options(run_args()) == []
    assert model_run.study_options(run_args(kaiser=[8.0, 6.0], preempt="peak")) == ["kaiser", "preempt"]


def test_model_run_four_carrier_targets():
    targets = model_run.plan_targets("4c30")
    assert targets["evm_A0"] == pytest.approx(3.5) and targets["evm_B1"] == pytest.approx(8.0)
    assert targets["share_error_A1"] == model_run.SHARE_TOLERANCE
    assert "evm_a" not in targets and model_run.plan_targets("30") is model_run.TARGETS
