#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Writes the testbench cases in tests/cases
# =============================================================================

import argparse
import copy
import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pec_model as pec  # noqa: E402

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# cases of the ECO revision, below the case directory
ECO_DIRECTORY = "eco"

# accesses that still fall inside a CLEAR (at least 128 clk cycles, 48 hclk cycles)
CLEAR_ACCESS_BUDGET = 6


class CaseError(Exception):
    pass


# =============================================================================
# Field drawing
# =============================================================================

def blank(rows):
    return np.zeros((rows, pec.COLUMNS), dtype=np.int32)


def clip_box(image, top, bottom, left, right):
    rows, columns = image.shape
    y0, x0 = min(max(0, top), rows), min(max(0, left), columns)
    return y0, max(y0, min(rows, bottom)), x0, max(x0, min(columns, right))


def draw_rect(image, top, left, height, width, value):
    y0, y1, x0, x1 = clip_box(image, top, top + height, left, left + width)
    image[y0:y1, x0:x1] = value


def draw_disk(image, y, x, radius, value, inner=0.0):
    y0, y1, x0, x1 = clip_box(image, int(y - radius), int(y + radius) + 2,
                              int(x - radius), int(x + radius) + 2)
    yy, xx = np.mgrid[y0:y1, x0:x1]
    distance = np.hypot(yy - y, xx - x)
    mask = (distance <= radius) & (distance >= inner)
    image[y0:y1, x0:x1][mask] = value


def draw_line(image, y, x, angle, length, width, value):
    dy, dx = -math.sin(math.radians(angle)), math.cos(math.radians(angle))
    ends_y, ends_x = (y, y + dy * length), (x, x + dx * length)
    margin = width + 1
    y0, y1, x0, x1 = clip_box(image, int(min(ends_y) - margin), int(max(ends_y) + margin) + 1,
                              int(min(ends_x) - margin), int(max(ends_x) + margin) + 1)
    yy, xx = np.mgrid[y0:y1, x0:x1]
    along = np.clip((yy - y) * dy + (xx - x) * dx, 0, length)
    distance = np.hypot(yy - (y + along * dy), xx - (x + along * dx))
    image[y0:y1, x0:x1][distance <= width / 2] = value


def draw_grating(image, top, left, height, width, pitch, duty, orientation, value):
    y0, y1, x0, x1 = clip_box(image, top, top + height, left, left + width)
    yy, xx = np.mgrid[y0:y1, x0:x1]
    position = {"vertical": xx, "horizontal": yy, "diagonal": xx + yy, "anti": xx - yy}
    mask = position[orientation] % pitch < duty
    image[y0:y1, x0:x1][mask] = value


def draw_noise(image, rng, top, left, height, width, low, high):
    y0, y1, x0, x1 = clip_box(image, top, top + height, left, left + width)
    image[y0:y1, x0:x1] = rng.integers(low, high + 1, size=(y1 - y0, x1 - x0))


ANGLES = (0, 15, 30, 45, 60, 75, 90, 105, 120, 135, 150, 165)


# rectangles, disks, rings, lines at many angles and gratings

def scene(rng, rows, shapes, noise_regions=4, bright=(8, 31)):
    image = blank(rows)
    for _ in range(noise_regions):
        draw_noise(image, rng, int(rng.integers(0, rows)), int(rng.integers(0, pec.COLUMNS)),
                   int(rng.integers(8, 40)), int(rng.integers(16, 200)), 0, int(rng.integers(2, 31)))

    for _ in range(shapes):
        kind = rng.choice(["rect", "disk", "ring", "line", "line", "grating"])
        y, x = rng.integers(-8, rows + 8), rng.integers(-16, pec.COLUMNS + 16)
        value = int(rng.integers(bright[0], bright[1] + 1))
        if kind == "rect":
            draw_rect(image, y, x, int(rng.integers(2, 30)), int(rng.integers(2, 80)), value)
        elif kind == "disk":
            draw_disk(image, y, x, rng.uniform(2, 14), value)
        elif kind == "ring":
            radius = rng.uniform(5, 16)
            draw_disk(image, y, x, radius, value, inner=radius - rng.uniform(1.5, 4))
        elif kind == "line":
            draw_line(image, y, x, float(rng.choice(ANGLES)), rng.uniform(10, 120),
                      rng.uniform(1, 6), value)
        else:
            orientation = str(rng.choice(["vertical", "horizontal", "diagonal", "anti"]))
            pitch = int(rng.integers(2, 9))
            draw_grating(image, y, x, int(rng.integers(8, 40)), int(rng.integers(16, 120)),
                         pitch, int(rng.integers(1, pitch)), orientation, value)
    return image


# next pass: shifted by a few pixels, some pixels changed

def jitter(rng, image, shift=3, speckle=0.01):
    moved = np.roll(image, (int(rng.integers(-shift, shift + 1)), int(rng.integers(-shift, shift + 1))),
                    axis=(0, 1))
    changed = rng.random(image.shape) < speckle
    moved[changed] = rng.integers(0, 32, size=int(changed.sum()))
    return moved


# =============================================================================
# Dose tables
# =============================================================================

# shift falling with level and density, random fraction bits

def ramp_table(rng, start=70, bin_step=14, slope=(1.5, 3.5), spread=24):
    bins = np.repeat(np.arange(8), 4)
    base = start - bin_step * bins + rng.integers(-spread, spread + 1, size=pec.ENTRIES)
    slopes = rng.uniform(slope[0], slope[1], size=pec.ENTRIES)
    levels = np.arange(pec.LEVELS)[:, None]
    table = base[None, :] - slopes[None, :] * levels + rng.integers(-6, 7, size=(pec.LEVELS, pec.ENTRIES))
    return np.clip(np.round(table), -128, 127).astype(np.int8)


def random_entries(rng):
    return rng.integers(-128, 128, size=pec.ENTRIES).astype(np.int8)


# Every entry gets its own integer shift, so a wrong bin or direction shows.

def permutation_entries(rng):
    whole = rng.permutation(np.arange(-16, 16))
    return (8 * whole + rng.integers(0, 8, size=pec.ENTRIES)).astype(np.int8)


# =============================================================================
# Case writer
# =============================================================================

FIELD_ADDRESSES = {
    "rows":   pec.ADDRESS_ROWS,
    "passes": pec.ADDRESS_PASSES,
    "edge":   pec.ADDRESS_EDGE,
}


class Case:
    def __init__(self, name, title, seed, eco=False):
        self.name = name
        self.eco = eco
        self.rng = np.random.default_rng(seed)
        self.block = pec.PecBlock(eco=eco)
        revision = "ECO revision, " if eco else ""
        self.lines = [f"# Generated by model/gen_cases.py ({revision}seed {seed}); do not edit.",
                      f"# {title}"]
        self.busy_kind = None
        self.busy_accesses = 0
        self.input_beats = 0
        self.simulated_beats = 0
        self.notes = []

    # output

    def emit(self, text):
        self.lines.append(text)

    def comment(self, text):
        self.lines.append("")
        self.lines.append(f"# {text}")

    def note(self, text):
        self.notes.append(text)

    def save(self, directory):
        self.emit("")
        self.emit("end")
        path = directory / f"{self.name}.case"
        path.write_text("\n".join(self.lines) + "\n")
        return path

    # AHB-Lite accesses

    def busy_for(self, b2b):
        if self.busy_kind == "clear":
            self.busy_accesses += 1
            if self.busy_accesses > CLEAR_ACCESS_BUDGET:
                raise CaseError("too many accesses inside one clear")
            return True
        if self.busy_kind == "commit":
            if not b2b or self.busy_accesses > 0:
                raise CaseError("only a back-to-back access is known to meet a commit")
            self.busy_accesses += 1
            return True
        return False

    def write(self, address, data, expect=None, b2b=False):
        busy = self.busy_for(b2b)
        response = self.block.write(address, data, busy)
        if address == pec.ADDRESS_START and response == pec.OKAY:
            raise CaseError("an accepted START is only written by 'run'")
        if expect is not None and response != expect:
            raise CaseError(f"write {address:02X}: model gives {response}, case wants {expect}")
        if response == pec.OKAY and address in (pec.ADDRESS_CLEAR, pec.ADDRESS_COMMIT):
            self.busy_kind = "clear" if address == pec.ADDRESS_CLEAR else "commit"
            self.busy_accesses = 0
        command = "write_b2b" if b2b else "write"
        self.emit(f"{command} {address:02X} {data & 0xFFFFFFFF:08X} {response}")
        return response

    def read(self, address, expect=None):
        if address == pec.ADDRESS_SATURATION and self.busy_kind == "clear":
            raise CaseError("SATURATION may read either value while a clear is pending")
        busy = self.busy_for(False)
        data, mask, response = self.block.read(address, busy)
        if expect is not None and (data & mask) != expect:
            raise CaseError(f"read {address:02X}: model gives {data & mask:08X}")
        self.emit(f"read {address:02X} {data & mask:08X} {mask:08X} {response}")
        return data

    def read_registers(self):
        for address in sorted(self.block.registers):
            self.read(address)

    def wait_idle(self):
        self.emit("wait_idle")
        self.busy_kind = None

    # resets while the block is idle, with a read in the first cycle after them

    def reset_read(self, command):
        if self.busy_kind is not None:
            raise CaseError(f"{command} while a command may be pending")
        data, mask, response = self.block.read(pec.ADDRESS_SATURATION)
        self.emit(f"{command} {pec.ADDRESS_SATURATION:02X} {data & mask:08X} {mask:08X} {response}")

    def core_reset_read(self):
        self.block.core_reset()
        self.reset_read("core_reset_read")

    # The testbench reads SATURATION and STATUS in turn through these, so the
    # record before them is given and 0 is expected after them.

    def polled(self, command):
        if self.busy_kind is not None:
            raise CaseError(f"{command} while a command may be pending")
        self.emit(f"{command} {self.block.saturation():08X}")

    def clear_polled(self):
        self.polled("clear_polled")
        if self.block.write(pec.ADDRESS_CLEAR, 0) != pec.OKAY:
            raise CaseError("CLEAR would be refused")

    def core_reset_polled(self):
        self.polled("core_reset_polled")
        self.block.core_reset()

    def fabric_reset_read(self):
        self.block.fabric_reset()
        self.block.done_count = 0
        self.reset_read("fabric_reset_read")

    # commands

    def clear(self):
        self.write(pec.ADDRESS_CLEAR, 0, pec.OKAY)
        self.wait_idle()

    def configure(self, **fields):
        writes = {}
        for name, value in fields.items():
            if name in FIELD_ADDRESSES:
                writes[FIELD_ADDRESSES[name]] = value
            elif name == "shifts":
                level_shift, decay_shift = value
                writes[pec.ADDRESS_SHIFTS] = level_shift | decay_shift << 8
            elif name == "density":
                for n, threshold in enumerate(value):
                    writes[pec.ADDRESS_DENSITY + 4 * n] = threshold
            elif name == "weights":
                padded = list(value) + [0] * (12 - len(value))
                for n in range(3):
                    word = sum(padded[4 * n + byte] << (8 * byte) for byte in range(4))
                    writes[pec.ADDRESS_WEIGHT + 4 * n] = word
            else:
                raise CaseError(f"unknown field {name}")
        for address, data in writes.items():
            self.write(address, data, pec.OKAY)

    def stage(self, entries):
        for n, word in enumerate(pec.table_words(entries)):
            if self.block.values[pec.ADDRESS_TABLE + 4 * n] != word:
                self.write(pec.ADDRESS_TABLE + 4 * n, word, pec.OKAY)

    def commit(self, level, mask, entries, extra=0):
        self.stage(entries)
        self.write(pec.ADDRESS_COMMIT, level | mask << 8 | extra, pec.OKAY)
        self.wait_idle()

    def load_table(self, table, mask=0xF):
        for level in range(pec.LEVELS):
            self.commit(level, mask, table[level])

    def check_status(self):
        self.read(pec.ADDRESS_STATUS)

    # jobs

    def run(self, images, measure=False, core_reset_after=None, fabric_reset_after=None,
            trace=None):
        if self.busy_kind is not None:
            raise CaseError("run while a command may be pending")
        if self.block.write(pec.ADDRESS_START, 0) != pec.OKAY:
            raise CaseError("START would be refused")
        beats = np.concatenate([pec.image_to_stream(image) for image in images])
        done_before = self.block.done_count
        record_before = self.block.saturation()
        config, output = self.block.run_job(beats, trace)

        weights = ", ".join(str(w) for w in config.weights[:self.block.core.taps])
        self.comment(f"job R = {config.rows}, P = {config.passes}, EDGE = {config.edge}, "
                     f"LEVEL_SHIFT = {config.level_shift}, DECAY_SHIFT = {config.decay_shift}, "
                     f"weights {weights}")
        if self.eco:
            self.emit(f"saturation {record_before:08X} {self.block.saturation():08X}")
        if measure:
            self.emit("measure")
        if core_reset_after is not None:
            self.emit(f"core_reset_after {core_reset_after}")
        if fabric_reset_after is not None:
            self.emit(f"fabric_reset_after {fabric_reset_after}")

        per_pass = config.beats_per_pass
        for command, label, stream in (("in", "input", beats), ("out", "expected output", output)):
            text = pec.beats_to_hex(stream)
            for pass_index in range(config.passes):
                self.emit(f"# {label}, pass {pass_index}")
                first = pass_index * per_pass
                self.lines.extend(f"{command} {beat}" for beat in text[first:first + per_pass])
        self.emit("run")

        self.input_beats += len(beats)
        if core_reset_after is not None:
            if not 0 < core_reset_after < len(output):
                raise CaseError("core reset must fall inside the job")
            self.block.done_count = done_before
            self.block.core_reset()
            self.simulated_beats += core_reset_after + 100
        else:
            self.simulated_beats += len(beats)
        if fabric_reset_after is not None:
            if not 0 < fabric_reset_after < len(output):
                raise CaseError("fabric reset must fall inside the job")
            self.block.fabric_reset()
        return config, beats, output


def levels_seen(trace, minimum=1):
    return int((trace.lookups.sum(axis=0) >= minimum).sum())


def changed_beats(first, second):
    differ = (first != second).any(axis=2)
    return int(differ.any(axis=1).sum()), [int(count) for count in differ.sum(axis=0)]


# =============================================================================
# Model variants for case sensitivity
# =============================================================================

def last_tiles_of_spans(lane):
    return np.arange(3, 16, 4) if lane % 2 == 0 else np.arange(0, 16, 4)


def first_tiles_of_spans(lane):
    return np.arange(0, 16, 4) if lane % 2 == 0 else np.arange(3, 16, 4)


def span_mask(select):
    mask = np.zeros((pec.LANES, pec.TILE_COLUMNS), dtype=bool)
    for lane in range(pec.LANES):
        mask[lane, select(lane)] = True
    return mask


class VariantModel(pec.PecModel):
    def __init__(self, source):
        super().__init__(source.taps, source.eco)
        self.tables = source.tables.copy()
        self.table_valid = source.table_valid.copy()
        self.heat = source.heat.copy()
        self.row = 0


# tap words read early: row y misses row y-1 in each span's last tile

class LateDoseModel(VariantModel):
    def __init__(self, source):
        super().__init__(source)
        self.held = None
        self.late = span_mask(last_tiles_of_spans)

    def accumulate(self, config, tile_row, tile_doses):
        if self.held is not None:
            super().accumulate(config, *self.held)
        super().accumulate(config, tile_row, np.where(self.late, 0, tile_doses))
        self.held = (tile_row, np.where(self.late, tile_doses, 0))

    def decay(self, config):
        super().accumulate(config, *self.held)
        self.held = None
        super().decay(config)


# decay races the last row of each tile row and loses its doses

class LostDoseModel(VariantModel):
    def accumulate(self, config, tile_row, tile_doses):
        if self.row % pec.TILE != pec.TILE - 1:
            super().accumulate(config, tile_row, tile_doses)
        self.row += 1


# row y sees its own dose in each span's first tile

class EarlyDoseModel(VariantModel):
    def __init__(self, source, doses):
        super().__init__(source)
        self.doses = doses
        self.early = span_mask(first_tiles_of_spans)

    def tile_levels(self, config, tile_row):
        saved = self.heat[:, tile_row, :].copy()
        self.heat[:, tile_row, :] += np.where(self.early, self.doses[self.row], 0)
        levels = super().tile_levels(config, tile_row)
        self.heat[:, tile_row, :] = saved
        self.row += 1
        return levels


# apply stages that round otherwise than the ECO revision

class TruncatingModel(VariantModel):
    def apply(self, pixels, shifts, edge):
        return pec.apply_shift(pixels, shifts, edge)


class WrappingRoundModel(VariantModel):
    def apply(self, pixels, shifts, edge):
        wrapped = (np.asarray(shifts, dtype=np.int32) + 4 + 128) % 256 - 128
        return np.where(edge, np.clip(np.asarray(pixels) + (wrapped >> 3), 0, pec.PIXEL_MAX), pixels)


class HalfDownModel(VariantModel):
    def apply(self, pixels, shifts, edge):
        whole = (np.asarray(shifts, dtype=np.int32) + 3) >> 3
        return np.where(edge, np.clip(np.asarray(pixels) + whole, 0, pec.PIXEL_MAX), pixels)


class HalfAwayModel(VariantModel):
    def apply(self, pixels, shifts, edge):
        shifts = np.asarray(shifts, dtype=np.int32)
        whole = np.sign(shifts) * ((np.abs(shifts) + 4) >> 3)
        return np.where(edge, np.clip(np.asarray(pixels) + whole, 0, pec.PIXEL_MAX), pixels)


# heat that wraps at 16 bits instead of saturating

class WrappingHeatModel(VariantModel):
    def accumulate(self, config, tile_row, tile_doses):
        self.heat[:, tile_row, :] = (self.heat[:, tile_row, :] + tile_doses) & 0xFFFF


# =============================================================================
# Cases
# =============================================================================

def case_workload(eco=False):
    case = Case("workload", "Sustained workload at full rate: R = 64, P = 4, throughput figure", 101, eco)
    rng = case.rng
    case.clear()
    case.check_status()

    case.comment("dose table, all 64 levels, every lane")
    case.load_table(ramp_table(rng))

    case.comment("configuration")
    case.configure(rows=64, passes=4, edge=20, density=(60, 140, 230, 330, 430, 540, 660),
                   weights=(20, 6, 6, 5, 5), shifts=(13, 3))

    base = scene(rng, 64, 150, noise_regions=6)
    images = [base]
    for _ in range(3):
        images.append(jitter(rng, images[-1]))
    trace = pec.Trace()
    case.run(images, measure=True, trace=trace)
    case.check_status()

    seen = levels_seen(trace, 20)
    if seen < 60:
        raise CaseError(f"workload visits only {seen} levels")
    case.note(f"levels with 20 or more edge lookups: {seen} of 64, heat peak {trace.heat_peak}")
    return case


def case_gaps(eco=False):
    case = Case("gaps", "Job for random gaps on pix_in_valid and drops of pix_out_ready", 102, eco)
    rng = case.rng
    case.clear()
    case.load_table(ramp_table(rng, start=60))
    case.configure(rows=64, passes=2, edge=16, density=(80, 160, 240, 320, 420, 520, 640),
                   weights=(18, 7, 5, 4, 6), shifts=(12, 2))

    images = [scene(rng, 64, 140), scene(rng, 64, 140)]
    for image in images:
        # features across row ends, stripe ends and the pass boundary
        for x in (0, 252, 508, 764, 1016):
            draw_noise(image, rng, 0, x, 64, 8, 0, 31)
        draw_noise(image, rng, 0, 0, 2, pec.COLUMNS, 0, 31)
        draw_noise(image, rng, 62, 0, 2, pec.COLUMNS, 0, 31)
    trace = pec.Trace()
    case.run(images, trace=trace)
    case.check_status()
    case.note(f"levels seen: {levels_seen(trace)}")
    return case


def case_r512(eco=False):
    case = Case("r512", "Tallest field: R = 512, P = 1", 103, eco)
    rng = case.rng
    case.clear()
    case.load_table(ramp_table(rng, start=64))

    case.comment("ROWS is not read back, because 512 needs bit 9")
    case.configure(rows=512, passes=1, edge=24, density=(70, 150, 240, 340, 440, 550, 670),
                   weights=(24, 8, 8, 10, 10), shifts=(12, 3))
    image = scene(rng, 512, 1100, noise_regions=24)
    trace = pec.Trace()
    case.run([image], trace=trace)
    case.check_status()
    case.note(f"levels seen: {levels_seen(trace)}, heat peak {trace.heat_peak}")
    if eco:
        worked_saturation_job(case)
    return case


def case_tables(eco=False):
    case = Case("tables", "Table commits with lane masks; every lane uses its own table", 104, eco)
    rng = case.rng
    case.clear()

    case.comment("base table in every lane")
    base = ramp_table(rng, start=50)
    case.load_table(base)

    overrides = [
        (10, 0x1), (10, 0x2), (10, 0xC), (10, 0x8),
        (20, 0x0),
        (30, 0xF), (30, 0x5),
        (63, 0xA),
        (0, 0x4),
        (45, 0x9), (45, 0x6),
    ]
    expected = base[None, :, :].repeat(pec.LANES, axis=0)
    for level, mask in overrides:
        entries = random_entries(rng)
        extra = 0xA5A5F0C0 if level == 63 else 0
        note = ", with unused COMMIT bits set" if extra else ""
        case.comment(f"level {level}, lane mask {mask:X}{note}")
        case.commit(level, mask, entries, extra)
        for lane in range(pec.LANES):
            if mask >> lane & 1:
                expected[lane, level] = entries
    if not (case.block.core.tables == expected).all():
        raise CaseError("table bookkeeping differs from the model")

    case.configure(rows=64, passes=1, edge=10, density=(50, 120, 200, 290, 390, 500, 620),
                   weights=(40, 12, 12, 8, 8), shifts=(11, 3))
    image = scene(rng, 64, 160, noise_regions=12, bright=(14, 31))
    trace = pec.Trace()
    case.run([image], trace=trace)
    case.check_status()

    for level, mask in overrides:
        for lane in range(pec.LANES):
            if trace.lookups[lane, level] < 20:
                raise CaseError(f"lane {lane} looks up level {level} only "
                                f"{trace.lookups[lane, level]} times")
    visits = ", ".join(f"{level}: {int(trace.lookups[:, level].min())}"
                       for level in sorted({level for level, _ in overrides}))
    case.note(f"fewest edge lookups of an overridden level in any lane: {visits}")
    return case


def case_regs(eco=False):
    case = Case("regs", "Register file: reset values, fields, ERROR rules, back-to-back rules", 105, eco)
    rng = case.rng
    block = case.block

    case.comment("reset values, read before any write")
    case.read(pec.ADDRESS_ID, case.block.id_value())
    for address in pec.COMMANDS:
        case.read(address, 0)
    case.read_registers()
    case.wait_idle()
    case.check_status()

    case.comment("fields of every RW register")
    for address in sorted(block.registers):
        # Bit 9 of ROWS is never written, so a 9-bit and a 10-bit field read back alike.
        keep = 0xFFFFFDFF if address == pec.ADDRESS_ROWS else 0xFFFFFFFF
        ones, pattern = keep, int(rng.integers(0, 1 << 32)) & keep
        for data in (ones, 0, pattern):
            case.write(address, data, pec.OKAY)
            case.read(address)

    case.comment("unmapped addresses")
    for address in (0x14, 0x18, 0x1C, 0x4C, 0x5C, 0x80, 0x9C, 0xC4, 0xFC):
        if block.mapped(address):
            continue
        case.read(address)
        case.write(address, 0xFFFFFFFF, pec.ERROR)

    case.comment("writes to read-only registers")
    case.write(pec.ADDRESS_ID, 0, pec.ERROR)
    case.write(pec.ADDRESS_STATUS, 0xFFFFFFFF, pec.ERROR)
    if eco:
        case.read(pec.ADDRESS_SATURATION, 0)
        case.write(pec.ADDRESS_SATURATION, 0xFFFFFFFF, pec.ERROR)
        case.read(pec.ADDRESS_SATURATION, 0)
    case.read(pec.ADDRESS_ID, case.block.id_value())
    case.check_status()

    case.comment("START with R or P out of range")
    case.configure(passes=1)
    for rows in (16, 48, 65, 72, 0x1F8, 0x1FF):
        case.write(pec.ADDRESS_ROWS, rows, pec.OKAY)
        case.write(pec.ADDRESS_START, 0, pec.ERROR)
    case.write(pec.ADDRESS_ROWS, 64, pec.OKAY)
    case.write(pec.ADDRESS_PASSES, 0, pec.OKAY)
    case.write(pec.ADDRESS_START, 0, pec.ERROR)
    case.write(pec.ADDRESS_PASSES, 1, pec.OKAY)
    case.check_status()

    case.comment("START judged against R and P written in the transfer before")
    case.write(pec.ADDRESS_ROWS, 0x41, pec.OKAY)
    case.write(pec.ADDRESS_START, 0, pec.ERROR, b2b=True)
    case.write(pec.ADDRESS_ROWS, 0x40, pec.OKAY)
    case.write(pec.ADDRESS_PASSES, 0, pec.OKAY)
    case.write(pec.ADDRESS_START, 0, pec.ERROR, b2b=True)
    case.write(pec.ADDRESS_PASSES, 1, pec.OKAY)

    case.comment("writes while a clear is pending")
    writable = [pec.ADDRESS_START, pec.ADDRESS_CLEAR, pec.ADDRESS_COMMIT] + sorted(block.registers)
    for first in range(0, len(writable), 5):
        case.write(pec.ADDRESS_CLEAR, 0, pec.OKAY)
        case.read(pec.ADDRESS_STATUS)
        for address in writable[first:first + 5]:
            case.write(address, 0x5A5A5A5A, pec.ERROR)
        case.wait_idle()
        case.check_status()
    case.read_registers()

    case.comment("configuration write right after a command")
    case.write(pec.ADDRESS_CLEAR, 0, pec.OKAY)
    case.write(pec.ADDRESS_EDGE, 0x11, pec.ERROR, b2b=True)
    case.read(pec.ADDRESS_EDGE)
    case.wait_idle()

    case.comment("level 0 word X in every lane, then a TABLE write right after the COMMIT")
    word_x = permutation_entries(rng)
    case.stage(word_x)
    case.write(pec.ADDRESS_COMMIT, 0x0F00, pec.OKAY)
    case.write(pec.ADDRESS_TABLE, 0x7F7F7F7F, pec.ERROR, b2b=True)
    case.wait_idle()
    case.read(pec.ADDRESS_TABLE)

    case.comment("two commands back to back; the refused COMMIT would write another word")
    case.stage(permutation_entries(rng))
    case.write(pec.ADDRESS_CLEAR, 0, pec.OKAY)
    case.write(pec.ADDRESS_COMMIT, 0x0F00, pec.ERROR, b2b=True)
    case.write(pec.ADDRESS_CLEAR, 0, pec.ERROR, b2b=True)
    case.write(pec.ADDRESS_START, 0, pec.ERROR, b2b=True)
    case.wait_idle()
    case.check_status()
    case.write(pec.ADDRESS_COMMIT, 0x0F01, pec.OKAY)
    case.write(pec.ADDRESS_CLEAR, 0, pec.ERROR, b2b=True)
    case.wait_idle()
    case.check_status()

    case.comment("weights of taps that are not built")
    for n in range(3):
        case.write(pec.ADDRESS_WEIGHT + 4 * n, 0xFFFFFFFF, pec.OKAY)
        case.read(pec.ADDRESS_WEIGHT + 4 * n)

    case.comment("small job on level 0, which must hold word X in every lane")
    case.configure(rows=64, passes=1, edge=12, weights=(0,) * 9, shifts=(0, 3),
                   density=(40, 110, 190, 280, 380, 490, 610))
    case.clear()
    if not (block.core.tables[:, 0] == word_x).all():
        raise CaseError("level 0 does not hold word X")
    case.run([scene(rng, 64, 140, noise_regions=10)])
    case.check_status()
    case.read_registers()
    return case


def case_core_reset(eco=False):
    case = Case("core_reset", "Core reset in mid-job, then clear and a new job", 106, eco)
    rng = case.rng
    case.clear()
    case.load_table(ramp_table(rng, start=58))

    case.configure(rows=64, passes=2, edge=18, weights=(22, 6, 6, 6, 6), shifts=(13, 2))
    first = scene(rng, 64, 150)
    case.comment("reset in pass 1, once pass 0 has been counted in STATUS")
    case.run([first, jitter(rng, first)], core_reset_after=3000)

    # The register reads also give core_reset time to clear before the CLEAR below.
    case.comment("fabric registers keep their values, the START is dropped")
    case.read_registers()
    case.check_status()

    case.comment("heat is undefined until this clear")
    case.clear()
    case.check_status()
    case.configure(passes=1, edge=26, weights=(16, 9, 3, 7, 5), shifts=(12, 4),
                   density=(90, 180, 260, 350, 450, 560, 690))
    trace = pec.Trace()
    case.run([scene(rng, 64, 150)], trace=trace)
    case.check_status()
    case.note(f"levels seen after the reset: {levels_seen(trace)}")
    return case


def case_fabric_reset(eco=False):
    case = Case("fabric_reset", "Fabric reset in mid-job; the job completes, registers reset", 107, eco)
    rng = case.rng
    case.clear()
    case.load_table(ramp_table(rng, start=62))

    case.configure(rows=80, passes=1, edge=22, weights=(20, 6, 6, 12, 12), shifts=(12, 3))
    case.run([scene(rng, 80, 180)], fabric_reset_after=1200)

    case.comment("registers at reset values, heat and tables kept")
    case.check_status()
    case.read(pec.ADDRESS_ID, case.block.id_value())
    case.read_registers()

    case.comment("new configuration; the decay of R = 64 leaves tile row 4 alone")
    case.commit(5, 0x3, random_entries(rng))
    case.configure(edge=30, weights=(18, 5, 7, 9, 11), shifts=(12, 1),
                   density=(120, 200, 280, 360, 440, 520, 600))
    case.run([scene(rng, 64, 150)])
    case.check_status()

    case.comment("tile row 4 is read again through the S tap of tile row 3")
    before = copy.deepcopy(case.block.core)
    case.configure(rows=80, edge=20, weights=(20, 4, 4, 12, 30), shifts=(12, 2))
    image = scene(rng, 80, 180)
    config, beats, output = case.run([image])
    case.check_status()

    decayed = copy.deepcopy(before)
    decayed.heat[:, 4:, :] -= decayed.heat[:, 4:, :] >> 1
    changed, _ = changed_beats(output, decayed.run_job(config, beats))
    if changed < 50:
        raise CaseError(f"decay outside the field changes only {changed} beats")
    case.note(f"a decay of tile rows outside the field would change {changed} output beats")
    return case


def saturation_field(rng, heavy):
    image = blank(64)
    for lane in range(pec.LANES):
        for tile_row in range(4):
            for tile_column in range(pec.TILE_COLUMNS):
                top, left = 16 * tile_row, 256 * lane + 16 * tile_column
                if heavy[lane, tile_row, tile_column]:
                    image[top:top + 16, left:left + 16] = 31
                    mid = left + 8 * np.repeat([0, 1], 16).reshape(2, 16).T + \
                        rng.integers(0, 8, size=(16, 2))
                    for row in range(16):
                        image[top + row, mid[row]] = 16
                else:
                    image[top:top + 16, left:left + 16] = rng.integers(0, 3, size=(16, 16))
    return image


def case_saturation(eco=False):
    case = Case("saturation", "Heat saturated at 65,535, levels at 63, apply clamped at 0 and 31", 108, eco)
    rng = case.rng
    case.clear()

    case.comment("bins 0 and 1 push to 0, bins 2 to 6 push to 31, bin 7 follows the level")
    table = np.zeros((pec.LEVELS, pec.ENTRIES), dtype=np.int8)
    for level in range(pec.LEVELS):
        table[level, 0:8] = rng.integers(-128, -71, size=8)
        table[level, 8:28] = rng.integers(0, 128, size=20)
        table[level, 28:32] = 8 * (level % 16) + rng.integers(0, 8, size=4)
    case.load_table(table)

    heavy = rng.random((pec.LANES, 4, pec.TILE_COLUMNS)) < 0.7
    for lane in range(pec.LANES):
        column = 2 + 4 * lane
        heavy[lane, 0:4, column - 1:column + 2] = False
        heavy[lane, 1, column] = True

    case.comment("taps 5 to 8 get weight 255 too and must not count")
    case.configure(rows=64, passes=9, edge=0, weights=(255,) * 9, shifts=(18, 15),
                   density=(100, 200, 300, 400, 500, 600, 700))
    for n in range(3):
        case.read(pec.ADDRESS_WEIGHT + 4 * n)

    images = [saturation_field(rng, heavy) for _ in range(9)]
    before = copy.deepcopy(case.block.core)
    trace = pec.Trace()
    config, beats, output = case.run(images, trace=trace)
    case.check_status()

    saturated = int((trace.levels[-1][2] == 63).sum())
    if trace.heat_peak != pec.HEAT_MAX or saturated == 0:
        raise CaseError("heat or level does not saturate")
    changed, _ = changed_beats(output, WrappingHeatModel(before).run_job(config, beats))
    case.note(f"tiles at level 63 in the last row: {saturated}; "
              f"heat that wraps instead of saturating would change {changed} beats")
    if eco:
        record_jobs(case)
    return case


MOTIFS = [
    np.array([[1]]),
    np.array([[0, 1], [1, 0]]),
    np.array([[1, 1], [1, 1]]),
    np.array([[0, 1, 0], [1, 1, 1], [0, 1, 0]]),
    np.array([[1, 0, 0], [0, 1, 0], [0, 0, 1]]),
    np.array([[0, 0, 1], [0, 1, 0], [1, 0, 0]]),
    np.array([[1, 0, 1], [0, 1, 0], [1, 0, 1]]),
    np.array([[1, 1, 1], [0, 0, 0], [1, 1, 1]]),
    np.array([[1, 1, 0], [1, 0, 0], [0, 0, 0]]),
    np.array([[1, 0], [1, 0], [1, 0]]),
]


def edge_field(rng):
    image = blank(64)

    # motifs for orientation ties on a flat background
    for top in range(3, 60, 7):
        for left in range(3, pec.COLUMNS - 6, 9):
            motif = MOTIFS[int(rng.integers(len(MOTIFS)))]
            value = int(rng.integers(1, 32))
            y0, x0 = top + int(rng.integers(0, 2)), left + int(rng.integers(0, 2))
            image[y0:y0 + motif.shape[0], x0:x0 + motif.shape[1]] = motif * value

    # flat plateaus and steps
    for left in (96, 352, 608, 864):
        draw_rect(image, 20, left, 24, 40, int(rng.integers(10, 32)))
        draw_rect(image, 20, left + 40, 24, 40, int(rng.integers(0, 10)))

    # random pixels on the field edges and the stripe edges
    for x in (0, 252, 508, 764, 1020):
        draw_noise(image, rng, 0, x, 64, 4, 0, 31)
    draw_noise(image, rng, 0, 0, 2, pec.COLUMNS, 0, 31)
    draw_noise(image, rng, 62, 0, 2, pec.COLUMNS, 0, 31)
    return image


def tie_counts(image):
    magnitudes = np.abs(pec.gradients(image))
    magnitude = magnitudes.max(axis=0)
    tied = ((magnitudes == magnitude) & (magnitude > 0)).sum(axis=0) >= 2
    direction = np.argmax(magnitudes == magnitude, axis=0)
    return [int((tied & (direction == d)).sum()) for d in range(4)], int((magnitude == 0).sum())


def case_edges(eco=False):
    case = Case("edges", "Field and stripe edges, orientation ties, EDGE 0 and 127", 109, eco)
    rng = case.rng
    case.clear()

    case.comment("level 0 only: every bin and direction has its own shift")
    case.commit(0, 0xF, permutation_entries(rng))

    case.comment("every pixel is an edge; density thresholds out of order")
    case.configure(rows=64, passes=1, edge=0, weights=(0,) * 9,
                   density=(300, 50, 775, 0, 1023, 200, 200))
    image = edge_field(rng)
    case.run([image])
    case.check_status()
    ties, flat = tie_counts(image)
    if min(ties[:3]) < 20:
        raise CaseError(f"too few ties: {ties}")
    case.note(f"tied pixels won by directions 0, 1 and 2: {ties[:3]}, flat pixels {flat}")

    case.comment("no pixel is an edge; output equals input")
    case.configure(edge=127, weights=(10, 10, 10, 10, 10), shifts=(0, 3),
                   density=(100, 200, 300, 400, 500, 600, 700))
    image = scene(rng, 64, 120)
    draw_noise(image, rng, 0, 0, 64, 4, 0, 31)
    _, beats, output = case.run([image])
    if not (beats == output).all():
        raise CaseError("EDGE 127 changed a pixel")
    case.check_status()
    if eco:
        rounding_jobs(case)
    return case


# =============================================================================
# Rounding of the ECO revision
# =============================================================================

ROUNDING_SHIFTS = np.arange(-128, 128)
ROUNDING_PASSES = (2, 4)


# pixels and selected shifts by lane and slot

def rounding_hits(image, thresholds, entries):
    rows = image.shape[0]
    _, direction = pec.magnitude_direction(image)
    shifts = entries[4 * pec.density_bins(image, thresholds) + direction]
    pixels = image.reshape(rows, pec.LANES, pec.STRIPE // pec.GROUP, pec.GROUP)
    shifts = shifts.reshape(pixels.shape)
    return pixels.transpose(1, 3, 0, 2).reshape(pec.LANES, pec.GROUP, -1), \
        shifts.transpose(1, 3, 0, 2).reshape(pec.LANES, pec.GROUP, -1)


# Whole-field noise with density bins at the quantiles of its own 5 x 5 sums,
# so every entry of the word is selected in every lane and pixel slot. Eight
# words hold the 256 shifts. Each job takes passes until every (p, s) pair of
# its word has been applied in every pixel slot, counted over the four lanes,
# which are copies of one partition.

def rounding_images(rng):
    images = []
    seen = np.zeros((pec.GROUP, pec.PIXEL_MAX + 1, pec.ENTRIES), dtype=bool)
    while len(images) < ROUNDING_PASSES[1]:
        images.append(rng.integers(0, 32, size=(64, pec.COLUMNS)))
        sums = pec.density(images[0])
        thresholds = tuple(int(np.quantile(sums, q / 8)) for q in range(1, 8))
        pixels, selected = rounding_hits(images[-1], thresholds, np.arange(pec.ENTRIES))
        slot = np.indices(pixels.shape)[1]
        seen[slot, pixels, selected] = True
        if len(images) >= ROUNDING_PASSES[0] and seen.all():
            return images, thresholds
    raise CaseError("a rounding job leaves (p, s) pairs out after its last pass")


def rounding_jobs(case):
    rng = case.rng
    chunks = rng.permutation(ROUNDING_SHIFTS).reshape(-1, pec.ENTRIES)
    pairs = np.zeros((pec.LANES, pec.GROUP, pec.PIXEL_MAX + 1, len(ROUNDING_SHIFTS)), dtype=np.int64)
    variants = {"truncation": TruncatingModel, "a wrapped s + 4": WrappingRoundModel,
                "halves rounded down": HalfDownModel, "halves rounded away from 0": HalfAwayModel}
    changed = {name: np.zeros((pec.LANES, pec.GROUP), dtype=np.int64) for name in variants}

    for job, chunk in enumerate(chunks):
        entries = chunk.astype(np.int8)
        case.comment(f"ECO 1 rounding, shift set {job + 1} of {len(chunks)}, every pixel an edge")
        case.commit(0, 0xF, entries)
        images, thresholds = rounding_images(rng)
        case.configure(rows=64, passes=len(images), edge=0, weights=(0,) * 9,
                       density=thresholds)
        before = copy.deepcopy(case.block.core)
        config, beats, output = case.run(images)
        case.check_status()

        for image in images:
            pixels, shifts = rounding_hits(image, thresholds, entries.astype(np.int32))
            lane, slot, _ = np.indices(pixels.shape)
            np.add.at(pairs, (lane, slot, pixels, shifts + 128), 1)
        for name, variant in variants.items():
            other = variant(before).run_job(config, beats)
            changed[name] += (other != output).sum(axis=0)

    shifts = ROUNDING_SHIFTS[None, :]
    pixels = np.arange(pec.PIXEL_MAX + 1)[:, None]
    total = pixels + pec.round_shift(shifts)
    missing = int((pairs.sum(axis=0) == 0).sum())
    if missing:
        raise CaseError(f"{missing} (slot, p, s) triples are never applied")
    per_slot = pairs.sum(axis=2)
    fewest_shift = int(per_slot.min())
    fewest_clamp_low = int((pairs * (total < 0)).sum(axis=(2, 3)).min())
    fewest_clamp_high = int((pairs * (total > pec.PIXEL_MAX)).sum(axis=(2, 3)).min())
    fewest_full = int((pairs * ((shifts >= 124) & (pixels <= 15))).sum(axis=(2, 3)).min())
    fewest_pairs = int((pairs > 0).sum(axis=(2, 3)).min())
    if min(fewest_shift, fewest_clamp_low, fewest_clamp_high, fewest_full) < 1:
        raise CaseError(f"a lane and slot misses a shift ({fewest_shift}), a clamp "
                        f"({fewest_clamp_low}, {fewest_clamp_high}) or r = 16 ({fewest_full})")
    for name, count in changed.items():
        if count.min() < 20:
            raise CaseError(f"{name} changes only {count.min()} pixels of one lane and slot")
    case.note(f"every (p, s) pair of 32 x 256 in every pixel slot; one lane and slot alone "
              f"holds at least {fewest_pairs} of the 8,192 pairs")
    case.note(f"fewest hits in one lane and slot: each shift {fewest_shift}, clamp at 0 "
              f"{fewest_clamp_low}, at 31 {fewest_clamp_high}, r = 16 below 31 {fewest_full}")
    case.note("fewest changed pixels in one lane and slot: " +
              ", ".join(f"{name} {int(count.min())}" for name, count in changed.items()))


def heat_rule_field(rng, pass_index):
    image = blank(64)
    draw_noise(image, rng, 0, 0, 64, pec.COLUMNS, 0, 3)
    image[rng.random(image.shape) < 0.7] = 0

    # last row of every tile row, gray lookups in the row below
    for row in range(15, 64, 16):
        image[row, :] = 31
        if row + 1 < 64:
            image[row + 1, :] = rng.integers(8, 23, size=pec.COLUMNS)

    # first and last tiles of word spans, gray lookups of them and their neighbours below
    for row in (2 + pass_index, 6, 9, 12 - pass_index, 20, 26, 37, 43, 50, 57):
        for lane in range(pec.LANES):
            for span in range(4):
                for column in (4 * span, 4 * span + 3):
                    if rng.random() < 0.6:
                        left = 256 * lane + 16 * column
                        image[row, left:left + 16] = int(rng.integers(24, 32))
                        y0, y1, x0, x1 = clip_box(image, row + 1, row + 2, left - 16, left + 32)
                        image[y0:y1, x0:x1] = rng.integers(8, 23, size=(y1 - y0, x1 - x0))
    return image


def case_heat_rule(eco=False):
    case = Case("heat_rule", "Heat rule at tile-row ends and word-span ends, both lane directions", 110, eco)
    rng = case.rng
    case.clear()
    case.load_table(ramp_table(rng, start=40, bin_step=8, slope=(2.0, 4.0)))

    case.comment("distinct weights, so a dose counted in the wrong tap shows")
    case.configure(rows=64, passes=2, edge=12, weights=(6, 2, 3, 4, 5), shifts=(9, 1),
                   density=(30, 80, 140, 210, 290, 380, 480))
    images = [heat_rule_field(rng, 0), heat_rule_field(rng, 1)]
    before = copy.deepcopy(case.block.core)
    trace = pec.Trace()
    config, beats, output = case.run(images, trace=trace)
    case.check_status()

    levels = np.array([level for _, _, level in trace.levels])
    saturated = float((levels == 63).mean())
    if saturated > 0.05:
        raise CaseError(f"{saturated:.0%} of the levels are saturated")

    variants = {
        "late span-end dose": LateDoseModel(before),
        "lost tile-row-end dose": LostDoseModel(before),
        "early span-start dose": EarlyDoseModel(before, trace.doses),
    }
    for name, model in variants.items():
        changed, per_lane = changed_beats(output, model.run_job(config, beats))
        if changed < 400 or min(per_lane) < 200:
            raise CaseError(f"{name} changes too little: {changed} beats, per lane {per_lane}")
        case.note(f"{name} would change {changed} beats, per lane {per_lane}")
    case.note(f"levels seen {levels_seen(trace)}, saturated {saturated:.1%}")
    return case


def fine_field(rng, rows):
    image = blank(rows)
    for _ in range(40):
        top = int(rng.integers(0, rows - 8))
        left = int(rng.integers(0, pec.COLUMNS - 24))
        draw_noise(image, rng, top, left, int(rng.integers(2, 8)), int(rng.integers(4, 24)), 0, 2)
    return image


def case_fine_levels(eco=False):
    case = Case("fine_levels", "Small heat at unit scale, so every heat bit of every weight bit moves a level", 111, eco)
    rng = case.rng
    case.clear()
    case.load_table(ramp_table(rng, start=40))

    # With every weight 2^k and LEVEL_SHIFT k, the level is the sum of the
    # three taps' heat, whichever weight bit carries it.
    seen = 0
    peak = 0
    for bit in range(8):
        case.comment(f"weights 2^{bit}, LEVEL_SHIFT {bit}")
        case.configure(rows=64, passes=1, edge=1, density=(1, 3, 6, 10, 15, 21, 28),
                       weights=(1 << bit,) * 3, shifts=(bit, 1))
        trace = pec.Trace()
        case.run([fine_field(rng, 64)], trace=trace)
        seen = max(seen, levels_seen(trace))
        peak = max(peak, trace.heat_peak)
    case.check_status()

    if seen < 24:
        raise CaseError(f"fine_levels visits only {seen} levels")
    case.note(f"levels seen in one job: {seen}, heat peak {peak}")
    return case


# =============================================================================
# Saturation record of the ECO revision
# =============================================================================

# Full tiles take 496 per row and 7,936 per pass, so with DECAY_SHIFT 15 a
# tile crosses 65,535 in its ninth pass. The rest of the field is light noise.

FULL_TILE  = np.full(pec.TILE, 31)
EARLY_TILE = np.array([31] * 14 + [19, 0])

# The flag crosses to hclk within a few cycles of its dose, so a core reset
# this many output beats later finds it set in SATURATION.
RESET_MARGIN_BEATS = 200


def record_field(rng, tiles):
    image = blank(64)
    draw_noise(image, rng, 0, 0, 64, pec.COLUMNS, 0, 3)
    image[rng.random(image.shape) < 0.8] = 0
    for (lane, tile_row, tile_column), rows in tiles:
        top, left = pec.TILE * tile_row, pec.STRIPE * lane + pec.TILE * tile_column
        image[top:top + pec.TILE, left:left + pec.TILE] = rows[:, None]
    return image


def tile_index(lane, tile_row, tile_column):
    return lane << 9 | tile_row << 4 | tile_column


def record_value(tile):
    return 1 | tile << pec.SATURATION_TILE_SHIFT


def first_saturation_beat(case, config, images):
    trace = pec.Trace()
    copy.deepcopy(case.block.core).run_job(config, np.concatenate(
        [pec.image_to_stream(image) for image in images]), trace)
    pass_index, row, beat, _, _ = trace.saturations[0]
    return (pass_index * config.rows + row) * pec.GROUPS + beat


def record_jobs(case):
    rng = case.rng
    block = case.block
    first = block.saturation()
    if not first & 1:
        raise CaseError("the saturation job leaves no record")

    case.comment("ECO 2: record of the job above, kept through its later passes and decays")
    case.read(pec.ADDRESS_SATURATION, first)
    case.comment("a clear empties the record, with SATURATION read throughout the clear")
    case.clear_polled()
    case.read(pec.ADDRESS_SATURATION, 0)

    # Lanes 1, 2 and 3 reach 65,535 on beat 4 of one row in the middle of
    # pass 8, and lane 0 two beats later. In pass 9 tile (0, 0) of lane 0
    # saturates before them, and the record must keep lane 1's tile.
    case.comment("three lanes saturate on one beat in mid-pass, then another tile first; "
                 "fabric reset in the last pass")
    tie = [(1, 2, 13), (2, 2, 2), (3, 2, 13), (0, 2, 3)]
    early = (0, 0, 0)
    case.configure(rows=64, passes=10, edge=127, shifts=(8, 15))
    images = [record_field(rng, [(tile, FULL_TILE) for tile in tie] + [(early, EARLY_TILE)])
              for _ in range(10)]
    trace = pec.Trace()
    case.run(images, fabric_reset_after=9 * 64 * pec.GROUPS + 600, trace=trace)
    case.check_status()

    events = trace.saturations
    first_event = events[0]
    same_beat = sorted(event[3] for event in events if event[:3] == first_event[:3])
    recorded = tile_index(*tie[0])
    later_in_row = [event for event in events if event[:2] == first_event[:2] and event[3] == 0]
    last_pass = [event for event in events if event[0] == 9]
    if (first_event[0] != 8 or not 16 <= first_event[1] < 48 or same_beat != [1, 2, 3]
            or not later_in_row or later_in_row[0][2] != first_event[2] + 2
            or last_pass[0][4] != tile_index(*early) or block.core.saturated_tile != recorded):
        raise CaseError(f"record job does not saturate as planned: {events[:6]}")
    case.note(f"first saturation: pass {first_event[0]}, row {first_event[1]}, beat {first_event[2]}, "
              f"lanes {same_beat}; record {record_value(recorded):08X}")
    case.read(pec.ADDRESS_SATURATION, record_value(recorded))

    case.comment("idle fabric reset keeps the record, idle core reset clears it")
    case.fabric_reset_read()
    case.core_reset_read()
    case.check_status()
    case.clear()
    case.read(pec.ADDRESS_SATURATION, 0)

    last_dose_job(case)
    case.comment("SATURATION and STATUS read in turn through an idle core reset")
    case.core_reset_polled()
    case.check_status()
    case.clear()
    case.read(pec.ADDRESS_SATURATION, 0)

    case.comment(f"core reset in mid-job, {RESET_MARGIN_BEATS} beats after a tile of lane 3 "
                 "has saturated")
    images = [record_field(rng, [((3, 3, 7), FULL_TILE)]) for _ in range(9)]
    case.configure(rows=64, passes=9, edge=127, shifts=(8, 15))
    crossing = first_saturation_beat(case, case.block.config(), images)
    case.run(images, core_reset_after=crossing + RESET_MARGIN_BEATS)
    case.read(pec.ADDRESS_SATURATION, 0)
    case.check_status()
    case.note(f"core reset {RESET_MARGIN_BEATS} beats after the saturation at output beat {crossing}")

    # The macros still hold the heat of the interrupted job, so tile (3, 3, 7)
    # is at 65,535, and only the disarmed record keeps this job's adds out.
    case.comment("job on the heat left by the core reset, without a clear: weights 0, "
                 "full tiles, the record stays 0")
    case.configure(passes=1, weights=(0,) * 9)
    case.run([record_field(rng, [((3, 3, 7), FULL_TILE), ((1, 0, 15), FULL_TILE)])])
    case.check_status()
    case.read(pec.ADDRESS_SATURATION, 0)
    case.clear()
    case.read(pec.ADDRESS_SATURATION, 0)


# The worked case of the specification: two tiles of the last tile row in
# lanes 2 and 3 saturate on one beat of pass 9, and every field of the index
# that lane 2 leaves is non-zero.

WORKED_TILES = ((2, 31, 10), (3, 31, 5))


def worked_saturation_job(case):
    case.comment("ECO 2 worked case: R = 512, P = 9, lanes 2 and 3 saturate on one beat "
                 "of tile row 31")
    case.clear()
    case.configure(rows=512, passes=9, edge=127, weights=(0,) * 9, shifts=(8, 15))
    image = blank(512)
    for lane, tile_row, tile_column in WORKED_TILES:
        top, left = pec.TILE * tile_row, pec.STRIPE * lane + pec.TILE * tile_column
        image[top:top + pec.TILE, left:left + pec.TILE] = pec.PIXEL_MAX
    trace = pec.Trace()
    case.run([image] * 9, trace=trace)
    case.check_status()
    recorded = tile_index(*WORKED_TILES[0])
    first = trace.saturations[0]
    same_beat = sorted(event[3] for event in trace.saturations if event[:3] == first[:3])
    if first[:3] != (8, 500, 20) or same_beat != [2, 3] or case.block.core.saturated_tile != recorded:
        raise CaseError(f"worked case saturates otherwise: {trace.saturations[:4]}")
    case.read(pec.ADDRESS_SATURATION, record_value(recorded))
    case.note(f"worked case: pass 9, row 500, beat 20, lanes 2 and 3; record {record_value(recorded):08X}")


# The tile of lane 0 at the last tile row and column 15 is filled to 63,484
# in eight passes, and the ninth pass brings it to 65,288 just before the
# last group of the job, whose add of 248 is the only saturating one.

LAST_DOSE_ROWS = 3


def last_dose_job(case):
    rng = case.rng
    tile = (0, 3, 15)
    case.comment("a tile saturates on the last dose of the job, lane 0, beat 31 of the last row")
    case.configure(rows=64, passes=9, edge=127, weights=(0,) * 9, shifts=(8, 15))
    images = [record_field(rng, [(tile, FULL_TILE)]) for _ in range(8)]
    last = record_field(rng, [])
    top, left = 48, pec.STRIPE * tile[0] + pec.TILE * tile[2]
    last[top:top + 16, left:left + 16] = 0
    last[top:top + LAST_DOSE_ROWS, left:left + 16] = 31
    last[top + LAST_DOSE_ROWS, left + 8:left + 16] = 31
    last[63, left:left + 16] = 31
    images.append(last)
    trace = pec.Trace()
    case.run(images, trace=trace)
    case.check_status()
    events = trace.saturations
    expected = (8, 63, pec.GROUPS - 1, 0, tile_index(*tile))
    if events != [expected]:
        raise CaseError(f"last-dose job saturates otherwise: {events[:4]}")
    case.read(pec.ADDRESS_SATURATION, record_value(tile_index(*tile)))
    case.note(f"last-dose job: only saturation {expected}, "
              f"record {record_value(tile_index(*tile)):08X}")


CASES = [
    case_workload,
    case_gaps,
    case_r512,
    case_tables,
    case_regs,
    case_core_reset,
    case_fabric_reset,
    case_saturation,
    case_edges,
    case_heat_rule,
    case_fine_levels,
]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    eco_out = arguments.out / ECO_DIRECTORY
    eco_out.mkdir(parents=True, exist_ok=True)

    started = time.time()
    total_beats = total_simulated = total_bytes = 0
    for eco, directory in ((False, arguments.out), (True, eco_out)):
        for build in CASES:
            name = build.__name__[len("case_"):]
            if arguments.only and name not in arguments.only:
                continue
            case = build(eco)
            path = case.save(directory)
            size = path.stat().st_size
            total_beats += case.input_beats
            total_simulated += case.simulated_beats
            total_bytes += size
            label = f"{ECO_DIRECTORY}/{case.name}" if eco else case.name
            print(f"{label:<18} {case.input_beats:>7} input beats  {size / 1e6:6.2f} MB")
            for note in case.notes:
                print(f"{'':<20}{note}")
    print(f"{'total':<18} {total_beats:>7} input beats  {total_bytes / 1e6:6.2f} MB, "
          f"about {total_simulated} driven, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
