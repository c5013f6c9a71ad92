"""Whole-loop reference model of Rhodesite-VCE"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def _unit(name):
    try:
        return __import__(name)
    except ImportError as error:
        raise ImportError("the unit model %s is needed by the engine model: %s" % (name, error))


frame_io = _unit("frame_io")
fft = _unit("fft")
line_pass = _unit("line_pass")
sine_table = _unit("sine_table")

FRAME = 512
HOP = 256
LINES = 256

REG_CONTROL = 0x00
REG_DRIVE_OFFSET = 0x01
REG_AVERAGING = 0x02
REG_LOOP_GAIN = 0x03
REG_RANDOM_SEED = 0x04
REG_POWER_HIGH = 0x05
REG_POWER_LOW = 0x06
REG_DRIVE_HIGH = 0x07
REG_ABORT_FRAMES = 0x08
REG_STATUS = 0x10
REG_FAULT = 0x11
REG_ABORT_CLEAR = 0x12
REG_CHANNEL_POWER0 = 0x14
REG_CHANNEL_POWER1 = 0x15
REG_DRIVE_POWER = 0x16
REG_EXPONENTS = 0x17
REG_IDENT = 0x18

IDENT_BASE = 0x52560100
METAL_REVISIONS = (0x00, 0x01)

RESET_VALUES = {
    REG_CONTROL: 0,
    REG_DRIVE_OFFSET: 32,
    REG_AVERAGING: 3,
    REG_LOOP_GAIN: 2,
    REG_RANDOM_SEED: 1,
    REG_POWER_HIGH: 0xFFFFFFFF,
    REG_POWER_LOW: 0,
    REG_DRIVE_HIGH: 0xFFFFFFFF,
    REG_ABORT_FRAMES: 3,
}

TABLE_NAMES = ("drive", "ref", "frf0", "frf1", "auto", "cross")


def cos_table():
    """Cosine values as both sine_table ports give them."""
    return [sine_table.cos_value(phase) for phase in range(1024)]


def saturate24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def line_word(values):
    """64-bit table word of four signed 16-bit values (v0 in bits 15:0)."""
    return line_pass.pack64(values)


def line_values(word):
    return line_pass.unpack64(word)


class Plant:
    """ADC sample = (P * drive[n - delay]) >> shift + stimulus, saturated to 24 bits, as the bench forms it."""

    def __init__(self, matrix=((256, 0), (0, 256)), shift=0, delay=1):
        if delay < 1:
            raise ValueError("the plant needs a delay of at least one sample")
        self.matrix = matrix
        self.shift = shift
        self.delay = delay

    def sample(self, channel, drive0, drive1, stimulus):
        row = self.matrix[channel]
        mix = (row[0] * drive0 + row[1] * drive1) >> self.shift
        return saturate24(mix + stimulus)


class Engine:
    """The block as the bench sees it, one sample at a time.

    Every head is taken to be in the ring before its first slot is played, and no frame to end inside a pass,
    because the bench drives its model cases at a converter rate and drive offset that keep both true. Host steps
    act at the sample that the case gives, which the cases put between passes.
    """

    def __init__(self, plant, cos_values=None, metal_revision=0x00):
        if metal_revision not in METAL_REVISIONS:
            raise ValueError("the model knows metal revisions 0x00 and 0x01, not 0x%02x" % metal_revision)
        self.plant = plant
        self.metal_revision = metal_revision
        self.cos = cos_values or cos_table()
        self.registers = dict(RESET_VALUES)
        self.stores = line_pass.empty_stores()
        self.adc0 = [0] * FRAME
        self.adc1 = [0] * FRAME
        self.ring = [0] * FRAME
        self.pending_tail = None
        self.tail_written = False
        self.first_frame = None
        self.first_pass = False
        self.seeds = {}
        self.passes = []
        self.dac = []
        self.adc = []
        self.checks = []
        self.last_powers = (0, 0, 0)
        self.last_exponents = (0, 0)
        self.aborted = False
        self.abort_request = False
        self.cause_counts = {"abort_req": 0, "power_high": 0, "power_low": 0, "drive_high": 0}
        self.faults = set()
        self.aborts = []

    # Registers and tables

    def control(self):
        return self.registers[REG_CONTROL]

    def running(self):
        return bool(self.control() & 1)

    def profile(self):
        return (self.control() >> 1) & 3

    def write_register(self, address, value, sample):
        value &= 0xFFFFFFFF
        if address == REG_CONTROL:
            if (value >> 1) & 3 == 3:
                return
            was_running = self.running()
            self.registers[address] = value & 0x1F
            if self.running() and not was_running:
                self.start_run(sample)
            elif was_running and not self.running():
                self.break_loop()
        elif address == REG_DRIVE_OFFSET:
            if self.running() or not 14 <= (value & 0xFF) <= 248:
                return
            self.registers[address] = value & 0xFF
        elif address in (REG_AVERAGING, REG_LOOP_GAIN):
            self.registers[address] = value & 0xF
        elif address == REG_RANDOM_SEED:
            if value:
                self.registers[address] = value
        elif address == REG_ABORT_FRAMES:
            if value & 0xF:
                self.registers[address] = value & 0xF
        elif address in (REG_POWER_HIGH, REG_POWER_LOW, REG_DRIVE_HIGH):
            self.registers[address] = value
        elif address == REG_ABORT_CLEAR:
            self.abort_clear(sample)

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == REG_CHANNEL_POWER0:
            return self.last_powers[0]
        if address == REG_CHANNEL_POWER1:
            return self.last_powers[1]
        if address == REG_DRIVE_POWER:
            return self.last_powers[2]
        if address == REG_EXPONENTS:
            return self.last_exponents[0] | self.last_exponents[1] << 8
        if address == REG_FAULT:
            return 0
        if address == REG_IDENT:
            return IDENT_BASE | self.metal_revision
        raise ValueError("the model does not predict register 0x%02x" % address)

    def write_table(self, table, first, words):
        name = TABLE_NAMES[table]
        if table > 3:
            raise ValueError("table %d is read only" % table)
        rows = list(self.stores[name])
        for offset, word in enumerate(words):
            rows[first + offset] = line_values(word)
        self.stores[name] = rows

    def read_table(self, table, first, count):
        words = [line_pass.table_rdata(self.stores, table, first + i) for i in range(count)]
        if TABLE_NAMES[table] in ("auto", "cross"):
            # each spectrum word carries its 24-bit value in bits 23:0 and zero above
            words = [word & 0x00FFFFFF00FFFFFF for word in words]
        return words

    # Run sequencing

    def start_run(self, sample):
        """A run started at sample count r uses frames whose 512 samples all come later."""
        self.first_frame = (sample + HOP - 1) // HOP + 1
        self.seeds = {self.first_frame: self.registers[REG_RANDOM_SEED]}
        self.first_pass = True
        self.pending_tail = None
        self.tail_written = False

    def break_loop(self):
        """A stop, an abort or a converter reset drops the pending tail and clears the output ring."""
        self.pending_tail = None
        self.tail_written = False
        self.ring = [0] * FRAME
        self.abort_request = False

    def request_abort(self):
        """abort_req is recorded only while the loop runs and is not aborted."""
        if self.running() and not self.aborted:
            self.abort_request = True

    def abort_clear(self, sample):
        if not self.aborted:
            return
        self.aborted = False
        if self.control() & 16:
            self.stores = line_pass.drive_clear(self.stores)
        if self.running():
            self.start_run(sample)

    def judge(self, power0, power1):
        """Abort causes, judged once a pass at the end of its line pass."""
        high = self.registers[REG_POWER_HIGH]
        low = self.registers[REG_POWER_LOW]
        held = {
            "abort_req": self.abort_request,
            "power_high": power0 > high or power1 > high,
            "power_low": power0 < low or power1 < low,
            "drive_high": self.last_powers[2] > self.registers[REG_DRIVE_HIGH],
        }
        self.abort_request = False
        limit = max(1, self.registers[REG_ABORT_FRAMES])
        limits = {cause: limit for cause in held}

        # metal revision 0x01 trips on abort_req at its first judgement
        if self.metal_revision == 0x01:
            limits["abort_req"] = 1

        tripped = []
        for cause, holds in held.items():
            self.cause_counts[cause] = min(15, self.cause_counts[cause] + 1) if holds else 0
            if self.cause_counts[cause] >= limits[cause]:
                tripped.append(cause)
        if tripped:
            self.aborted = True
            self.faults.update(tripped)
            self.cause_counts = {cause: 0 for cause in self.cause_counts}
            self.break_loop()
        return tripped

    def seed(self, frame):
        """LFSR seed of drive frame f; frames before the first pass of the run have phase zero."""
        if frame < self.first_frame:
            return 0
        while frame not in self.seeds:
            last = max(self.seeds)
            self.seeds[last + 1] = line_pass.next_seed(self.seeds[last])
        return self.seeds[frame]

    def run_pass(self, frame):
        offset = self.registers[REG_DRIVE_OFFSET]
        profile = self.profile()
        base = (HOP * frame - HOP) % FRAME

        # window load and forward transform
        store = frame_io.window_load(self.adc0, self.adc1, base, profile, self.cos)
        spectrum, forward_exponent = fft.transform_store([frame_io.work_parts(word) for word in store], False)
        bins = [line_pass.work_word(re, im) for re, im in spectrum]

        # line pass
        params = {
            "profile": profile,
            "drive_offset": offset,
            "frame_parity": frame & 1,
            "seed_old": self.seed(frame - 2),
            "seed_now": self.seed(frame),
            "averaging_shift": self.registers[REG_AVERAGING],
            "loop_gain": self.registers[REG_LOOP_GAIN],
            "hold": bool(self.control() & 8),
            "aborted": self.aborted,
            "cos_table": self.cos,
        }
        self.stores, powers = line_pass.line_pass(bins, forward_exponent, self.stores, params,
                                                  first_pass=self.first_pass)

        # the first pass that averages replaces the powered-up averages
        if not self.aborted:
            self.first_pass = False

        # an aborted pass, or one that aborts now, ends after its line pass
        self.last_powers = (powers["power0"], powers["power1"], self.last_powers[2])
        if self.aborted:
            self.passes.append({"frame": frame, "power0": powers["power0"], "power1": powers["power1"],
                                "aborted": True})
            return
        tripped = self.judge(powers["power0"], powers["power1"])
        if tripped:
            self.aborts.append({"frame": frame, "causes": tripped})
            self.passes.append({"frame": frame, "power0": powers["power0"], "power1": powers["power1"],
                                "aborted": True})
            return

        # synthesis load and inverse transform
        synthesis = line_pass.synthesis_load(self.stores, params)
        samples, inverse_exponent = fft.transform_store(
            [line_pass.work_fields(word) for word in synthesis["addressed"]], True)
        words = [frame_io.work_word(re, im) for re, im in samples]

        # add the head onto the previous tail, or write it alone if that tail was not written
        head_base = (HOP * frame + HOP) % FRAME
        overwrite = not self.tail_written
        self.ring = frame_io.ola_head(words, inverse_exponent, self.ring, head_base, overwrite, self.cos)
        self.pending_tail = (frame, words, inverse_exponent)
        self.tail_written = False

        self.last_powers = (powers["power0"], powers["power1"], synthesis["power_drive"])
        self.last_exponents = (forward_exponent, inverse_exponent)
        self.passes.append({
            "frame": frame,
            "power0": powers["power0"],
            "power1": powers["power1"],
            "power_drive": synthesis["power_drive"],
            "forward_exponent": forward_exponent,
            "inverse_exponent": inverse_exponent,
        })

    def write_tail(self, sample):
        if self.pending_tail is None:
            return
        frame, words, inverse_exponent = self.pending_tail
        if sample < HOP * frame + HOP + self.registers[REG_DRIVE_OFFSET]:
            return
        self.ring = frame_io.ola_tail(words, inverse_exponent, self.ring, (HOP * frame + HOP) % FRAME, self.cos)
        self.pending_tail = None
        self.tail_written = True

    # One sample

    def step(self, sample, stimulus0, stimulus1):
        self.write_tail(sample)

        # DAC word of this sample, muted while stopped or aborted
        if self.running() and not self.aborted:
            word = self.ring[(sample - self.registers[REG_DRIVE_OFFSET]) % FRAME]
            drive = frame_io.ring_parts(word)
        else:
            drive = (0, 0)
        self.dac.append(drive)

        # ADC through the plant
        source = sample - self.plant.delay
        past = self.dac[source] if source >= 0 else (0, 0)
        adc0 = self.plant.sample(0, past[0], past[1], stimulus0)
        adc1 = self.plant.sample(1, past[0], past[1], stimulus1)
        self.adc.append((adc0, adc1))
        self.adc0[sample % FRAME] = adc0
        self.adc1[sample % FRAME] = adc1

        # frame end
        if sample % HOP == HOP - 1 and self.running():
            frame = sample // HOP
            if frame >= self.first_frame:
                self.run_pass(frame)


def simulate(plant, samples, stimulus, steps, metal_revision=0x00):
    """Run a case.

    stimulus(n) gives the (channel 0, channel 1) stimulus of sample n. steps is a list of dicts with a "sample" key
    and a "kind" of reg_write, abort_req, table_write, table_check, reg_check (or any other kind, which the model
    ignores). A check step gets its expected words filled in. metal_revision selects the part that is modelled
    (0x00 or 0x01). Returns the engine, whose dac, adc and passes lists hold the run.
    """
    engine = Engine(plant, metal_revision=metal_revision)
    ordered = sorted(steps, key=lambda step: step["sample"])
    index = 0
    for n in range(samples):
        while index < len(ordered) and ordered[index]["sample"] <= n:
            apply_step(engine, ordered[index], n)
            index += 1
        engine.step(n, *stimulus(n))
    while index < len(ordered):
        apply_step(engine, ordered[index], samples)
        index += 1
    return engine


def apply_step(engine, step, sample):
    kind = step["kind"]
    if kind == "reg_write":
        engine.write_register(step["address"], step["value"], sample)
    elif kind == "abort_req":
        engine.request_abort()
    elif kind == "table_write":
        engine.write_table(step["table"], step["first"], step["words"])
    elif kind == "table_check":
        step["words"] = engine.read_table(step["table"], step["first"], step["count"])
    elif kind == "reg_check":
        step["value"] = engine.read_register(step["address"])
        step.setdefault("mask", 0xFFFFFFFF)


def loop_scale(profile, plant_gain):
    """c of the settled sine loop (D = R / c), from the line pass description."""
    window_a = {line_pass.PROFILE_RANDOM: 0.5, line_pass.PROFILE_SINE: 0.54, line_pass.PROFILE_SHOCK: 1.0}[profile]
    return line_pass.loop_scale(window_a, plant_gain)


if __name__ == "__main__":
    # Settle a sine loop
    import math

    tone_plant = Plant(delay=1)
    reference = [(0, 0, 0, 0)] * LINES
    reference = list(reference)
    reference[37] = (1500, 0, 0, 1200)
    reference[36] = (0, -900, 800, 0)
    identity0 = line_word((8192, 0, 0, 0))
    identity1 = line_word((0, 0, 8192, 0))
    run_steps = [
        {"sample": 0, "kind": "reg_write", "address": REG_DRIVE_OFFSET, "value": 240},
        {"sample": 0, "kind": "table_write", "table": 1, "first": 0, "words": [line_word(r) for r in reference]},
        {"sample": 0, "kind": "table_write", "table": 2, "first": 0, "words": [identity0] * LINES},
        {"sample": 0, "kind": "table_write", "table": 3, "first": 0, "words": [identity1] * LINES},
        {"sample": 0, "kind": "reg_write", "address": REG_CONTROL, "value": 1 | 2},
    ]
    engine = simulate(tone_plant, 256 * 14, lambda n: (0, 0), run_steps)
    scale = loop_scale(line_pass.PROFILE_SINE, 256.0)
    for line in (36, 37):
        drive = engine.stores["drive"][line]
        target = tuple(value / scale for value in reference[line])
        print("line %d: D %s, R/c %s" % (line, drive, tuple(round(v, 1) for v in target)))
    peak = max(max(abs(a), abs(b)) for a, b in engine.dac)
    print("passes %d, DAC peak %d" % (len(engine.passes), peak))
    print("DAC tone at line 37 reaches %d" % int(math.sqrt(sum(a * a for a, _ in engine.dac[-256:]) / 256)))
