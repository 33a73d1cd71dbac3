"""Reset-default configuration and the design choices of the generated files."""

# band plan
FREQ_A_HZ = -30.0e6
FREQ_B_HZ = 30.0e6
TABLE_BANK = 0

# composite gain 2**g of the combiner, undone at the output; 0 keeps release 1.0's words
COMPOSITE_GAIN = 0

# passes 1 to 3
# Each threshold is 50 LSB above the one before, so a pass does not take the peaks
# that the previous pass left a few LSB above its own threshold.
PASS_ENABLE = (1, 1, 1)
PASS_THRESHOLD = (57700, 57750, 57800)
PASS_WINDOW = (8, 8, 8)
PASS_WEIGHT_A = (32768, 32768, 32768)

# Only pass 3 preempts. Its victims are residuals a little above its threshold, so
# cutting them costs almost nothing, while a cut in passes 1 and 2 ends a real
# pulse early and its truncated tail fills the gap.
PASS_PREEMPT = (0, 0, 1)

# four carriers: class 1 is off and class 0 is release 1.0's pulse, so the reset
# defaults make release 1.0's DAC words
OFFSET_HZ = (0.0, 0.0, 0.0, 0.0)   # A0, A1, B0, B1
TABLE_BANK1 = 0
PASS_SHARE1 = (0, 0, 0)
PASS_WEIGHT_A1 = (32768, 32768, 32768)

# half-band stages: unique taps per side and passband edge
# HB1 stays at 19 taps. A cleaner HB1 pulls the gap floor down to the rounding noise
# of the passes, and the gap change would then measure the arithmetic.
HB1_TAPS_PER_SIDE = 5
HB2_TAPS_PER_SIDE = 3
HB_PASS_EDGE_HZ = 9.0e6

# default pulse
PULSE_HALF_LENGTH = 100
PULSE_CUTOFF_HZ = 8.75e6
PULSE_BETA = 6.0

# carrier pulses: table name, the plan and class it is designed for, and the powers of
# ten of its keep-out weights on the gap and outside the bands, and on the other class's
# carriers, as carrier_tables.py finds them
CARRIER_PULSES = {
    "15mhz": ("4c30", 0, 4.82, 0.0),
    "5mhz": ("4c30", 1, 5.7, 0.0),
    "10mhz": ("4c20", 0, 4.96, 0.88),
    "5mhz_4c20": ("4c20", 1, 4.72, 1.0),
}

# class 0 band pulses: table name, its plan, the power of ten of its keep-out weight on
# the gap and outside the bands, and A1's level against A0 (A1 weighs 10**-level), as
# class_tables.py finds them
BAND_PULSES = {
    "band_4c30": ("4c30", 4.62, 0.66),
    "band_4c20": ("4c20", 5.3, 0.0),
}
