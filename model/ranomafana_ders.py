"""Bit-exact reference model of the Ranomafana-DERS datapath."""

# the top's default TAPS, checked against rtl/ranomafana_ders.sv by make_cases.py
TAPS = 2
COLUMNS = 1024
PIXELS = 1024
WORDS_PER_LINE = 256
BEATS_PER_LINE = 512
WINDOW = 5

HI = 0
LO = 1
ENERGIES = (HI, LO)
ENERGY_NAMES = ("hi", "lo")

POSITION_BITS = 20
POSITION_MASK = (1 << POSITION_BITS) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# register encodings

def start_field(start):
    return start & 0x3FFFFFF


def coefficient_field(coefficient):
    return coefficient & 0xFFF


def map_word(corr_hi, corr_lo):
    return ((corr_lo & 0xFFFF) << 16) | (corr_hi & 0xFFFF)


# detector packing

def beats_of_line(pixels):
    return [pixels[2 * j] | (pixels[2 * j + 1] << 16) for j in range(BEATS_PER_LINE)]


def pair_word(value_hi, value_lo):
    return (value_lo << 16) | value_hi


# belt position and line selection

def position(ticks, fraction=0):
    """u12.8 position from the tick count and the 16-bit fraction F."""
    return (((ticks & 0xFFF) << 8) | ((fraction >> 8) & 0xFF)) & POSITION_MASK


def target(ticks, delay):
    return ((ticks & 0xFFF) * 256 - delay) & POSITION_MASK


def difference(a, b):
    return signed(a - b, POSITION_BITS)


def select_lines(q, complete, positions, first_line=0):
    """Pair of lines and weight for target q.

    complete is W, positions maps a line number to its stored P_L, and
    first_line is the lowest line number that has been stored since the
    last block reset.  Returns (A, weight, range_error).
    """
    matches = []
    for a in range(max(complete - WINDOW, first_line), complete - 1):
        above = difference(q, positions[a])
        below = difference(q, positions[a + 1])
        if above >= 0 and below < 0:
            span = difference(positions[a + 1], positions[a])
            matches.append((a, (256 * above) // span))
    if len(matches) > 1:
        raise ValueError("stored positions are not monotonic")
    if matches:
        return matches[0][0], matches[0][1], False
    return complete - 2, 0, True


# column mapping and interpolation

def source_position(start, step, corr, x):
    return start + x * step + corr


def advance_legal(advance):
    return 0 <= advance < 2 * 4096


def map_breaks(step, corr):
    """Columns x whose source position moves back or by 2 pixels or more to x + 1."""
    return [x for x in range(COLUMNS - 1) if not advance_legal(step + corr[x + 1] - corr[x])]


def step_legal(step, corr):
    return not map_breaks(step, corr)


def blend(a, b, weight):
    return a + (((b - a) * weight + 128) >> 8)


def render_line(line_a, line_b, weight, start, step, corr, coefficients, taps=TAPS):
    """Output values of one energy for all 1,024 columns."""
    lower = (taps - 1) // 2
    values = []
    for x in range(COLUMNS):
        s = source_position(start, step, corr[x], x)
        column = s >> 12
        phase = (s >> 8) & 15
        total = 0
        for k in range(taps):
            i = clamp(column - lower + k, 0, PIXELS - 1)
            total += coefficients[phase][k] * blend(line_a[i], line_b[i], weight)
        values.append(clamp((total + 512) >> 10, 0, 65535))
    return values
