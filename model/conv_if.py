"""Converter interface reference model"""

RING = 512
COUNT_BITS = 12

# conv_clk edges after the edge that samples adc_drdy (edge 0)
EDGE_RING_ACCESS = 2
EDGE_GRAY_UPDATE = 2
EDGE_DAC_LOAD = 4

# dac_load is high in the L-th cycle after the adc_drdy cycle
DAC_LATENCY = 5

# drive_offset value taken at conv reset
OFFSET_RESET = 32


def sample_slot(n):
    """Input ring slot of sample n."""
    return n % RING


def dac_slot(n, offset):
    """Output ring slot read for sample n at drive offset d."""
    return (n - offset) % RING


def ring_sample_word(sample):
    """Input ring word of a 24-bit signed sample (sign-extended to 32 bits)."""
    sample &= 0xFFFFFF
    if sample & 0x800000:
        sample |= 0xFF000000
    return sample


def dac_words(ring_word, muted):
    """(dac_data0, dac_data1) presented for one ring word, as unsigned 16-bit values."""
    if muted:
        return 0, 0
    return ring_word & 0xFFFF, ring_word >> 16 & 0xFFFF


def gray(n):
    n &= (1 << COUNT_BITS) - 1
    return n ^ (n >> 1)


def gray_decode(code):
    n = 0
    while code:
        n ^= code
        code >>= 1
    return n


def run(drdy_cycles, samples, ring_dac, offset, muted_cycles=()):
    """Replay a converter run.

    drdy_cycles: conv_clk cycle of each adc_drdy pulse (cycles at least 8 apart).
    samples: (adc_data0, adc_data1) of each pulse.
    ring_dac: 512 output ring words, read as they stand.
    muted_cycles: cycles in which the synchronized mute (or the synchronized core reset) is active.
    Returns the input ring words, the dac_load events as (cycle, dac_data0, dac_data1) and the
    sample_gray changes as (cycle, value), where a change at edge k is first seen in cycle k + 1.
    """
    adc0 = [None] * RING
    adc1 = [None] * RING
    loads = []
    grays = []
    muted = set(muted_cycles)
    for n, (cycle, pair) in enumerate(zip(drdy_cycles, samples)):
        slot = sample_slot(n)
        adc0[slot] = ring_sample_word(pair[0])
        adc1[slot] = ring_sample_word(pair[1])
        word = ring_dac[dac_slot(n, offset)]
        load_cycle = cycle + DAC_LATENCY
        data0, data1 = dac_words(word, load_cycle - 1 in muted)
        loads.append((load_cycle, data0, data1))
        grays.append((cycle + EDGE_GRAY_UPDATE + 1, gray(n + 1)))
    return adc0, adc1, loads, grays
