import math

# sampling and chirp framing
SAMPLE_RATE = 80.0e6
CHIRP_SAMPLES = 1024
PIXEL_SAMPLES = 2 * CHIRP_SAMPLES
FFT_POINTS = 512
BINS = 512
BIN_HZ = SAMPLE_RATE / CHIRP_SAMPLES
CHIRP_SECONDS = CHIRP_SAMPLES / SAMPLE_RATE
BEAMS = 8
BEAMS_PER_SIDE = 4
SAMPLE_BITS = 12

# optical and sweep assumptions
LIGHT_SPEED = 299792458.0
WAVELENGTH = 1550e-9
CARRIER_HZ = LIGHT_SPEED / WAVELENGTH
SWEEP_HZ = 240.0e6
SLOPE = SWEEP_HZ / CHIRP_SECONDS
RANGE_PER_BIN = LIGHT_SPEED * BIN_HZ / (2.0 * SLOPE)
VELOCITY_PER_BIN = WAVELENGTH * BIN_HZ / 2.0

# operating envelope
RANGE_MIN = 1.0
RANGE_MAX = 180.0
VELOCITY_MAX = 10.0
SLOPE_ERROR_MAX = 0.02

# band limits in bins
LOW_BAND_TOP = 5
SEARCH_FIRST = 6
SEARCH_LAST = 500

# clocks, grade 8
ADC_BIT_HZ = 240.0e6
CAPTURE_HZ = 120.0e6
DP_HZ = 120.0e6
PT_HZ = 90.0e6
MAC_HZ = 125.0e6
CTL_HZ = 50.0e6
REF_HZ = 25.0e6

# clocks, grade 7
DP_HZ_GRADE7 = 100.0e6
PT_HZ_GRADE7 = 75.0e6

# cycle budgets
FFT_BUDGET_CYCLES = 1024
CFAR_BUDGET_CYCLES = 640
PAIR_BUDGET_CYCLES = 560
LATENCY_LIMIT = 40.0e-6

# scanner and beam geometry assumptions
ANGLE_BINS = 1536
AZIMUTH_SPAN_DEG = 120.0
BEAM_ELEVATION_STEP_DEG = 2.0
STROBE_MIN_SPACING = 2040
STROBE_TIMEOUT = 2056
SHORT_TAIL_MAX = 2

# pairing limits
PEAKS_PER_CHIRP = 8
POINTS_PER_BEAM = 8

# fixed-point units shared between units
POS_FRAC_BITS = 6
MAG_FRAC_BITS = 4
XYZ_FRAC_BITS = 12
VELOCITY_FRAC_BITS = 10


def angle_bin(angle_word):
    return (int(angle_word) * ANGLE_BINS) >> 16


def azimuth_deg(angle_word):
    return (int(angle_word) / 65536.0 - 0.5) * AZIMUTH_SPAN_DEG


def beam_elevation_deg(beam):
    return (beam - (BEAMS - 1) / 2.0) * BEAM_ELEVATION_STEP_DEG


def range_to_bins(range_m, slope_error=0.0):
    return 2.0 * range_m * SLOPE * (1.0 + slope_error) / LIGHT_SPEED / BIN_HZ


def velocity_to_bins(velocity_mps):
    return 2.0 * velocity_mps / WAVELENGTH / BIN_HZ


def radians(degrees):
    return degrees * math.pi / 180.0
