"""FFT engine reference model"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sine_table  # noqa: E402

POINTS = 512
STAGES = 9
DATA_BITS = 24
DATA_MAX = (1 << (DATA_BITS - 1)) - 1
DATA_MIN = -(1 << (DATA_BITS - 1))
TWIDDLE_SHIFT = 16
LARGE = 1 << 21

# Schedule, counted from the fft_start cycle
SLOT = 4
SLOTS_PER_STAGE = 258
DONE_CYCLE = 1 + SLOT * (SLOTS_PER_STAGE * (STAGES - 1) + 255) + 11


def bitrev9(value):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value):
    return max(DATA_MIN, min(DATA_MAX, value))


def is_large(value):
    return value >= LARGE or value < -LARGE


def phases(k, inverse):
    """Phases of wn, wr and wi for twiddle index k, in the order the engine reads them."""
    base = 2 * k
    if inverse:
        return (base + 256) & 1023, base & 1023, (base + 768) & 1023
    return (base + 768) & 1023, base & 1023, (base + 256) & 1023


def twiddle(k, inverse):
    """Table values (wr, wi, wn) that the butterfly of twiddle index k reads."""
    phase_n, phase_r, phase_i = phases(k, inverse)
    return (sine_table.cos_value(phase_r), sine_table.cos_value(phase_i), sine_table.cos_value(phase_n))


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def butterfly(a, b, twiddle_values, scale):
    """(a', b') of one butterfly, with twiddle_values from twiddle()."""
    wr, wi, wn = twiddle_values
    product_re = b[0] * wr + b[1] * wn
    product_im = b[0] * wi + b[1] * wr
    shift = TWIDDLE_SHIFT + scale
    a_re = saturate(_round_shift((a[0] << TWIDDLE_SHIFT) + product_re, shift))
    a_im = saturate(_round_shift((a[1] << TWIDDLE_SHIFT) + product_im, shift))
    b_re = saturate(_round_shift((a[0] << TWIDDLE_SHIFT) - product_re, shift))
    b_im = saturate(_round_shift((a[1] << TWIDDLE_SHIFT) - product_im, shift))
    return (a_re, a_im), (b_re, b_im)


def transform_store(store, inverse, trace=None):
    """In-place transform of a store image whose element j is at bitrev9(j).

    trace, if given, receives one (stage, scale, peak) tuple a stage.
    """
    data = [(to_signed(re, DATA_BITS), to_signed(im, DATA_BITS)) for re, im in store]
    if len(data) != POINTS:
        raise ValueError("a frame has 512 words")
    exponent = 0
    peak = True
    for stage in range(STAGES):
        scale = 1 if peak else 0
        exponent += scale
        peak = False
        half = 1 << stage
        for index in range(POINTS // 2):
            position = index & (half - 1)
            top = ((index >> stage) << (stage + 1)) | position
            bottom = top | half
            k = position << (STAGES - 1 - stage)
            a_out, b_out = butterfly(data[top], data[bottom], twiddle(k, inverse), scale)
            data[top] = a_out
            data[bottom] = b_out
            peak = peak or any(is_large(v) for v in a_out + b_out)
        if trace is not None:
            trace.append((stage, scale, peak))
    return data, exponent


def transform(words, inverse):
    """Transform 512 (re, im) pairs in natural order.

    Returns (words, exponent) as the work store holds them after done, bin k (forward) or sample k (inverse) at
    index k, and the count of scaled stages.
    """
    store = [None] * POINTS
    for index, word in enumerate(words):
        store[bitrev9(index)] = word
    return transform_store(store, inverse)


def schedule(inverse):
    """List of (cycle, kind, stage, index, address or phase) for one transform, cycle 0 being the fft_start cycle.

    kind is 'phase' for a table read, 'read' or 'write' for the work store.
    """
    events = []
    for stage in range(STAGES):
        half = 1 << stage
        for index in range(POINTS // 2):
            position = index & (half - 1)
            top = ((index >> stage) << (stage + 1)) | position
            bottom = top | half
            k = position << (STAGES - 1 - stage)
            issue = 1 + SLOT * (SLOTS_PER_STAGE * stage + index)
            for offset, phase in zip((1, 2, 3), phases(k, inverse)):
                events.append((issue + offset, "phase", stage, index, phase))
            events.append((issue + 1, "read", stage, index, bottom))
            events.append((issue + 3, "read", stage, index, top))
            events.append((issue + 8, "write", stage, index, bottom))
            events.append((issue + 10, "write", stage, index, top))
    return sorted(events)


def reference(words, inverse):
    """Exact transform in floating point, scaled by 2^-exponent, for error figures."""
    import numpy

    values = numpy.array([complex(to_signed(re, DATA_BITS), to_signed(im, DATA_BITS)) for re, im in words])
    if inverse:
        exact = numpy.fft.ifft(values) * POINTS
    else:
        exact = numpy.fft.fft(values)
    _, exponent = transform(words, inverse)
    return exact / float(1 << exponent)
