"""Host formula of the class registers and each carrier's share of the correction."""

import dataclasses
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model" / "design"))
sys.path.insert(0, str(ROOT / "tools"))

import defaults  # noqa: E402
import filters  # noqa: E402
import model_run  # noqa: E402
from fawnmodel import host, metrics, path, stimulus, tables  # noqa: E402

PLANS = host.PLANS
RELEASE2 = host.RELEASE2_PLANS
ONE = host.ONE


def setting(allowance, power, table0="15mhz", table1="5mhz"):
    return host.class_setting(allowance, power, tables.load_pulse(table0), tables.load_pulse(table1))


# release 2.0's worked examples

def test_worked_example_4c30():
    s = host.plan_setting(RELEASE2["4c30"])
    assert s.table_energy == (152456922297, 591859370193)
    assert s.target["A0"] == pytest.approx(0.035 ** 2 * 0.75 * 10 ** -1.1, rel=1e-12)
    assert s.target["A0"] == pytest.approx(7.297891e-05, rel=1e-6)
    assert s.target["A1"] == pytest.approx(1.270925e-04, rel=1e-6)
    assert s.weight == (0.5, 0.5)
    assert s.cost == (76228461148.5, 295929685096.5)
    assert s.class_target[1] == pytest.approx(2.541850e-04, rel=1e-6)
    assert s.share1 == pytest.approx(0.309674, abs=1e-6)
    assert (s.weight_registers, s.share1_register) == ((32768, 32768), 20295)


def test_worked_example_4c20():
    s = host.plan_setting(RELEASE2["4c20"])
    assert s.table_energy == (176766830645, 304327346023)
    assert s.target["A0"] == pytest.approx(6.487014e-05, rel=1e-6)
    assert s.target["B1"] == pytest.approx(3.243507e-05, rel=1e-6)
    assert s.share1 == pytest.approx(0.225060, abs=1e-6)
    assert (s.weight_registers, s.share1_register) == ((32768, 32768), 14750)


def test_share_by_hand():
    """s_1 depends only on G_1 / G_0 and K_0 / K_1 when both classes are balanced."""
    for plan in ("4c30", "4c20"):
        s = host.plan_setting(RELEASE2[plan])
        ratio = s.class_target[1] / s.class_target[0] * s.table_energy[0] / s.table_energy[1]
        assert s.share1 == pytest.approx(ratio / (1 + ratio), rel=1e-12)


PLAN_WORDS = {
    "4c30": {"FREQ_A": 0xC1800000, "FREQ_B": 0x3E800000, "OFFSET_A0": 0xFACAAAAB, "OFFSET_A1": 0x0FA00000,
             "OFFSET_B0": 0x05355555, "OFFSET_B1": 0xF0600000},
    "4c20": {"FREQ_A": 0xD6555555, "FREQ_B": 0x29AAAAAB, "OFFSET_A0": 0xFACAAAAB, "OFFSET_A1": 0x0A6AAAAB,
             "OFFSET_B0": 0x05355555, "OFFSET_B1": 0xF5955555},
}


@pytest.mark.parametrize("plan", ["4c30", "4c20"])
def test_release2_plan_words(plan):
    values = host.registers(RELEASE2[plan])
    assert {key: values[key] for key in PLAN_WORDS[plan]} == PLAN_WORDS[plan]
    for p in (2, 3):
        for key in ("WEIGHT_A", "WEIGHT_A1"):
            assert values[f"PASS{p}_{key}"] == values[f"PASS1_{key}"]
    assert values["PASS2_SHARE1"] == values["PASS1_SHARE1"] == host.plan_setting(RELEASE2[plan]).share1_register
    assert values["PASS3_SHARE1"] == 0
    # release 2.0's host wrote no thresholds, so its configuration leaves them at reset
    assert not any(key.endswith("_THRESHOLD") for key in values)


@pytest.mark.parametrize("plan", ["4c30", "4c20"])
def test_plan_words(plan):
    """Release 2.1 keeps the band words and puts class 0 at the band centres."""
    values = host.registers(PLANS[plan])
    words = PLAN_WORDS[plan]
    assert (values["FREQ_A"], values["FREQ_B"]) == (words["FREQ_A"], words["FREQ_B"])
    assert values["OFFSET_A0"] == values["OFFSET_B0"] == 0
    assert (values["OFFSET_A1"], values["OFFSET_B1"]) == (words["OFFSET_A1"], words["OFFSET_B1"])
    for p in (2, 3):
        for key in ("WEIGHT_A", "WEIGHT_A1"):
            assert values[f"PASS{p}_{key}"] == values[f"PASS1_{key}"]
    assert values["PASS2_SHARE1"] == values["PASS1_SHARE1"]
    assert values["PASS3_SHARE1"] == 0


def test_plan_thresholds_rise_in_steps_of_the_reset_defaults():
    steps = np.diff(defaults.PASS_THRESHOLD)
    for plan in ("4c30", "4c20"):
        thresholds = host.pass_thresholds(PLANS[plan], defaults.PASS_THRESHOLD)
        assert np.array_equal(np.diff(thresholds), steps)
        assert thresholds[0] >= defaults.PASS_THRESHOLD[0]
    assert host.pass_thresholds(PLANS["30"], defaults.PASS_THRESHOLD) == defaults.PASS_THRESHOLD


def test_frequency_words_are_those_of_the_design_scripts():
    for plan in PLANS.values():
        for hz in plan.band_hz:
            assert host.frequency_word(hz) == filters.frequency_word(hz)
        for carrier in plan.carriers:
            offset = host.offset_hz(plan, carrier)
            assert host.frequency_word(offset) == filters.frequency_word(offset)
            word = (host.frequency_word(plan.band_hz[carrier.band]) + host.frequency_word(offset)) % 2**32
            assert abs(metrics.frequency(word) - carrier.centre_hz) < 0.03


@pytest.mark.parametrize("plan", ["30", "20"])
def test_release_plans_give_the_reset_defaults(plan):
    values = host.registers(PLANS[plan])
    assert values["FREQ_A"] == filters.frequency_word(PLANS[plan].band_hz[0])
    assert all(values[f"OFFSET_{name}"] == 0 for name in host.CARRIER_NAMES)
    for p in range(3):
        assert values[f"PASS{p + 1}_WEIGHT_A"] == defaults.PASS_WEIGHT_A[p]
        assert values[f"PASS{p + 1}_WEIGHT_A1"] == defaults.PASS_WEIGHT_A1[p]
        assert values[f"PASS{p + 1}_SHARE1"] == defaults.PASS_SHARE1[p] == 0


def test_four_carrier_plans_are_as_specified():
    expected = {
        "4c30": {"A0": (15e6, -32.5e6, 0.035), "A1": (5e6, -22.5e6, 0.08), "B1": (5e6, 22.5e6, 0.08),
                 "B0": (15e6, 32.5e6, 0.035)},
        "4c20": {"A0": (10e6, -22.5e6, 0.035), "A1": (5e6, -15e6, 0.035), "B1": (5e6, 15e6, 0.035),
                 "B0": (10e6, 22.5e6, 0.035)},
    }
    for name, carriers in expected.items():
        plan = PLANS[name]
        assert {c.name: (c.width_hz, c.centre_hz, c.allowance) for c in plan.carriers} == carriers
        assert RELEASE2[name].carriers == plan.carriers
        assert host.table_name(RELEASE2[name], 0) == ("15mhz" if name == "4c30" else "10mhz")
        assert host.table_name(RELEASE2[name], 1) == ("5mhz" if name == "4c30" else "5mhz_4c20")
        assert host.table_name(plan, 0) == f"band_{name}"
        assert host.table_name(plan, 1) == host.table_name(RELEASE2[name], 1)
        assert host.table_name(dataclasses.replace(plan, tables=None), 1) == "5mhz"
    offsets = {c.name: host.offset_hz(PLANS["4c30"], c) for c in PLANS["4c30"].carriers}
    assert offsets == {"A0": -2.5e6, "A1": 7.5e6, "B1": -7.5e6, "B0": 2.5e6}


# properties of the formula

def random_inputs(rng, names=host.CARRIER_NAMES):
    return ({name: rng.uniform(0.01, 0.1) for name in names}, {name: rng.uniform(0.01, 0.1) for name in names})


def test_symmetric_carriers_split_evenly():
    rng = np.random.default_rng(1)
    for _ in range(20):
        a0, a1, p0, p1 = rng.uniform(0.01, 0.1, 4)
        s = setting({"A0": a0, "B0": a0, "A1": a1, "B1": a1}, {"A0": p0, "B0": p0, "A1": p1, "B1": p1})
        assert s.weight == (0.5, 0.5) and s.weight_registers == (32768, 32768)


@pytest.mark.parametrize("change", ["allowance", "power", "absent"])
def test_class_one_without_target_takes_no_share(change):
    allowance = {"A0": 0.035, "B0": 0.05, "A1": 0.08, "B1": 0.08}
    power = {"A0": 0.06, "B0": 0.06, "A1": 0.02, "B1": 0.02}
    for name in ("A1", "B1"):
        if change == "absent":
            del allowance[name], power[name]
        else:
            (allowance if change == "allowance" else power)[name] = 0.0
    s = setting(allowance, power)
    assert s.share1 == 0 and s.share1_register == 0
    assert s.weight_registers[1] == 32768
    assert s.weight_registers[0] == round(ONE * 0.035 / 0.085)


def test_class_zero_without_target_takes_every_pulse_to_class_one():
    s = setting({"A1": 0.08, "B1": 0.08}, {"A1": 0.02, "B1": 0.02})
    assert s.share1 == 1.0 and s.share1_register == ONE and s.weight_registers == (32768, 32768)


def test_band_without_a_carrier_of_the_class_gets_the_whole_weight():
    s = setting({"A0": 0.035, "B0": 0.035, "A1": 0.08}, {"A0": 0.06, "B0": 0.06, "A1": 0.02})
    assert s.weight == (0.5, 1.0) and s.weight_registers == (32768, ONE)
    assert s.cost[1] == s.table_energy[1]
    s = setting({"A0": 0.035, "B0": 0.035, "B1": 0.08}, {"A0": 0.06, "B0": 0.06, "B1": 0.02})
    assert s.weight[1] == 0.0 and s.weight_registers[1] == 0


def test_predicted_carrier_energy_follows_its_target():
    """A class t pulse of measure e costs about e K_t w^2 in band A and
    e K_t (1 - w)^2 in band B, and class t gets a share s_t of e, so each
    carrier's predicted energy must be a fixed multiple of its G_c."""
    rng = np.random.default_rng(2)
    for _ in range(50):
        allowance, power = random_inputs(rng)
        s = setting(allowance, power)
        shares = (1 - s.share1, s.share1)
        predicted = {}
        for cls in (0, 1):
            w = s.weight[cls]
            predicted[f"A{cls}"] = shares[cls] * s.table_energy[cls] * w ** 2
            predicted[f"B{cls}"] = shares[cls] * s.table_energy[cls] * (1 - w) ** 2
        ratios = [predicted[name] / s.target[name] for name in host.CARRIER_NAMES]
        assert max(ratios) == pytest.approx(min(ratios), rel=1e-9)


def test_registers_do_not_depend_on_the_power_unit():
    rng = np.random.default_rng(3)
    allowance, power = random_inputs(rng)
    s = setting(allowance, power)
    scaled = setting(allowance, {name: 1000 * value for name, value in power.items()})
    assert (s.weight_registers, s.share1_register) == (scaled.weight_registers, scaled.share1_register)


def test_formula_rejects_impossible_inputs():
    with pytest.raises(ValueError, match="negative"):
        setting({"A0": 0.035}, {"A0": -1.0})
    with pytest.raises(ValueError, match="no carrier"):
        setting({"A0": 0.0}, {"A0": 1.0})


def test_table_energy_is_exact():
    tab = tables.load_pulse("default")
    assert host.table_energy(tab) == int(tab[0]) ** 2 + 2 * sum(int(v) ** 2 for v in tab[1:])
    assert host.table_energy([131071] + [0] * 100) == 131071 ** 2
    assert host.table_energy([131071, 1] + [0] * 99) == 131071 ** 2 + 2


def test_register_fraction_rounds_halves_up():
    assert host.register_fraction(0.5 / ONE) == 1
    assert host.register_fraction(1.5 / ONE) == 2
    assert host.register_fraction(1.0) == ONE


# correction energy of a model run against the targets

ASYMMETRIC = host.Plan("asymmetric", PLANS["4c30"].band_hz, tuple(
    dataclasses.replace(c, allowance=a) for c, a in zip(PLANS["4c30"].carriers, (0.035, 0.08, 0.05, 0.04))))
ONE_BAND_EMPTY = host.Plan("one band empty", PLANS["4c30"].band_hz, (
    PLANS["4c30"].carriers[0], PLANS["4c30"].carriers[1], host.PlanCarrier("B0", 20.0e6, 30.0e6, 0.035)))
RUN_SLOTS = 4


def model_run_shares(plan, seed=1, share1=None, against="prediction"):
    """(share off its target in percent per carrier, path result) of a
    short run at the default thresholds with the plan's registers, or with
    share1 in place of the formula's PASSn_SHARE1. The target is the
    formula's prediction at the realised class 1 share, or with against =
    "targets" each carrier's share of sum(G_c), which release 2.0's formula
    aimed at."""
    n = RUN_SLOTS * stimulus.SLOT_SAMPLES
    carriers = host.stimulus_carriers(plan)
    band_a, band_b = stimulus.carrier_pair(n, seed, carriers)
    config = host.path_config(plan, host.pass_thresholds(plan, defaults.PASS_THRESHOLD), defaults.PASS_WINDOW,
                              defaults.PASS_ENABLE, defaults.PASS_PREEMPT)
    if share1 is not None:
        config = dataclasses.replace(config, passes=tuple(dataclasses.replace(p, share1=share1)
                                                          for p in config.passes))
    table0, table1 = host.plan_tables(plan)
    result = path.run_path((band_a.i, band_a.q), (band_b.i, band_b.q), [(0, config)], (table0, table0),
                           tables1=(table1, table1))
    figures = metrics.carrier_figures(metrics.as_complex(result.passes[2]), metrics.as_complex(result.x1), config,
                                      carriers, n)
    if against == "targets":
        s = host.plan_setting(plan)
        total = sum(s.target.values())
        target = {name: value / total for name, value in s.target.items()}
    else:
        realised, _ = host.realised_share1(result.info)
        target = host.predicted_shares(plan, realised, (config.passes[0].weight_a, config.passes[0].weight_a1))
    errors = {c.name: 100 * (figures[f"correction_share_{c.name}"] / target[c.name] - 1) for c in carriers}
    return errors, result


@pytest.mark.parametrize("plan", [PLANS["4c30"], PLANS["4c20"], RELEASE2["4c30"], RELEASE2["4c20"], ASYMMETRIC,
                                  ONE_BAND_EMPTY],
                         ids=["4c30", "4c20", "release2-4c30", "release2-4c20", "asymmetric", "one-band-empty"])
def test_each_carrier_takes_its_share_of_the_correction(plan):
    errors, result = model_run_shares(plan)
    values = host.registers(plan)
    for p, info in enumerate(result.info, start=1):
        assert sum(info["pulses"]) > 0 and (info["pulses"][1] > 0) == (values[f"PASS{p}_SHARE1"] > 0)
    assert max(abs(e) for e in errors.values()) <= model_run.SHARE_TOLERANCE, errors


def test_share_without_the_class_cost_misses_the_tolerance():
    """The share of the review's fault, s_1 = G_1 / (G_0 + G_1), puts the
    5 MHz carriers of 4c20 far over their share, so the test above can fail."""
    s = host.plan_setting(RELEASE2["4c20"])
    naive = host.register_fraction(s.class_target[1] / sum(s.class_target))
    errors, _ = model_run_shares(RELEASE2["4c20"], share1=naive, against="targets")
    assert errors["A1"] > 3 * model_run.SHARE_TOLERANCE and errors["B1"] > 3 * model_run.SHARE_TOLERANCE


def two_credit_classes(energy, share1):
    """Deficit counter with a credit per class: both grow by s_t e, the
    larger takes the pulse (class 0 on a tie) and drops by e."""
    credit = [0.0, 0.0]
    shares = (1 - share1 / ONE, share1 / ONE)
    classes = []
    for e in energy:
        credit = [credit[t] + shares[t] * float(e) for t in (0, 1)]
        cls = 1 if credit[1] > credit[0] else 0
        credit[cls] -= float(e)
        classes.append(cls)
    return classes


def test_model_classes_follow_the_two_credit_counter():
    plan = PLANS["4c30"]
    _, result = model_run_shares(plan, seed=2)
    values = host.registers(plan)
    share1 = values["PASS1_SHARE1"]
    for p, info in enumerate(result.info, start=1):
        assert info["classes"] == two_credit_classes(info["energy"], values[f"PASS{p}_SHARE1"])
    energy = np.asarray(result.info[0]["energy"], dtype=float)
    classes = np.asarray(result.info[0]["classes"])
    assert energy[classes == 1].sum() / energy.sum() == pytest.approx(share1 / ONE, abs=0.01)
