"""Reference band plans and the class registers a host writes for them."""

import math
from dataclasses import dataclass, replace

import numpy as np

from . import cfr, metrics, path, stimulus, tables

COMPOSITE_RATE = 122.88e6
BAND_WIDTH_HZ = 20.0e6
ONE = 65536
CARRIER_NAMES = ("A0", "A1", "B0", "B1")

# pulse table of a class by the width of its narrower carrier, for a plan that names
# no tables of its own; the 5 MHz table is the one designed next to the gap
TABLE_BY_WIDTH = {5.0e6: "5mhz", 10.0e6: "10mhz", 15.0e6: "15mhz", 20.0e6: "default"}

# band weights of the minimax when the bands differ: w = i / WEIGHT_STEPS
WEIGHT_STEPS = 256

# ratios within this relative distance of the least count as a tie
TIE = 1e-9


@dataclass(frozen=True)
class PlanCarrier:
    name: str
    width_hz: float
    centre_hz: float
    allowance: float

    @property
    def band(self):
        return "AB".index(self.name[0])

    @property
    def cls(self):
        return int(self.name[1])


@dataclass(frozen=True)
class Plan:
    name: str
    band_hz: tuple
    carriers: tuple
    level_dbfs: float = stimulus.DEFAULT_LEVEL_DBFS
    tables: tuple = None
    class1_passes: tuple = (1, 2, 3)
    thresholds: tuple = None
    class_centres_hz: tuple = None
    pass_fractions: tuple = None
    fractions_run: str = None
    formula: str = "2.1"
    muted: tuple = ()
    level_b_dbfs: float = None
    ratio_db: tuple = (0.0, 0.0)
    operating: bool = False
    emission: object = None

    def carrier(self, name):
        for c in self.carriers:
            if c.name == name:
                return c
        return None


@dataclass(frozen=True)
class EmissionModel:
    """Constants of a plan's predicted gap and outer power, each a pair (gap,
    outer), with powers per composite sample over FULL_SCALE**2.

    measure: correction measure per unit of 4**g (P_A + P_B), the factor of
    h(t), with both bands at one level (measure) and with one band alone
    (measure_alone). leakage: uncorrected power per unit of band power, from
    the upsamplers. floor: uncorrected power of each band with carriers at
    zero level, in LSB**2 before the gain. rounding: power of the passes'
    roundings in LSB**2 at any gain, with both bands and with one alone."""
    measure: tuple
    measure_alone: tuple
    leakage: tuple
    floor: tuple
    rounding: tuple
    rounding_alone: tuple
    run: str = None


CARRIERS_30 = (
    PlanCarrier("A0", 20.0e6, -30.0e6, 0.035),
    PlanCarrier("B0", 20.0e6, 30.0e6, 0.035),
)
CARRIERS_20 = (
    PlanCarrier("A0", 20.0e6, -20.0e6, 0.035),
    PlanCarrier("B0", 20.0e6, 20.0e6, 0.035),
)
CARRIERS_4C30 = (
    PlanCarrier("A0", 15.0e6, -32.5e6, 0.035),
    PlanCarrier("A1", 5.0e6, -22.5e6, 0.08),
    PlanCarrier("B0", 15.0e6, 32.5e6, 0.035),
    PlanCarrier("B1", 5.0e6, 22.5e6, 0.08),
)
CARRIERS_4C20 = (
    PlanCarrier("A0", 10.0e6, -22.5e6, 0.035),
    PlanCarrier("A1", 5.0e6, -15.0e6, 0.035),
    PlanCarrier("B0", 10.0e6, 22.5e6, 0.035),
    PlanCarrier("B1", 5.0e6, 15.0e6, 0.035),
)

# Release 2.0's configuration: a class is a carrier pair at the carriers' own offsets,
# with the host formula of class_setting. Class 1 stays out of pass 3, because its
# narrow pulses push the samples next to them above the threshold where no later pass
# can take them, and a cut one spills far more into the gap than a class 0 pulse.
RELEASE2_PLANS = {
    "4c30": Plan("release2:4c30", (-30.0e6, 30.0e6), CARRIERS_4C30, tables=("15mhz", "5mhz"),
                 class1_passes=(1, 2), thresholds=(57850, 57900, 57950), formula="2.0"),
    "4c20": Plan("release2:4c20", (-20.0e6, 20.0e6), CARRIERS_4C20, tables=("10mhz", "5mhz_4c20"),
                 class1_passes=(1, 2), thresholds=(57750, 57800, 57850), formula="2.0"),
}

# Release 2.1: class 0 is a pulse over the band's occupied span at the band centre,
# class 1 release 2.0's table of the carriers with the largest allowance per unit of
# power, at their centre. OFFSET_At holds class t's centre, in the order A0, A1, B0, B1.
# pass_fractions is each pass's share of the measure e at the plan's thresholds.
FRACTIONS_RUN = "Model run: class tables chosen per plan, mean of seeds 1 to 5"
PLANS = {
    "30": Plan("30", (-30.0e6, 30.0e6), CARRIERS_30),
    "20": Plan("20", (-20.0e6, 20.0e6), CARRIERS_20),
    "4c30": Plan("4c30", (-30.0e6, 30.0e6), CARRIERS_4C30, tables=("band_4c30", "5mhz"),
                 class1_passes=(1, 2), thresholds=(57850, 57900, 57950),
                 class_centres_hz=(0.0, 7.5e6, 0.0, -7.5e6), pass_fractions=(0.9469, 0.0476, 0.0055),
                 fractions_run=FRACTIONS_RUN),
    "4c20": Plan("4c20", (-20.0e6, 20.0e6), CARRIERS_4C20, tables=("band_4c20", "5mhz_4c20"),
                 class1_passes=(1, 2), thresholds=(57750, 57800, 57850),
                 class_centres_hz=(0.0, 5.0e6, 0.0, -5.0e6), pass_fractions=(0.9205, 0.0649, 0.0145),
                 fractions_run=FRACTIONS_RUN),
}


# Gap and outer constants of each plan, from the model runs of the reference with the
# derived thresholds, both bands at -21 dBFS and band A alone, mean of seeds 1 to 5.
EMISSION_RUN = "Model run: operating range, seeds 1 to 5"
EMISSION = {
    "30": EmissionModel((5.29e-4, 4.91e-4), (2.71e-4, 2.76e-4), (7.78e-9, 7.79e-9), (0.190, 0.196),
                        (0.0620, 0.0378), (0.0360, 0.0228), EMISSION_RUN),
    "20": EmissionModel((5.11e-4, 5.07e-4), (2.35e-4, 2.36e-4), (6.08e-9, 9.63e-8), (0.148, 0.237),
                        (0.0569, 0.0651), (0.0254, 0.0335), EMISSION_RUN),
    "4c30": EmissionModel((4.77e-4, 5.08e-4), (2.58e-4, 2.69e-4), (1.31e-8, 1.34e-7), (0.190, 0.199),
                          (0.0797, 0.0440), (0.0455, 0.0264), EMISSION_RUN),
    "4c20": EmissionModel((8.80e-4, 6.33e-4), (2.06e-4, 1.94e-4), (5.46e-9, 9.58e-8), (0.148, 0.236),
                          (0.0724, 0.0717), (0.0301, 0.0334), EMISSION_RUN),
}
PLANS = {name: replace(plan, emission=EMISSION[name]) for name, plan in PLANS.items()}

# worked examples at the limits of the formula: band B without carriers, and a
# carrier configured at zero power
EXAMPLE_PLANS = {
    "4c30-band-b-empty": replace(PLANS["4c30"], name="4c30-band-b-empty", carriers=CARRIERS_4C30[:2]),
    "4c20-b1-muted": replace(PLANS["4c20"], name="4c20-b1-muted", muted=("B1",)),
}


def plan_by_name(name):
    """A plan by its name: "30", "20", "4c30", "4c20" (release 2.1) or
    "release2:4c30", "release2:4c20" (release 2.0's configuration)."""
    name = str(name)
    if name in PLANS:
        return PLANS[name]
    release, _, plan = name.partition(":")
    if release == "release2" and plan in RELEASE2_PLANS:
        return RELEASE2_PLANS[plan]
    known = ", ".join(list(PLANS) + [f"release2:{p}" for p in RELEASE2_PLANS])
    raise ValueError(f"unknown band plan {name!r} (known: {known})")


def frequency_word(hz):
    """32-bit word of a frequency at the composite rate, as the design scripts round it."""
    return int(np.round(hz / COMPOSITE_RATE * 2**32)) % 2**32


def signed_word(word):
    word = int(word) % 2**32
    return word - 2**32 if word >= 2**31 else word


def offset_hz(plan, carrier):
    return carrier.centre_hz - plan.band_hz[carrier.band]


def class_centre_hz(plan, name):
    """Centre of class int(name[1])'s pulse in band name[0], relative to the
    band centre (the value of OFFSET_<name>). Without centres of its own a
    plan puts each class on its carrier, and an absent carrier at 0."""
    if plan.class_centres_hz is not None:
        return float(plan.class_centres_hz[CARRIER_NAMES.index(name)])
    carrier = plan.carrier(name)
    return offset_hz(plan, carrier) if carrier else 0.0


def band_level_dbfs(plan, band):
    """Configured level of a band with every carrier of the plan on: level_dbfs for band A,
    level_b_dbfs (or level_dbfs) for band B."""
    if band == 1 and plan.level_b_dbfs is not None:
        return plan.level_b_dbfs
    return plan.level_dbfs


def carrier_level_dbfs(plan, carrier):
    """Equal power density over the used subcarriers, each band at its level, with
    carrier 1 of a band ratio_db[band] above the plan's ratio to carrier 0 and the
    band's sum kept."""
    peers = [c for c in plan.carriers if c.band == carrier.band]
    ratio = 10 ** (plan.ratio_db[carrier.band] / 10)
    weight = {c.name: stimulus.CARRIER_SUBCARRIERS[c.width_hz] * (ratio if c.cls == 1 else 1.0) for c in peers}
    return band_level_dbfs(plan, carrier.band) + 10 * math.log10(weight[carrier.name] / sum(weight.values()))


def carrier_powers(plan):
    """P_c of each carrier, zero for a muted one, which leaves the others' levels as they are."""
    return {c.name: 0.0 if c.name in plan.muted else 10 ** (carrier_level_dbfs(plan, c) / 10)
            for c in plan.carriers}


def band_powers(plan):
    """(P_A, P_B), the sum of each band's carrier powers."""
    powers = carrier_powers(plan)
    return tuple(sum(value for name, value in powers.items() if name[0] == band) for band in "AB")


# operating range

# reference composite power: both bands at the reference level with every carrier on
REFERENCE_POWER = 2 * 10 ** (stimulus.DEFAULT_LEVEL_DBFS / 10)
GAIN_MAX = 2

# PASSn_THRESHOLD at reset, those of model/design/defaults.py (a model test holds them equal)
RESET_THRESHOLDS = (57700, 57750, 57800)


def operating_point(plan, level_a_dbfs=stimulus.DEFAULT_LEVEL_DBFS, level_b_dbfs=stimulus.DEFAULT_LEVEL_DBFS,
                    off=(), ratio_db=(0.0, 0.0)):
    """A plan at a point of the operating range: each band's level with every carrier
    on, the carriers switched off (a whole band off leaves it empty), and each band's
    carrier 1 ratio_db above the plan's ratio to carrier 0. The host derives the
    thresholds and the composite gain of such a point and writes both."""
    plan = plan_by_name(plan) if isinstance(plan, str) else plan
    unknown = [name for name in off if plan.carrier(name) is None]
    if unknown:
        raise ValueError(f"plan {plan.name} has no carrier {', '.join(unknown)}")
    name = (f"{plan.name}@{level_a_dbfs:g}/{level_b_dbfs:g}"
            + "".join(f"-{c}" for c in sorted(off))
            + "".join(f",{band}{r:+g}dB" for band, r in zip("AB", ratio_db) if r))
    return replace(plan, name=name, level_dbfs=float(level_a_dbfs), level_b_dbfs=float(level_b_dbfs),
                   muted=tuple(sorted(set(plan.muted) | set(off))), ratio_db=tuple(float(r) for r in ratio_db),
                   operating=True)


def composite_gain(plan):
    """The largest g of 0 to GAIN_MAX with 4**g (P_A + P_B) at most the reference power."""
    total = sum(band_powers(plan))
    if total <= 0:
        raise ValueError("no carrier has power")
    gain = 0
    while gain < GAIN_MAX and 4 ** (gain + 1) * total <= REFERENCE_POWER * (1 + 1e-12):
        gain += 1
    return gain


def reference_thresholds(plan):
    """The plan's thresholds at the reference point: its own, or the reset defaults."""
    if plan.thresholds:
        return tuple(int(t) for t in plan.thresholds)
    return RESET_THRESHOLDS


def threshold_ratios(plan):
    """rho_n of passes 1 to 3, which give the reference thresholds at the reference power."""
    return tuple(t / math.sqrt(REFERENCE_POWER) for t in reference_thresholds(plan))


def derived_thresholds(plan, gain=None):
    """T_n = round(rho_n 2**g sqrt(P_A + P_B)), the thresholds of the scaled composite."""
    gain = composite_gain(plan) if gain is None else gain
    root = 2 ** gain * math.sqrt(sum(band_powers(plan)))
    return tuple(int(math.floor(rho * root + 0.5)) for rho in threshold_ratios(plan))


def stimulus_carriers(plan):
    return tuple(stimulus.Carrier(c.name, c.band, c.width_hz, frequency_word(offset_hz(plan, c)),
                                  carrier_level_dbfs(plan, c))
                 for c in plan.carriers if c.name not in plan.muted)


def stimulus_bands(plan, num_samples, seed):
    """Bands A and B of a plan or operating point at full load, a band whose carriers
    are all off as zeros. A plan whose carriers each fill their band (30 and 20) takes
    release 1.0's band OFDM at each band's level, the others a carrier band each."""
    carriers = stimulus_carriers(plan)
    if all(c.width_hz == BAND_WIDTH_HZ for c in plan.carriers):
        levels = [None, None]
        for carrier in carriers:
            levels[carrier.band] = carrier.level_dbfs
        return stimulus.band_pair(num_samples, seed, tuple(levels))
    return stimulus.carrier_pair(num_samples, seed, carriers)


def table_name(plan, cls):
    """The table of the plan's class, or else the one of its narrower carrier's width."""
    if plan.tables:
        return plan.tables[cls]
    widths = [c.width_hz for c in plan.carriers if c.cls == cls]
    return TABLE_BY_WIDTH[min(widths)] if widths else "default"


def plan_tables(plan):
    """(class 0 table, class 1 table) of a plan."""
    return tables.load_pulse(table_name(plan, 0)), tables.load_pulse(table_name(plan, 1))


def table_energy(tab):
    """K = tab(0)**2 + 2 * sum(tab(h)**2, h = 1..100), exact."""
    tab = [int(v) for v in tab]
    return tab[0] ** 2 + 2 * sum(v * v for v in tab[1:])


def register_fraction(value):
    """round(65536 * value), halves rounded up."""
    return math.floor(ONE * value + 0.5)


# spectrum of a table

def spectrum_energy(tab, low_hz, high_hz):
    """Energy of the table's pulse p(h) = tab(|h|) / tab(0) between two
    frequencies relative to its centre, exact for the 201 taps: the whole
    composite band gives K / tab(0)**2."""
    taps = np.asarray(tab, dtype=float)
    taps = np.concatenate([taps[:0:-1], taps]) / taps[0]
    lag = np.correlate(taps, taps, "full")[len(taps) - 1:]
    d = np.arange(1, len(lag))
    low, high = 2 * np.pi * low_hz / COMPOSITE_RATE, 2 * np.pi * high_hz / COMPOSITE_RATE
    return float(lag[0] * (high - low) / (2 * np.pi)
                 + np.sum(2 * lag[1:] * (np.sin(high * d) - np.sin(low * d)) / (2 * np.pi * d)))


def used_span_hz(carrier):
    """(low, high) of a carrier's used subcarriers, each 15 kHz wide, around its centre."""
    half = stimulus.CARRIER_SUBCARRIERS[carrier.width_hz] // 2
    return -(half + 0.5) * stimulus.SUBCARRIER_SPACING, (half + 0.5) * stimulus.SUBCARRIER_SPACING


def carrier_spectrum_energy(plan, tab, cls, carrier):
    """Energy of a class cls pulse with table tab and band weight 1 on the
    carrier's used subcarriers (DC unused), in units of tab(0)**2."""
    centre = offset_hz(plan, carrier) - class_centre_hz(plan, f"{carrier.name[0]}{cls}")
    low, high = used_span_hz(carrier)
    dc = 0.5 * stimulus.SUBCARRIER_SPACING
    return spectrum_energy(tab, centre + low, centre - dc) + spectrum_energy(tab, centre + dc, centre + high)


def class_carrier_energy(plan, tabs=None):
    """(class 0, class 1) dicts by carrier name of carrier_spectrum_energy for
    the plan's tables and centres, or for tabs = (table 0, table 1)."""
    tabs = plan_tables(plan) if tabs is None else tabs
    return tuple({c.name: carrier_spectrum_energy(plan, tabs[cls], cls, c) for c in plan.carriers}
                 for cls in (0, 1))


def band_factor(name, weight, coherence=(1.0, 1.0)):
    """Share of a pulse's energy in the band of carrier name, w**2 c_A in band A and
    (1 - w)**2 c_B in band B, with (c_A, c_B) the bands' coherence factors."""
    if name[0] == "A":
        return weight ** 2 * coherence[0]
    return (1 - weight) ** 2 * coherence[1]


def carrier_loads(on_carrier, weights, share1, coherence=(1.0, 1.0)):
    """(1 - s_1) k(0, c) + s_1 k(1, c) per carrier, with k(t, c) the class t
    energy on carrier c at band weight w_t."""
    return {name: (1 - share1) * on_carrier[0][name] * band_factor(name, weights[0], coherence)
            + share1 * on_carrier[1][name] * band_factor(name, weights[1], coherence)
            for name in on_carrier[0]}


# band coherence

# The pulses that cancel one cluster of peaks add in phase in the band whose signal
# made the peaks, since the excess turns with that band's carrier from sample to
# sample. With the bands 10 dB apart the louder band took 1.20 to 1.28 times as much
# energy per unit of w**2 E_t(c) as the quieter one, and with them 5 dB apart 1.08 to
# 1.11 times, which a power of the band ratio follows and a line in the power share
# does not. The exponent is the mean fit at the four plans with the bands at -11 and
# -21 dBFS, at the weights that the factor itself gives.
COHERENCE = 0.089
COHERENCE_RUN = "Model run: operating range, seeds 1 to 5 at the bands 10 dB apart"


def band_coherence(plan, exponent=None):
    """(c_A, c_B) with c_b = (P_b / sqrt(P_A P_B)) ** exponent at the bands'
    configured levels, both 1.0 at one level and with a band empty."""
    # The configured levels count a switched-off carrier at its band's level. At 4c20
    # with one carrier off the two bands still took equal factors in the model.
    exponent = COHERENCE if exponent is None else exponent
    if min(band_powers(plan)) == 0:
        return (1.0, 1.0)
    difference = band_level_dbfs(plan, 0) - band_level_dbfs(plan, 1)
    return 10 ** (exponent * difference / 20), 10 ** (-exponent * difference / 20)


# gap and outer emission

REGIONS = ("gap", "outer")
FULL_SCALE = 65536

# The predicted rise of the pass 3 output may take this much of the 0.5 dB bar. The
# rest is for the seed-to-seed spread and for saturated DAC words, which the
# prediction does not see.
RISE_LIMIT_DB = 0.30


def region_spans_hz(plan):
    """{region: [(low, high), ...]} in Hz on the composite: the gap between the
    inner channel edges, and beyond both outer channel edges up to half the rate."""
    low, high = sorted(plan.band_hz)
    half = COMPOSITE_RATE / 2
    edge = metrics.CHANNEL_HALF_WIDTH
    return {"gap": [(low + edge, high - edge)], "outer": [(-half, low - edge), (high + edge, half)]}


def complex_spectrum_energy(taps, low_hz, high_hz):
    """Energy of complex taps between two frequencies, exact for a finite pulse."""
    taps = np.asarray(taps, dtype=complex)
    lag = np.correlate(taps, taps, "full")[len(taps) - 1:]
    d = np.arange(1, len(lag))
    low, high = 2 * np.pi * low_hz / COMPOSITE_RATE, 2 * np.pi * high_hz / COMPOSITE_RATE
    turn = (np.exp(-1j * high * d) - np.exp(-1j * low * d)) / (-2j * np.pi * d)
    return float(lag[0].real * (high - low) / (2 * np.pi) + np.sum(2 * np.real(lag[1:] * turn)))


def generator_pulse(tab, word):
    """One band's copy of a pulse as the generator makes it, with tab(0) = 1: the
    table times the 12-bit phase NCO's sine table from phase 0 at the peak."""
    steps = np.arange(-cfr.H_MAX, cfr.H_MAX + 1)
    phase = tables.phase12(steps * int(word))
    carrier = (tables.cosine(phase) + 1j * tables.sine(phase)) / tables.SINE_AMPLITUDE
    tab = np.asarray(tab, dtype=float)
    return carrier * tab[np.abs(steps)] / tab[0]


def class_emission_energy(plan, tabs=None):
    """Per class, {region: (a, b, x)}, so that a class t pulse of unit measure at
    band weight w puts w**2 a + (1 - w)**2 b + 2 w (1 - w) x into the region: a from
    its band A copy, b from its band B copy and x from the two together."""
    tabs = plan_tables(plan) if tabs is None else tabs
    spans = region_spans_hz(plan)
    result = []
    for cls in (0, 1):
        copies = [generator_pulse(tabs[cls], frequency_word(plan.band_hz[band])
                                  + frequency_word(class_centre_hz(plan, f"{'AB'[band]}{cls}")))
                  for band in (0, 1)]
        energy = {}
        for region, spans_hz in spans.items():
            a, b, both = (sum(complex_spectrum_energy(taps, low, high) for low, high in spans_hz)
                          for taps in (copies[0], copies[1], copies[0] + copies[1]))
            energy[region] = (a, b, (both - a - b) / 2)
        result.append(energy)
    return tuple(result)


def region_factor(coefficients, weight):
    a, b, x = coefficients
    return weight ** 2 * a + (1 - weight) ** 2 * b + 2 * weight * (1 - weight) * x


def prediction_gain(plan):
    """Composite gain in effect: the host's at an operating point, else the reset 0."""
    return composite_gain(plan) if plan.operating else 0


def band_balance(plan):
    """2 min(P_A, P_B) / (P_A + P_B): 1 with the bands at one level, 0 with one band alone."""
    powers = band_powers(plan)
    return 2 * min(powers) / sum(powers)


def balanced(plan, both, alone, region):
    """A constant of both bands and of one band alone, taken linearly in band_balance."""
    index = REGIONS.index(region)
    return alone[index] + (both[index] - alone[index]) * band_balance(plan)


def correction_measure(plan, region):
    """Correction measure per composite sample at the point, after the gain."""
    model = plan.emission
    total = 4 ** prediction_gain(plan) * sum(band_powers(plan))
    return balanced(plan, model.measure, model.measure_alone, region) * total


def rounding_power(plan, region):
    """Power of the passes' roundings in the region, which the gain does not scale."""
    model = plan.emission
    return balanced(plan, model.rounding, model.rounding_alone, region) / FULL_SCALE ** 2


def uncorrected_power(plan, region):
    """Uncorrected gap or outer power at the pass 1 input, after the gain."""
    model = plan.emission
    index = REGIONS.index(region)
    powers = band_powers(plan)
    floor = sum(model.floor[index] for p in powers if p > 0) / FULL_SCALE ** 2
    return 4 ** prediction_gain(plan) * (model.leakage[index] * sum(powers) + floor)


@dataclass(frozen=True)
class EmissionPrediction:
    """What the minimax needs of a plan's gap and outer power, each over the
    uncorrected power of its region: spill[t][region] = (a, b, x) of class t's
    correction, rounding[region] of the passes, and the largest allowed rise."""
    spill: tuple
    rounding: dict
    limit_db: float


def emission_prediction(plan, tabs=None, limit_db=None):
    """The plan's EmissionPrediction at its operating point."""
    limit_db = RISE_LIMIT_DB if limit_db is None else limit_db
    uncorrected = {region: uncorrected_power(plan, region) for region in REGIONS}
    scale = {region: correction_measure(plan, region) / uncorrected[region] for region in REGIONS}
    spill = tuple({region: tuple(scale[region] * v for v in energy[region]) for region in REGIONS}
                  for energy in class_emission_energy(plan, tabs))
    rounding = {region: rounding_power(plan, region) / uncorrected[region] for region in REGIONS}
    return EmissionPrediction(spill, rounding, limit_db)


def predicted_rise_db(emission, weights, share1):
    """{region: predicted rise in dB} of a setting."""
    return {region: 10 * math.log10(1 + emission.rounding[region]
                                    + (1 - share1) * region_factor(emission.spill[0][region], weights[0])
                                    + share1 * region_factor(emission.spill[1][region], weights[1]))
            for region in REGIONS}


# release 2.1 host formula

@dataclass(frozen=True)
class MinimaxSetting:
    target: dict
    on_carrier: tuple
    weight: tuple
    share1: float
    share_limit: float
    energy: tuple
    load: dict
    ratio: dict
    worst: float
    binding: tuple
    pass_fractions: tuple
    pass_share1: tuple
    weight_registers: tuple
    share1_registers: tuple
    realised_share1: float
    rise_db: dict = None
    rise_limit_db: float = None
    outside_prediction: bool = False
    coherence: tuple = (1.0, 1.0)


def carrier_targets(allowance, power):
    """G_c = a_c**2 P_c of each carrier with power. A zero allowance is refused."""
    target = {}
    for name in CARRIER_NAMES:
        p = float(power.get(name, 0.0))
        a = float(allowance.get(name, 0.0))
        if p < 0:
            raise ValueError(f"carrier {name}: a power is never negative")
        if a < 0:
            raise ValueError(f"carrier {name}: an EVM allowance is never negative")
        if p == 0:
            continue
        if a == 0:
            raise ValueError(f"carrier {name} has power but a zero EVM allowance, which no correction can meet")
        target[name] = a * a * p
    if not target:
        raise ValueError("no carrier has power")
    return target


def pass_share_limit(class1_passes, pass_fractions):
    """Share of the measure e that the class 1 passes carry, and the fractions per pass."""
    if pass_fractions is None:
        if tuple(sorted(class1_passes)) != (1, 2, 3):
            raise ValueError("a plan that holds a pass at class 0 needs each pass's fraction of the measure e")
        pass_fractions = (1 / 3, 1 / 3, 1 / 3)
    fractions = tuple(float(f) for f in pass_fractions)
    if len(fractions) != 3 or min(fractions) < 0 or sum(fractions) <= 0:
        raise ValueError("three pass fractions of the measure e, none negative, are needed")
    total = sum(fractions)
    fractions = tuple(f / total for f in fractions)
    return sum(fractions[p - 1] for p in class1_passes), fractions


def best_share(low, slope, limit, lower=0.0):
    """Least s in [lower, limit] minimising max(low + slope * s) along the last
    axis, and that maximum: the end points and the crossings of the lines.
    lower and limit may vary over the leading axes; where lower > limit the
    maximum is infinite."""
    count = low.shape[-1]
    lower = np.broadcast_to(np.asarray(lower, dtype=float), low.shape[:-1])
    upper = np.broadcast_to(np.asarray(limit, dtype=float), low.shape[:-1])
    points = [lower, np.maximum(upper, lower)]
    for i in range(count):
        for j in range(i + 1, count):
            step = slope[..., j] - slope[..., i]
            with np.errstate(divide="ignore", invalid="ignore"):
                cross = (low[..., i] - low[..., j]) / step
            points.append(np.where((step != 0) & (cross > lower) & (cross < upper), cross, lower))
    points = np.stack(points, axis=-1)
    value = np.max(low[..., None, :] + slope[..., None, :] * points[..., :, None], axis=-1)
    least = value.min(axis=-1, keepdims=True)
    tied = value <= least * (1 + TIE)
    share = np.where(tied, points, np.inf).min(axis=-1)
    least = np.where(lower > upper, np.inf, least[..., 0])
    return share, least


def mirrored(target, on_carrier):
    """Whether band B's carriers match band A's (A0 with B0, A1 with B1) in
    target and in both classes' energy."""
    for name in CARRIER_NAMES[:2]:
        other = "B" + name[1]
        if (name in target) != (other in target):
            return False
        if name in target:
            pairs = [(target[name], target[other])] + [(e[name], e[other]) for e in on_carrier]
            if any(not math.isclose(a, b, rel_tol=1e-12, abs_tol=0.0) for a, b in pairs):
                return False
    return True


def weight_grid(target, on_carrier):
    """Candidate weights of a class: the band that holds every carrier gets
    all of it, mirrored bands 0.5 (where the grid's search lands, since every
    ratio is convex in the weights and the mirror image of a pair of weights
    gives the same largest ratio), otherwise i / WEIGHT_STEPS for i = 0 to
    WEIGHT_STEPS."""
    bands = {name[0] for name in target}
    if bands == {"A"}:
        return np.array([1.0])
    if bands == {"B"}:
        return np.array([0.0])
    if mirrored(target, on_carrier):
        return np.array([0.5])
    return np.arange(WEIGHT_STEPS + 1) / WEIGHT_STEPS


def minimax_setting(allowance, power, on_carrier, class1_passes=(1, 2, 3), pass_fractions=None, emission=None,
                    coherence=(1.0, 1.0)):
    """The host formula. allowance and power are dicts by carrier name (a
    carrier without power is absent), on_carrier the two classes' dicts of
    pulse energy on each carrier at band weight 1 (class_carrier_energy).
    s_1 is limited to the share of the measure that class1_passes carry.
    With emission (an EmissionPrediction) only the points whose predicted gap
    and outer rises stay within its limit are taken, and when there are none,
    the point of the least predicted rise, marked outside_prediction.
    coherence is (c_A, c_B) of band_coherence."""
    target = carrier_targets(allowance, power)
    limit, fractions = pass_share_limit(class1_passes, pass_fractions)
    names = [name for name in CARRIER_NAMES if name in target]
    grid = weight_grid(target, on_carrier)
    w0, w1 = np.meshgrid(grid, grid, indexing="ij")

    # lines of each carrier's ratio over s_1 for every pair of weights
    low = np.stack([on_carrier[0][n] * band_factor(n, w0, coherence) / target[n] for n in names], axis=-1)
    high = np.stack([on_carrier[1][n] * band_factor(n, w1, coherence) / target[n] for n in names], axis=-1)
    lower, upper = np.zeros(w0.shape), np.full(w0.shape, float(limit))
    outside = False
    if emission is not None:
        lower, upper, rise_low, rise_slope = feasible_shares(emission, w0, w1, limit)
        outside = not np.any(lower <= upper)
    if outside:
        share, value = best_share(rise_low, rise_slope, limit)
    else:
        share, value = best_share(low, high - low, upper, lower)

    # least ratio (or rise), then least s_1, then weights nearest 0.5
    tied = value <= value.min() * (1 + TIE)
    share_tied = tied & (share <= share[tied].min() * (1 + TIE) + 1e-15)
    distance = np.where(share_tied, np.abs(w0 - 0.5) + np.abs(w1 - 0.5), np.inf)
    i, j = np.unravel_index(np.argmin(distance), distance.shape)
    weights = (float(w0[i, j]), float(w1[i, j]))
    share1 = float(share[i, j])
    return finish_setting(target, on_carrier, weights, share1, limit, class1_passes, fractions, emission, outside,
                          coherence)


def feasible_shares(emission, w0, w1, limit):
    """Per pair of weights, the range [lower, upper] of s_1 whose predicted gap
    and outer rises stay within the limit (empty where lower > upper), and
    the lines of each region's rise term, 1 + rounding + spill, over s_1."""
    allowed = 10 ** (emission.limit_db / 10) - 1
    lower, upper = np.zeros(w0.shape), np.full(w0.shape, float(limit))
    starts, slopes = [], []
    for region in REGIONS:
        start = emission.rounding[region] + region_factor(emission.spill[0][region], w0)
        slope = emission.rounding[region] + region_factor(emission.spill[1][region], w1) - start
        room = allowed - start
        with np.errstate(divide="ignore", invalid="ignore"):
            edge = room / slope
        upper = np.where(slope > 0, np.minimum(upper, edge), upper)
        lower = np.where(slope < 0, np.maximum(lower, edge), lower)
        upper = np.where((slope == 0) & (room < 0), -1.0, upper)
        starts.append(start)
        slopes.append(slope)
    return lower, upper, np.stack(starts, axis=-1), np.stack(slopes, axis=-1)


def finish_setting(target, on_carrier, weights, share1, limit, class1_passes, fractions, emission=None,
                   outside=False, coherence=(1.0, 1.0)):
    """MinimaxSetting of a solution, with its registers per pass."""
    energy = tuple({name: on_carrier[t][name] * band_factor(name, weights[t], coherence) for name in target}
                   for t in (0, 1))
    load = {name: (1 - share1) * energy[0][name] + share1 * energy[1][name] for name in target}
    ratio = {name: load[name] / target[name] for name in target}
    worst = max(ratio.values())
    binding = tuple(name for name in target if ratio[name] >= worst * (1 - 1e-6))
    per_pass = share1 / limit if limit > 0 else 0.0
    pass_share1 = tuple(min(per_pass, 1.0) if p in class1_passes else 0.0 for p in (1, 2, 3))
    share1_registers = tuple(min(register_fraction(s), ONE) for s in pass_share1)
    realised = sum(f * r / ONE for f, r in zip(fractions, share1_registers))
    rise = predicted_rise_db(emission, weights, share1) if emission is not None else None
    return MinimaxSetting(target, tuple(dict(d) for d in on_carrier), weights, share1, limit, energy, load, ratio,
                          worst, binding, fractions, pass_share1,
                          tuple(register_fraction(w) for w in weights), share1_registers, realised,
                          rise, emission.limit_db if emission is not None else None, outside,
                          tuple(float(c) for c in coherence))


# release 2.0 host formula

@dataclass(frozen=True)
class ClassSetting:
    target: dict
    weight: tuple
    table_energy: tuple
    cost: tuple
    class_target: tuple
    share1: float
    weight_registers: tuple
    share1_register: int


def class_setting(allowance, power, table0, table1):
    """Release 2.0's host formula. allowance and power are dicts by carrier
    name (A0, A1, B0, B1), an absent carrier having neither or zero; table0
    and table1 are the classes' tables tab(0..100)."""
    target = {name: float(allowance.get(name, 0.0)) ** 2 * float(power.get(name, 0.0)) for name in CARRIER_NAMES}
    if any(value < 0 for value in target.values()):
        raise ValueError("a power is never negative")
    energies = (table_energy(table0), table_energy(table1))
    weights, costs, class_targets = [], [], []
    for cls in (0, 1):
        root_a, root_b = math.sqrt(target[f"A{cls}"]), math.sqrt(target[f"B{cls}"])
        class_targets.append(target[f"A{cls}"] + target[f"B{cls}"])

        # an empty class gets the reset weight, since no pulse of it is made
        w = root_a / (root_a + root_b) if root_a + root_b > 0 else 0.5
        weights.append(w)
        costs.append(energies[cls] * (w ** 2 + (1 - w) ** 2))
    demand = [class_targets[t] / costs[t] for t in (0, 1)]
    if sum(demand) == 0:
        raise ValueError("no carrier has an allowance and a power")
    share1 = demand[1] / sum(demand)
    return ClassSetting(target, tuple(weights), energies, tuple(costs), tuple(class_targets), share1,
                        tuple(register_fraction(w) for w in weights), register_fraction(share1))


# plan settings and registers

def plan_setting(plan):
    """The host formula of the plan's release: a MinimaxSetting, or a
    ClassSetting for release 2.0's configuration."""
    allowance = {c.name: c.allowance for c in plan.carriers}
    power = carrier_powers(plan)
    if plan.formula == "2.0":
        return class_setting(allowance, power, *plan_tables(plan))
    power = formula_powers(plan)
    emission = emission_prediction(plan) if plan.emission is not None else None
    return minimax_setting(allowance, power, class_carrier_energy(plan), plan.class1_passes, plan.pass_fractions,
                           emission, band_coherence(plan))


def formula_powers(plan):
    """P_c of each carrier as the minimax takes it. A carrier switched off keeps its
    power at its level while the other carrier of its band is on, so its slot is
    charged as if it were in use."""
    # Its slot is free spectrum then, and the minimax would send correction there that
    # rings into regrowth. At one carrier off that took the PAPR to 7.00 to 7.15 dB and
    # the carriers' shares up to 33 % off the prediction.
    powers = carrier_powers(plan)
    levels = {c.name: 10 ** (carrier_level_dbfs(plan, c) / 10) for c in plan.carriers}
    for name, value in powers.items():
        if value == 0 and any(powers[other] > 0 for other in powers if other[0] == name[0]):
            powers[name] = levels[name]
    return powers


def share1_registers(plan, setting=None):
    """PASSn_SHARE1 of passes 1 to 3."""
    setting = plan_setting(plan) if setting is None else setting
    if isinstance(setting, ClassSetting):
        return tuple(setting.share1_register if n in plan.class1_passes else 0 for n in (1, 2, 3))
    return setting.share1_registers


def registers(plan):
    """Every register value the host writes for a plan. The weights are the
    same in every pass, and so are the thresholds when the plan has none."""
    setting = plan_setting(plan)
    shares = share1_registers(plan, setting)
    values = {"FREQ_A": frequency_word(plan.band_hz[0]), "FREQ_B": frequency_word(plan.band_hz[1])}
    for name in CARRIER_NAMES:
        values[f"OFFSET_{name}"] = frequency_word(class_centre_hz(plan, name))
    for n in (1, 2, 3):
        values[f"PASS{n}_WEIGHT_A"] = setting.weight_registers[0]
        values[f"PASS{n}_WEIGHT_A1"] = setting.weight_registers[1]
        values[f"PASS{n}_SHARE1"] = shares[n - 1]
        # release 2.0's host left the thresholds at reset, its plans' thresholds being
        # a setting of the model runs only, so its configuration writes none
        if plan.operating:
            values[f"PASS{n}_THRESHOLD"] = derived_thresholds(plan)[n - 1]
        elif plan.thresholds and plan.formula != "2.0":
            values[f"PASS{n}_THRESHOLD"] = int(plan.thresholds[n - 1])
    if plan.operating:
        values["COMPOSITE_GAIN"] = composite_gain(plan)
    return values


def pass_thresholds(plan, default):
    """PASSn_THRESHOLD of passes 1 to 3: derived at an operating point, else the plan's own, or default."""
    if plan.operating:
        return derived_thresholds(plan)
    return tuple(plan.thresholds) if plan.thresholds else tuple(default)


def path_config(plan, threshold, window, enable, preempt):
    """path.Config of a plan's registers with the other pass settings given per pass."""
    values = registers(plan)
    passes = tuple(cfr.PassConfig(bool(enable[p]), int(threshold[p]), int(window[p]),
                                  values[f"PASS{p + 1}_WEIGHT_A"], bool(preempt[p]),
                                  share1=values[f"PASS{p + 1}_SHARE1"],
                                  weight_a1=values[f"PASS{p + 1}_WEIGHT_A1"])
                   for p in range(3))
    offsets = tuple(values[f"OFFSET_{name}"] for name in CARRIER_NAMES)
    return path.Config(values["FREQ_A"], values["FREQ_B"], 0, passes, offsets=offsets, table_bank1=0,
                       gain=values.get("COMPOSITE_GAIN", 0))


def realised_share1(info):
    """Share of the measure e that went to class 1 over the passes of a run
    (run_pass info dicts), and the share of e in each pass."""
    energy = [np.asarray(i["energy"], dtype=float) for i in info]
    classes = [np.asarray(i["classes"]) for i in info]
    total = sum(e.sum() for e in energy)
    if total == 0:
        return 0.0, (0.0, 0.0, 0.0)
    class1 = sum(e[c == 1].sum() for e, c in zip(energy, classes))
    return class1 / total, tuple(e.sum() / total for e in energy)


def predicted_shares(plan, share1, weight_registers=None):
    """Each carrier's predicted share of the correction energy with class 1
    taking share1 of the measure, at the plan's weights or the given ones."""
    if weight_registers is None:
        weight_registers = plan_setting(plan).weight_registers
    weights = tuple(min(w, ONE) / ONE for w in weight_registers)
    loads = carrier_loads(class_carrier_energy(plan), weights, share1, band_coherence(plan))
    powers = carrier_powers(plan)
    loads = {name: value for name, value in loads.items() if powers[name] > 0}
    total = sum(loads.values())
    return {name: value / total for name, value in loads.items()}


# worked examples

def worked_example(plan):
    """Every intermediate number of the plan's host formula, as text lines."""
    if plan.formula == "2.0":
        return release2_example(plan)
    setting = plan_setting(plan)
    values = registers(plan)
    levels = (band_level_dbfs(plan, 0), band_level_dbfs(plan, 1))
    level_text = (f"each band at {levels[0]:.1f} dBFS" if levels[0] == levels[1]
                  else f"band A at {levels[0]:.1f} and band B at {levels[1]:.1f} dBFS")
    lines = [f"plan {plan.name}: bands at {plan.band_hz[0] / 1e6:+.1f} and {plan.band_hz[1] / 1e6:+.1f} MHz, "
             f"{level_text} with every carrier on, P_c as a fraction of full-scale power"]
    lines += carrier_lines(plan, setting.target)
    tabs = plan_tables(plan)
    for cls in (0, 1):
        lines.append(f"class {cls}: table {table_name(plan, cls)}, K_{cls} = {table_energy(tabs[cls])} "
                     f"({table_energy(tabs[cls]) / tables.SINE_AMPLITUDE ** 2:.4f} tab(0)^2), centre "
                     f"{class_centre_hz(plan, f'A{cls}') / 1e6:+.2f} MHz in band A and "
                     f"{class_centre_hz(plan, f'B{cls}') / 1e6:+.2f} MHz in band B")
    lines.append(f"{'carrier':8s}{'E_0(c)':>10s}{'E_1(c)':>10s}{'k(0,c)':>10s}{'k(1,c)':>10s}"
                 f"{'load/G_c':>12s}")
    for name in CARRIER_NAMES:
        if name not in setting.target:
            lines.append(f"{name:8s}{'absent (no carrier or no power)':>34s}")
            continue
        lines.append(f"{name:8s}{setting.on_carrier[0][name]:>10.4f}{setting.on_carrier[1][name]:>10.4f}"
                     f"{setting.energy[0][name]:>10.4f}{setting.energy[1][name]:>10.4f}"
                     f"{setting.ratio[name]:>12.1f}" + ("  (off, charged at its level)" if name in plan.muted else ""))
    if setting.coherence != (1.0, 1.0):
        lines.append(f"band coherence c_A = {setting.coherence[0]:.6f}, c_B = {setting.coherence[1]:.6f} "
                     f"(exponent {COHERENCE}, {COHERENCE_RUN}), k(t, c) includes it")
    lines.append(f"w_0 = {setting.weight[0]:.6f}, w_1 = {setting.weight[1]:.6f}, s_1 = {setting.share1:.6f} "
                 f"(at most {setting.share_limit:.4f}), largest load/G_c {setting.worst:.1f} on "
                 + ", ".join(setting.binding))
    lines.append("pass fractions of e " + ", ".join(f"{f:.4f}" for f in setting.pass_fractions)
                 + (f" ({plan.fractions_run})" if plan.fractions_run else "")
                 + ", pass shares " + ", ".join(f"{s:.6f}" for s in setting.pass_share1)
                 + f", realised s_1 {setting.realised_share1:.6f}")
    if setting.rise_db is not None:
        lines += emission_lines(plan, setting)
    lines += register_lines(plan, values)
    return lines


def emission_lines(plan, setting):
    """The gap and outer prediction of a setting, as text lines."""
    model = plan.emission
    total = sum(band_powers(plan))
    gain = prediction_gain(plan)
    energy = class_emission_energy(plan)
    lines = [f"gain g = {gain}, P_A + P_B = {total:.6f}, 4**g (P_A + P_B) = {4 ** gain * total:.6f}, "
             f"band balance {band_balance(plan):.4f}" + (f" ({model.run})" if model.run else "")]
    lines.append(f"{'region':8s}{'a_0':>11s}{'b_0':>11s}{'x_0':>11s}{'a_1':>11s}{'b_1':>11s}{'x_1':>11s}"
                 f"{'h_0(w_0)':>11s}{'h_1(w_1)':>11s}{'measure':>11s}{'uncorr.':>11s}{'leak':>11s}"
                 f"{'rounding':>11s}{'rise':>9s}")
    for region in REGIONS:
        h0 = region_factor(energy[0][region], setting.weight[0])
        h1 = region_factor(energy[1][region], setting.weight[1])
        measure = correction_measure(plan, region)
        leak = measure * ((1 - setting.share1) * h0 + setting.share1 * h1)
        lines.append(f"{region:8s}" + "".join(f"{v:>11.3e}" for t in (0, 1) for v in energy[t][region])
                     + f"{h0:>11.3e}{h1:>11.3e}{measure:>11.3e}{uncorrected_power(plan, region):>11.3e}"
                     f"{leak:>11.3e}{rounding_power(plan, region):>11.3e}{setting.rise_db[region]:>+8.3f}dB")
    state = "outside its prediction, least rise taken" if setting.outside_prediction else "inside"
    lines.append(f"predicted rise at most {setting.rise_limit_db:+.3f} dB: {state}")
    return lines


def carrier_lines(plan, target):
    lines = [f"{'carrier':8s}{'width':>8s}{'centre':>10s}{'offset':>9s}{'a_c':>8s}{'level':>10s}"
             f"{'P_c':>12s}{'G_c = a_c^2 P_c':>18s}"]
    for name in CARRIER_NAMES:
        c = plan.carrier(name)
        if c is None:
            lines.append(f"{name:8s}{'none':>8s}")
            continue
        level = f"{carrier_level_dbfs(plan, c):>9.3f} dBFS" if name not in plan.muted else f"{'muted':>14s}"
        lines.append(f"{name:8s}{c.width_hz / 1e6:>5.0f} MHz{c.centre_hz / 1e6:>+7.1f} MHz"
                     f"{offset_hz(plan, c) / 1e6:>+6.1f} MHz{100 * c.allowance:>7.1f}%{level}"
                     f"{carrier_powers(plan)[name]:>12.6f}{target.get(name, 0.0):>18.6e}")
    return lines


def register_lines(plan, values):
    lines = ["registers:"]
    for key in ("FREQ_A", "FREQ_B", "OFFSET_A0", "OFFSET_A1", "OFFSET_B0", "OFFSET_B1"):
        lines.append(f"  {key:16s} 0x{values[key]:08X}  ({signed_word(values[key])})")
    for key in ("WEIGHT_A", "WEIGHT_A1", "SHARE1", "THRESHOLD"):
        if f"PASS1_{key}" in values:
            lines.append(f"  PASSn_{key:10s} " + ", ".join(str(values[f"PASS{n}_{key}"]) for n in (1, 2, 3))
                         + " in passes 1 to 3")
    return lines


def release2_example(plan):
    """Every intermediate number of release 2.0's host formula for a plan."""
    setting = plan_setting(plan)
    values = registers(plan)
    lines = [f"plan {plan.name}: bands at {plan.band_hz[0] / 1e6:+.1f} and {plan.band_hz[1] / 1e6:+.1f} MHz, "
             f"each band at {plan.level_dbfs:.1f} dBFS, P_c as a fraction of full-scale power"]
    lines += carrier_lines(plan, setting.target)
    for cls in (0, 1):
        name = table_name(plan, cls)
        w = setting.weight[cls]
        if setting.class_target[cls] == 0:
            lines.append(f"class {cls}: no target (G_{cls} = 0), so its share is 0 and w_{cls} stays at "
                         f"{setting.weight_registers[cls]}")
            continue
        lines += [
            f"class {cls}: table {name}, K_{cls} = {setting.table_energy[cls]} "
            f"({setting.table_energy[cls] / tables.SINE_AMPLITUDE ** 2:.4f} tab(0)^2)",
            f"  w_{cls} = sqrt(G_A{cls}) / (sqrt(G_A{cls}) + sqrt(G_B{cls})) = {w:.6f}, "
            f"register {setting.weight_registers[cls]}",
            f"  k_{cls} = K_{cls} (w^2 + (1 - w)^2) = {setting.table_energy[cls]} x {w ** 2 + (1 - w) ** 2:.6f} "
            f"= {setting.cost[cls]:.6e}",
            f"  G_{cls} = G_A{cls} + G_B{cls} = {setting.class_target[cls]:.6e}, "
            f"G_{cls} / k_{cls} = {setting.class_target[cls] / setting.cost[cls]:.6e}",
        ]
    lines.append(f"s_1 = (G_1/k_1) / (G_0/k_0 + G_1/k_1) = {setting.share1:.6f}, register {setting.share1_register}")
    lines += register_lines(plan, values)
    return lines
