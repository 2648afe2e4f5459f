#!/usr/bin/env python3
"""Bit-exact reference model of the Unity-PAM map arithmetic, without cycles."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import List, NamedTuple, Tuple

import numpy as np

ELEMENTS = 32
SAMPLES = 512
PIXELS = 512
MAP_WORDS = 256
BANDS = ("harmonic", "ultraharmonic", "broadband")
DELAY_MAX = 8191
HALF_MAX = (1 << 32) - 1
RANGE_COUNT_MAX = 0xFFFF
SATURATED_SHIFT = 17
SATURATED_BIT = 1 << SATURATED_SHIFT
MAP_DONE_BIT = 1 << 15

# register addresses
COMB_PERIOD = 0x04
OUTPUT_SHIFT = 0x05
REFERENCE_OFFSET = 0x06
GRID_ORIGIN = 0x07
GRID_STEP = 0x08
GRID_COLUMNS = 0x09
MAP_PIXELS = 0x0A
ELEMENT_POSITION = 0x20
APODIZATION = 0x40


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


@dataclass
class Settings:
    comb_period: int = 16
    output_shift: int = 0
    reference_offset: int = 0
    x0: int = 0
    z0: int = 0
    dx: int = 0
    dz: int = 0
    grid_columns: int = 32
    map_pixels: int = 512
    positions: List[Tuple[int, int]] = field(default_factory=lambda: [(0, 0)] * ELEMENTS)
    weights: List[int] = field(default_factory=lambda: [0] * ELEMENTS)


def apply_write(settings, address, data):
    """Update settings as the register file would; refused values keep the old one."""
    if address == COMB_PERIOD:
        period = data & 0x7F
        if 8 <= period <= 64:
            settings.comb_period = period
    elif address == OUTPUT_SHIFT:
        settings.output_shift = data & 0x3F
    elif address == REFERENCE_OFFSET:
        settings.reference_offset = data & 0x1FFFF
    elif address == GRID_ORIGIN:
        settings.x0 = signed(data, 16)
        settings.z0 = signed(data >> 16, 16)
    elif address == GRID_STEP:
        settings.dx = signed(data, 16)
        settings.dz = signed(data >> 16, 16)
    elif address == GRID_COLUMNS:
        columns = data & 0x3FF
        if 1 <= columns <= PIXELS:
            settings.grid_columns = columns
    elif address == MAP_PIXELS:
        pixels = data & 0x3FF
        if 1 <= pixels <= PIXELS:
            settings.map_pixels = pixels
    elif ELEMENT_POSITION <= address < ELEMENT_POSITION + ELEMENTS:
        positions = list(settings.positions)
        positions[address - ELEMENT_POSITION] = (signed(data, 16), signed(data >> 16, 16))
        settings.positions = positions
    elif APODIZATION <= address < APODIZATION + ELEMENTS // 4:
        weights = list(settings.weights)
        for byte in range(4):
            weights[4 * (address - APODIZATION) + byte] = signed(data >> (8 * byte), 8)
        settings.weights = weights


def settings_from_writes(writes):
    settings = Settings()
    for address, data in writes:
        apply_write(settings, address, data)
    return settings


def register_writes(settings):
    """Writes that load every configuration register with the given settings."""
    writes = [
        (COMB_PERIOD, unsigned(settings.comb_period, 7)),
        (OUTPUT_SHIFT, unsigned(settings.output_shift, 6)),
        (REFERENCE_OFFSET, unsigned(settings.reference_offset, 17)),
        (GRID_ORIGIN, unsigned(settings.z0, 16) << 16 | unsigned(settings.x0, 16)),
        (GRID_STEP, unsigned(settings.dz, 16) << 16 | unsigned(settings.dx, 16)),
        (GRID_COLUMNS, unsigned(settings.grid_columns, 10)),
        (MAP_PIXELS, unsigned(settings.map_pixels, 10)),
    ]
    for element, (x, z) in enumerate(settings.positions):
        writes.append((ELEMENT_POSITION + element, unsigned(z, 16) << 16 | unsigned(x, 16)))
    for word in range(ELEMENTS // 4):
        data = 0
        for byte in range(4):
            data |= unsigned(settings.weights[4 * word + byte], 8) << (8 * byte)
        writes.append((APODIZATION + word, data))
    if settings_from_writes(writes) != settings:
        raise ValueError("settings are outside their register fields")
    return writes


# delays

class Delay(NamedTuple):
    value: int
    whole: int
    fraction: int
    in_range: bool


def pixel_position(settings, pixel):
    column = pixel % settings.grid_columns
    row = pixel // settings.grid_columns
    px = signed(settings.x0 + column * settings.dx, 16)
    pz = signed(settings.z0 + row * settings.dz, 16)
    return px, pz


def element_delays(settings, pixel):
    px, pz = pixel_position(settings, pixel)
    delays = []
    for x, z in settings.positions:
        distance = math.isqrt((px - x) ** 2 + (pz - z) ** 2)
        value = distance - settings.reference_offset
        if 0 <= value <= DELAY_MAX:
            delays.append(Delay(value, value >> 4, value & 15, True))
        else:
            delays.append(Delay(value, 0, 0, False))
    return delays


# beam series and combs

def padded_window(window):
    """Window of 32 x 512 samples, followed by zeros up to index 1023."""
    samples = np.asarray(window, dtype=np.int64)
    if samples.shape != (ELEMENTS, SAMPLES):
        raise ValueError(f"window shape {samples.shape}")
    if samples.min() < -8192 or samples.max() > 8191:
        raise ValueError("window sample outside 14 bits")
    padded = np.zeros((ELEMENTS, 2 * SAMPLES), dtype=np.int64)
    padded[:, :SAMPLES] = samples
    return padded


def beam_series(padded, delays, weights):
    t = np.arange(SAMPLES)
    beam = np.zeros(SAMPLES, dtype=np.int64)
    for element, delay in enumerate(delays):
        if not delay.in_range:
            continue
        s0 = padded[element, t + delay.whole]
        s1 = padded[element, t + delay.whole + 1]
        interpolated = s0 + (((s1 - s0) * delay.fraction) >> 4)
        beam += weights[element] * interpolated
    return beam


def comb_series(beam, period):
    history = np.concatenate([np.zeros(2 * period, dtype=np.int64), beam])
    delayed = history[period:period + SAMPLES]
    delayed_twice = history[:SAMPLES]
    return beam + delayed, beam - delayed, beam - delayed_twice


def energy(series):
    return sum(value * value for value in series.tolist())


# map

class PixelResult(NamedTuple):
    delays: List[Delay]
    beam: np.ndarray
    combs: Tuple[np.ndarray, np.ndarray, np.ndarray]
    energies: Tuple[int, int, int]


def map_pixel(settings, padded, pixel):
    delays = element_delays(settings, pixel)
    weights = [w if d.in_range else 0 for w, d in zip(settings.weights, delays)]
    beam = beam_series(padded, delays, weights)
    combs = comb_series(beam, settings.comb_period)
    energies = tuple(energy(series) for series in combs)
    for value in energies:
        if value >= 1 << 62:
            raise ArithmeticError(f"energy {value} is not below 2^62")
    return PixelResult(delays, beam, combs, energies)


def map_update(half, value, shift):
    """New map half and whether the update clipped, for one band's energy."""
    shifted = value >> shift
    total = half + min(shifted, HALF_MAX)
    return min(total, HALF_MAX), shifted > HALF_MAX or total > HALF_MAX


class Engine:
    """Map banks, RANGE_COUNT and the sticky map flags, starting from reset."""

    def __init__(self):
        self.halves = [[0] * PIXELS for _ in BANDS]
        self.range_count = 0
        self.saturated = [False] * len(BANDS)
        self.map_done = False

    def run_map(self, settings, window):
        padded = padded_window(window)
        results = []
        for pixel in range(settings.map_pixels):
            result = map_pixel(settings, padded, pixel)
            out_of_range = sum(1 for d in result.delays if not d.in_range)
            self.range_count = min(self.range_count + out_of_range, RANGE_COUNT_MAX)
            for band, value in enumerate(result.energies):
                half, clipped = map_update(self.halves[band][pixel], value, settings.output_shift)
                self.halves[band][pixel] = half
                self.saturated[band] |= clipped
            results.append(result)

        # set once the last pixel's update is in all three banks
        self.map_done = True
        return results

    def status_flags(self):
        """STATUS bits 15 and 17 to 19 as the flags stand."""
        flags = sum(SATURATED_BIT << band for band, flag in enumerate(self.saturated) if flag)
        return flags | (MAP_DONE_BIT if self.map_done else 0)

    def write_status(self, data, at_map_end=False):
        """A STATUS write. With at_map_end, the write reaches map_done in the
        same clk cycle as the end of a map, and the setting wins."""
        for band in range(len(BANDS)):
            if data >> (SATURATED_SHIFT + band) & 1:
                self.saturated[band] = False
        if data & MAP_DONE_BIT and not at_map_end:
            self.map_done = False

    def clear(self):
        """Clear command: every map word to 0, flags kept."""
        self.halves = [[0] * PIXELS for _ in BANDS]

    def core_reset(self):
        """rst_n: RANGE_COUNT and the flags cleared, map banks kept."""
        self.range_count = 0
        self.saturated = [False] * len(BANDS)
        self.map_done = False

    def words(self, band):
        halves = self.halves[band]
        return [halves[2 * word] | halves[2 * word + 1] << 32 for word in range(MAP_WORDS)]

    def readout(self):
        beats = []
        for band in range(len(BANDS)):
            beats.extend(self.words(band))
        return beats


def run_bursts(settings, windows):
    engine = Engine()
    results = []
    for window in windows:
        results = engine.run_map(settings, window)
    return engine, results


# self-test

def scalar_beam_sample(window, delays, weights, t):
    total = 0
    for element, delay in enumerate(delays):
        if not delay.in_range:
            continue
        index = t + delay.whole
        s0 = int(window[element][index]) if index < SAMPLES else 0
        s1 = int(window[element][index + 1]) if index + 1 < SAMPLES else 0
        total += weights[element] * (s0 + (((s1 - s0) * delay.fraction) >> 4))
    return total


def self_test():
    failures = []

    def check(name, got, expected):
        status = "ok" if got == expected else "FAIL"
        print(f"{status:4} {name}: got {str(got)[:120]}, expected {str(expected)[:120]}")
        if got != expected:
            failures.append(name)

    # single impulse on element 5, weight 3, delays 117 (d 7, f 5) and 128 (d 8, f 0)
    settings = Settings(reference_offset=100, z0=217, dz=11, grid_columns=1, map_pixels=2)
    settings.weights = [3 if e == 5 else 0 for e in range(ELEMENTS)]
    window = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
    window[5, 40] = 1000
    engine = Engine()
    results = engine.run_map(settings, window)
    check("impulse delay", results[0].delays[5], Delay(117, 7, 5, True))
    nonzero = {t: int(v) for t, v in enumerate(results[0].beam) if v}
    check("impulse beam, fraction 5", nonzero, {32: 936, 33: 2061})
    nonzero = {t: int(v) for t, v in enumerate(results[1].beam) if v}
    check("impulse beam, fraction 0", nonzero, {32: 3000})
    check("impulse energies", results[0].energies, (10247634,) * 3)
    check("impulse map word", engine.readout()[256], 18000000 << 32 | 10247634)
    check("impulse range count", engine.range_count, 0)

    # out of range: delays -40 (elements 0 to 29), 8192 (element 30), 8191 (element 31)
    settings = Settings(reference_offset=100, z0=60, map_pixels=1)
    settings.positions = [(0, 0)] * 30 + [(0, 8352), (0, 8351)]
    settings.weights = [7] * 30 + [5, 1]
    window = np.full((ELEMENTS, SAMPLES), 3000, dtype=np.int64)
    window[31, :] = 0
    window[31, 511] = 1600
    engine = Engine()
    results = engine.run_map(settings, window)
    check("out of range delays", [d.value for d in results[0].delays[28:]], [-40, -40, 8192, 8191])
    check("out of range flags", [d.in_range for d in results[0].delays].count(False), 31)
    nonzero = {t: int(v) for t, v in enumerate(results[0].beam) if v}
    check("last delay beam", nonzero, {0: 100})
    check("last delay energies", results[0].energies, (20000,) * 3)
    check("range count", engine.range_count, 31)
    engine.run_map(settings, window)
    check("range count, second map", engine.range_count, 62)

    # saturation: constant beam 2^25, D 16, shift 23, two maps
    settings = Settings(comb_period=16, output_shift=23, reference_offset=500, z0=500, map_pixels=1)
    settings.weights = [-128] * ELEMENTS
    window = np.full((ELEMENTS, SAMPLES), -8192, dtype=np.int64)
    engine = Engine()
    results = engine.run_map(settings, window)
    check("full-scale beam", set(results[0].beam.tolist()), {1 << 25})
    check("full-scale energies", results[0].energies, (500 << 52, 1 << 54, 1 << 55))
    check("saturated add", [engine.halves[band][0] for band in range(3)],
          [HALF_MAX, 1 << 31, HALF_MAX])
    check("flags after a shifted energy of 2^32", engine.status_flags(), 0xA0000 | MAP_DONE_BIT)
    engine.write_status(0xFFFD_FFFF)
    check("flags after writing 1 beside bit 17", engine.status_flags(), 0x20000)
    engine.run_map(settings, window)
    check("saturated sum", [engine.halves[band][0] for band in range(3)], [HALF_MAX] * 3)
    check("flags after a sum of 2^32", engine.status_flags(), 0xE0000 | MAP_DONE_BIT)

    # map_done: set at the end of each map, kept by a clear and a readout,
    # cleared by a write of 1 unless that meets the map's end
    settings = Settings(map_pixels=1)
    window = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
    engine = Engine()
    check("map_done from reset", engine.status_flags(), 0)
    engine.run_map(settings, window)
    check("map_done after a one-pixel map", engine.status_flags(), MAP_DONE_BIT)
    engine.write_status(0xFFFF_7FFF)
    engine.clear()
    engine.readout()
    check("map_done after other bits, a clear and a readout", engine.status_flags(), MAP_DONE_BIT)
    engine.write_status(MAP_DONE_BIT)
    check("map_done after its write of 1", engine.status_flags(), 0)
    settings.map_pixels = 5
    engine.run_map(settings, window)
    engine.write_status(MAP_DONE_BIT, at_map_end=True)
    check("map_done after a write of 1 at a map's end", engine.status_flags(), MAP_DONE_BIT)
    engine.range_count = 7
    engine.core_reset()
    check("flags and RANGE_COUNT after rst_n", (engine.status_flags(), engine.range_count), (0, 0))

    # clip limits of one update
    check("sum of 2^32 - 1", map_update(1 << 31, (1 << 31) - 1, 0), (HALF_MAX, False))
    check("sum of 2^32", map_update(1 << 31, 1 << 31, 0), (HALF_MAX, True))
    check("full half and an add of 0", map_update(HALF_MAX, 255, 8), (HALF_MAX, False))
    check("full half and an add of 1", map_update(HALF_MAX, 256, 8), (HALF_MAX, True))
    check("shifted energy of 2^32 - 1", map_update(0, (HALF_MAX << 5) + 31, 5), (HALF_MAX, False))
    check("shifted energy of 2^32", map_update(0, 1 << 37, 5), (HALF_MAX, True))

    # vector and scalar forms agree on random delays and weights
    generator = random.Random(1)
    settings = Settings(reference_offset=generator.randrange(4000), map_pixels=1,
                        x0=generator.randrange(-3000, 3000), z0=generator.randrange(-3000, 3000))
    settings.positions = [(generator.randrange(-9000, 9000), generator.randrange(-9000, 9000))
                          for _ in range(ELEMENTS)]
    settings.weights = [generator.randrange(-128, 128) for _ in range(ELEMENTS)]
    window = [[generator.randrange(-8192, 8192) for _ in range(SAMPLES)] for _ in range(ELEMENTS)]
    result = map_pixel(settings, padded_window(window), 0)
    scalar = [scalar_beam_sample(window, result.delays, settings.weights, t) for t in range(SAMPLES)]
    check("in-range elements of random pixel", sum(d.in_range for d in result.delays) > 16, True)
    check("vector and scalar beams agree", result.beam.tolist() == scalar, True)

    # register round trip
    check("register round trip", settings_from_writes(register_writes(settings)) == settings, True)

    # grid coordinates wrap at 16 bits
    check("grid wrap", pixel_position(Settings(x0=32000, dx=1000, z0=-32000, dz=-900, grid_columns=2), 3),
          (-32536, 32636))

    if failures:
        print(f"SELF-TEST FAIL ({len(failures)} checks)")
        return 1
    print("SELF-TEST PASS")
    return 0


# case files

def hex_lines(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def read_case(directory):
    """Register writes and sample windows of a case in tests/cases."""
    directory = Path(directory)
    writes = []
    for line in hex_lines(directory / "registers.hex"):
        if line == "ffffffffff":
            break
        writes.append((int(line[:2], 16), int(line[2:], 16)))
    windows = []
    for burst in range(int(hex_lines(directory / "bursts.hex")[0], 16)):
        lines = hex_lines(directory / f"burst{burst}.hex")
        if len(lines) != SAMPLES:
            raise ValueError(f"burst{burst}.hex has {len(lines)} samples")
        window = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
        for sample, line in enumerate(lines):
            word = int(line, 16)
            for element in range(ELEMENTS):
                window[element, sample] = signed(word >> (14 * element), 14)
        windows.append(window)
    return writes, windows


def check_case(directory, pixel=None):
    """Recompute a case from its inputs and compare with its expected files."""
    directory = Path(directory)
    writes, windows = read_case(directory)
    settings = settings_from_writes(writes)
    engine, results = run_bursts(settings, windows)
    mismatches = []

    expected = [int(line, 16) for line in hex_lines(directory / "maps.hex")]
    for beat, word in enumerate(engine.readout()):
        if beat >= len(expected) or expected[beat] != word:
            mismatches.append(f"maps.hex beat {beat}")
    if int(hex_lines(directory / "range.hex")[0], 16) != engine.range_count:
        mismatches.append("range.hex")
    for name in ("probe.hex", "beam.hex"):
        if not (directory / name).exists():
            continue
        for line in hex_lines(directory / name):
            if line == "f" * 14:
                break
            probe, sample, value = int(line[:3], 16), int(line[3:6], 16), int(line[6:], 16)
            if int(results[probe].beam[sample]) & 0xFFFFFFFF != value:
                mismatches.append(f"{name} pixel {probe} sample {sample}")

    if pixel is not None:
        result = results[pixel]
        print(f"pixel {pixel} at {pixel_position(settings, pixel)}")
        for element, delay in enumerate(result.delays):
            print(f"  element {element:2}  delay {delay.value:6}  d {delay.whole:3}  f {delay.fraction:2}  "
                  f"{'in range' if delay.in_range else 'out of range'}  weight {settings.weights[element]}")
        print(f"  energies {result.energies}")
        print(f"  map halves {[engine.halves[band][pixel] for band in range(len(BANDS))]}")
    for mismatch in mismatches[:20]:
        print(f"mismatch: {mismatch}")
    print(f"{directory.name}: range count {engine.range_count}, status flags {engine.status_flags():#07x}, "
          f"{'PASS' if not mismatches else f'FAIL ({len(mismatches)} mismatches)'}")
    return 1 if mismatches else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed checks")
    parser.add_argument("--case", metavar="DIR", help="recompute a case and compare with its expected files")
    parser.add_argument("--pixel", type=int, help="with --case, print this pixel's delays and energies")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.case:
        return check_case(arguments.case, arguments.pixel)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
