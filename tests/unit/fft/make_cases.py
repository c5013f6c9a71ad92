#!/usr/bin/env python3
"""FFT unit bench cases"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fft  # noqa: E402
import sine_table  # noqa: E402

FULL = (1 << 23) - 1


def word(re, im):
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)


def from_store(store):
    return [store[fft.bitrev9(j)] for j in range(fft.POINTS)]


def random_frame(rng, limit):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(fft.POINTS)]


def tone_frame(line, amplitude, phase):
    angle = [2.0 * math.pi * line * n / fft.POINTS + phase for n in range(fft.POINTS)]
    return [(int(round(amplitude * math.cos(a))), int(round(amplitude * math.sin(a)))) for a in angle]


def two_channel_frame():
    # channel 0 between lines 100 and 101, channel 1 on line 3
    return [(int(round(FULL * math.cos(2.0 * math.pi * 100.5 * n / fft.POINTS))),
             int(round(0.7 * FULL * math.cos(2.0 * math.pi * 3 * n / fft.POINTS + 0.4)))) for n in range(fft.POINTS)]


def spectrum_frame(rng):
    # a drive-like spectrum: random lines at a modest level, Hermitian in each channel's half
    frame = [(0, 0)] * fft.POINTS
    for k in range(1, 200):
        frame[k] = (rng.randint(-40000, 40000), rng.randint(-40000, 40000))
        frame[fft.POINTS - k] = (rng.randint(-40000, 40000), rng.randint(-40000, 40000))
    return frame


def corner_frame(inverse, sign):
    # After two scaled stages this leaves A and B on a corner of the square at every 45 degree butterfly of
    # stage 2, so A + BW reaches 1.2 of full scale and saturates (upward for sign 1, downward for -1).
    corner = (sign * FULL, sign * FULL)
    if inverse:
        rotated = (corner[1], -corner[0])
    else:
        rotated = (-corner[1], corner[0])
    group = [corner, (-corner[0], -corner[1]), rotated, (-rotated[0], -rotated[1])] * 2
    return from_store(group * (fft.POINTS // 8))


def garbage_above(rng, frame):
    # bits 31..24 of each field are not read, so fill them with noise
    result = []
    for re, im in frame:
        result.append(((re & 0xFFFFFF) | (rng.randrange(256) << 24), (im & 0xFFFFFF) | (rng.randrange(256) << 24)))
    return result


def cases(seed):
    rng = random.Random(seed)
    return [
        ("random full scale", False, random_frame(rng, FULL)),
        ("random full scale", True, random_frame(rng, FULL)),
        ("random low level", False, random_frame(rng, 4095)),
        ("tone on line 37", False, tone_frame(37, FULL, 0.3)),
        ("tone on line 200", True, tone_frame(-200, 0.4 * FULL, 1.1)),
        ("two real channels", False, two_channel_frame()),
        ("drive spectrum", True, spectrum_frame(rng)),
        ("impulse", False, [(FULL, -FULL - 1)] + [(0, 0)] * (fft.POINTS - 1)),
        ("corner dc", False, [(FULL, FULL)] * fft.POINTS),
        ("saturating upward", False, corner_frame(False, 1)),
        ("saturating downward", True, corner_frame(True, -1)),
        ("upper field bits ignored", True, garbage_above(rng, random_frame(rng, 1 << 21))),
        ("zero", False, [(0, 0)] * fft.POINTS),
    ]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def schedule_lines(inverse):
    """Per cycle from fft_start: {phase valid, phase[9:0]} and {en, we, addr[8:0]} as the engine must present them."""
    phase = [0] * (fft.DONE_CYCLE + 1)
    access = [0] * (fft.DONE_CYCLE + 1)
    for cycle, kind, _stage, _index, value in fft.schedule(inverse):
        if kind == "phase":
            phase[cycle] = (1 << 10) | value
        elif kind == "read":
            access[cycle] = (1 << 10) | value
        else:
            access[cycle] = (3 << 9) | value
    return phase, access


def main():
    parser = argparse.ArgumentParser(description="Write the FFT unit bench vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "fft"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    frames = []
    results = []
    controls = []
    for number, (name, inverse, frame) in enumerate(cases(arguments.seed)):
        output, exponent = fft.transform(frame, inverse)
        saturated = sum(1 for re, im in output for v in (re, im) if v in (fft.DATA_MAX, fft.DATA_MIN))
        print("make_cases: case %d %s %s, exponent %d, %d values at a limit"
              % (number, name, "inverse" if inverse else "forward", exponent, saturated))
        frames += [word(re, im) for re, im in frame]
        results += [word(re, im) for re, im in output]
        controls.append((int(inverse) << 4) | exponent)

    write_lines(os.path.join(arguments.out, "frames.hex"), frames, 16)
    write_lines(os.path.join(arguments.out, "results.hex"), results, 16)
    write_lines(os.path.join(arguments.out, "controls.hex"), controls, 2)
    write_lines(os.path.join(arguments.out, "cosine.hex"), [sine_table.cos_value(p) & 0x3FFFF for p in range(1024)], 5)
    for inverse in (False, True):
        phase, access = schedule_lines(inverse)
        suffix = "inverse" if inverse else "forward"
        write_lines(os.path.join(arguments.out, "phase_%s.hex" % suffix), phase, 3)
        write_lines(os.path.join(arguments.out, "access_%s.hex" % suffix), access, 3)
    with open(os.path.join(arguments.out, "count.txt"), "w") as handle:
        handle.write("%d\n" % len(controls))
    print("make_cases: %d cases, done at cycle %d, in %s" % (len(controls), fft.DONE_CYCLE, arguments.out))


if __name__ == "__main__":
    main()
