# Stimulus streams and test scenes

import math
import random
from collections import namedtuple

from dpfe_model import (
    GRID_WORDS, OP_GRID, OP_NOP, OP_READBACK, OP_WRITE, REG_BLACK_A, REG_BLACK_B, REG_CENTER_L,
    REG_CENTER_R, REG_CONTROL, REG_GEOMETRY, REG_RADIAL_K, REG_RADIAL_L, REG_RADIAL_R, REG_STEP_X,
    REG_STEP_Y, REG_ZONE,
)

# Channel response of the sensor behind its colour filters (R, Gr, Gb, B)
CHANNEL_RESPONSE = (0.55, 1.0, 0.97, 0.62)

Region = namedtuple("Region", "first_column last_column first_row last_row kind disparity")


def beat_word(left_even, right_even, left_odd, right_odd):
    return left_even | (right_even << 10) | (left_odd << 20) | (right_odd << 30)


def packet_word(opcode, address=0, data=0):
    return (opcode << 36) | (address << 32) | (data & 0xFFFFFFFF)


class Stimulus:
    def __init__(self):
        self.commands = []
        self.cycle = 0

    # Commands

    def beat(self, data, sol=0, eol=0, sof=0, eof=0):
        self.commands.append(("beat", data, sol, eol, sof, eof))
        self.cycle += 1

    def idle(self, cycles):
        if cycles < 0:
            raise ValueError(f"idle of {cycles} cycles")
        while cycles > 0:
            step = min(cycles, 0xFFFFFFFF)
            if self.commands and self.commands[-1][0] == "idle" and self.commands[-1][1] + step <= 0xFFFFFFFF:
                self.commands[-1] = ("idle", self.commands[-1][1] + step)
            else:
                self.commands.append(("idle", step))
            self.cycle += step
            cycles -= step

    def wait_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"cycle {cycle} has passed, stream is at {self.cycle}")
        self.idle(cycle - self.cycle)

    def pixel_reset(self, level):
        self.commands.append(("pixel", level))

    def autofocus_reset(self, level):
        self.commands.append(("autofocus", level))

    def ready(self, level):
        self.commands.append(("ready", level))

    # Packets

    def write(self, address, value):
        self.beat(packet_word(OP_WRITE, address, value))

    def readback(self, address):
        self.beat(packet_word(OP_READBACK, address))

    def nop(self):
        self.beat(packet_word(OP_NOP))

    def reserved(self, opcode, address=0, data=0):
        self.beat(packet_word(opcode, address, data))

    def grid_load(self, address, word, gap=0, beats=4):
        self.beat(packet_word(OP_GRID, 0, address))
        for index in range(beats):
            self.idle(gap)
            self.beat((word >> (32 * index)) & 0xFFFFFFFF)

    def grid(self, words, gap_every=0):
        for address, word in enumerate(words):
            gap = 1 + address % 3 if gap_every and address % gap_every == 0 else 0
            self.grid_load(address, word, gap)

    def configure(self, writes):
        for address, value in writes:
            self.write(address, value)

    # Sequences

    def start(self):
        # hold both resets for 120 cycles (109 ns), then leave sync on a lone end-of-frame beat
        self.pixel_reset(0)
        self.autofocus_reset(0)
        self.ready(1)
        self.idle(120)
        self.pixel_reset(1)
        self.autofocus_reset(1)
        self.idle(6)
        self.beat(0, eol=1, eof=1)

    def frame(self, scene, rows=None, row_beats=None, markers=None, before=None, blanking=None,
              patches=None, hblank=64):
        rows = scene.height if rows is None else rows
        row_beats = row_beats or {}
        markers = markers or {}
        before = before or {}
        blanking = blanking or {}
        patches = patches or {}
        eol_cycle = None
        for y in range(rows):
            words = scene.beats(y % scene.height)
            count = row_beats.get(y, len(words))
            if y > 0:
                self.wait_until(max(self.cycle, eol_cycle + hblank + 1))
            for k in range(count):
                if (y, k) in before:
                    before[(y, k)](self)
                flags = {"sol": int(k == 0), "eol": int(k == count - 1), "sof": int(k == 0 and y == 0),
                         "eof": int(k == count - 1 and y == rows - 1)}
                flags.update(markers.get((y, k), {}))
                word = patches[(y, k)] if (y, k) in patches else words[k % len(words)]
                self.beat(word, **flags)
                if flags["eol"]:
                    eol_cycle = self.cycle - 1
            if y in blanking:
                blanking[y](self)
        return self.cycle - 1


class Scene:
    """Dual-pixel view of a textured scene through a lens with falloff.

    The right half-photodiodes see the texture shifted by half the disparity one way and the left ones
    the other way, so the right phase samples match the left ones displaced by the disparity.
    """

    def __init__(self, width, height, seed, regions=(), disparity=0.0, black=64, full=820,
                 falloff=(0.45, 0.12), side_tilt=0.15, noise=0.35):
        self.width = width
        self.height = height
        self.beats_per_row = width // 2
        self.seed = seed
        self.random = random.Random(seed)
        self.regions = list(regions)
        self.disparity = disparity
        self.black = black
        self.full = full
        self.falloff = falloff
        self.side_tilt = side_tilt
        self.noise = noise
        self.spacing = 1.6
        self.knot_count = int((2 * self.beats_per_row + 80) / self.spacing) + 4
        self.lines = {}
        self.cache = {}

        # optical centers of the two sides, slightly apart
        self.centers = [(width // 2 - width // 40, height // 2 + height // 30),
                        (width // 2 + width // 40, height // 2 - height // 30)]
        self.reach = math.hypot(width / 2 + width / 40, height / 2 + height / 30)
        self.black_levels = [black + offset for offset in (1, -1, 0, 2)]

    # Texture

    def line(self, index):
        if index not in self.lines:
            generator = random.Random(self.seed * 1000003 + index)
            self.lines[index] = [generator.random() for _ in range(self.knot_count)]
        return self.lines[index]

    def texture(self, knots, u):
        position = (u + 40) / self.spacing
        index = int(position)
        fraction = position - index
        fraction = fraction * fraction * (3 - 2 * fraction)
        return knots[index] + (knots[index + 1] - knots[index]) * fraction

    def region(self, k, y):
        for region in self.regions:
            if region.first_column <= k <= region.last_column and region.first_row <= y <= region.last_row:
                return region
        return None

    # Optics

    def falloff_at(self, x, y, side):
        cx, cy = self.centers[side]
        rate = math.hypot(x - cx, y - cy) / self.reach
        a, b = self.falloff
        return 1.0 / (1.0 + a * rate * rate + b * rate)

    def tilt_at(self, x, side):
        slope = self.side_tilt * (self.width / 2 - x) / (self.width / 2)
        return 1.0 + slope if side == 0 else 1.0 - slope

    # Raw samples

    def beats(self, y):
        if y in self.cache:
            return self.cache[y]
        period = 6
        blend = (y % period) / period
        blend = blend * blend * (3 - 2 * blend)
        upper = self.line(y // period)
        lower = self.line(y // period + 1)
        knots = [a + (b - a) * blend for a, b in zip(upper, lower)]
        noise = self.random.gauss
        words = []
        for k in range(self.beats_per_row):
            region = self.region(k, y)
            kind = region.kind if region else "texture"
            disparity = region.disparity if region and region.disparity is not None else self.disparity
            samples = []
            for parity in (0, 1):
                x = 2 * k + parity
                channel = 2 * (y & 1) + parity
                u = k + 0.5 * parity
                for side in (0, 1):
                    black = self.black_levels[channel]
                    if kind == "bright":
                        samples.append(1023)
                        continue
                    if kind == "dark":
                        samples.append(self.random.randrange(0, 13))
                        continue
                    if kind == "flat":
                        value = 0.45
                    else:
                        shift = -0.5 * disparity if side == 0 else 0.5 * disparity
                        if kind == "contrast":
                            value = self.texture(knots, 2 * (u + shift))
                        else:
                            value = self.texture(knots, u + shift)
                        if kind == "contrast":
                            if value < 0.5:
                                samples.append(self.random.randrange(0, 13))
                                continue
                            value = 1.0
                    signal = self.full * (0.1 + 0.85 * value)
                    signal *= CHANNEL_RESPONSE[channel] * self.falloff_at(x, y, side) * self.tilt_at(x, side)
                    raw = round(black + signal + noise(0.0, math.sqrt(2.0 + self.noise * signal)))
                    samples.append(min(max(raw, 0), 1023))
            words.append(beat_word(samples[0], samples[1], samples[2], samples[3]))
        self.cache = {y: words}
        return words

    # Firmware calibration of this scene

    def grid_words(self, jitter=0.025, seed=1):
        generator = random.Random(seed)
        words = []
        for row in range(13):
            for col in range(17):
                x = min(col * self.width / 16, self.width - 1)
                word = 0
                for side in (0, 1):
                    for channel in range(4):
                        gain = 1.0 / (CHANNEL_RESPONSE[channel] * self.tilt_at(x, side))
                        gain *= 1.0 + jitter * (2 * generator.random() - 1) + 0.01 * (row - 6) / 6
                        field = min(max(round(gain * 16384), 0), 65535)
                        word |= field << (16 * (4 * side + channel))
                words.append(word)
        assert len(words) == GRID_WORDS
        return words

    def radial_k(self):
        scale = 16384 / (self.reach * self.reach)
        shift = 0
        while shift < 31 and round(scale * (1 << (shift + 1))) < 65536:
            shift += 1
        return round(scale * (1 << shift)) | (shift << 16)

    def registers(self, phase_shift=5, pedestal=64, zone=None, windows=1, zones=1):
        a, b = self.falloff
        coefficients = round(a * 16384) | (round(b * 16384) << 16)
        beats = self.beats_per_row
        zone_width, zone_height = zone or (max(1, beats // 16), max(1, self.height // 12))
        return [
            (REG_GEOMETRY, self.width | (self.height << 16)),
            (REG_BLACK_A, self.black_levels[0] | (self.black_levels[1] << 16)),
            (REG_BLACK_B, self.black_levels[2] | (self.black_levels[3] << 16)),
            (REG_CONTROL, (pedestal & 0x1FFF) | (phase_shift << 16) | (windows << 24) | (zones << 25)),
            (REG_STEP_X, (16 << 18) // beats),
            (REG_STEP_Y, (12 << 18) // self.height),
            (REG_CENTER_L, self.centers[0][0] | (self.centers[0][1] << 16)),
            (REG_CENTER_R, self.centers[1][0] | (self.centers[1][1] << 16)),
            (REG_RADIAL_K, self.radial_k()),
            (REG_RADIAL_L, coefficients),
            (REG_RADIAL_R, coefficients),
            (REG_ZONE, zone_width | (zone_height << 16)),
        ]
