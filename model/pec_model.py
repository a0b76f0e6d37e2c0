# =============================================================================
# pec_model.py
# Bit-exact reference model of Cloquet-PEC
# =============================================================================

from dataclasses import dataclass

import numpy as np

# =============================================================================
# Geometry and limits
# =============================================================================

LANES         = 4
STRIPE        = 256
COLUMNS       = LANES * STRIPE
GROUP         = 8
GROUPS        = STRIPE // GROUP
TILE          = 16
TILE_COLUMNS  = STRIPE // TILE
TILE_ROWS     = 32
LEVELS        = 64
ENTRIES       = 32
PIXEL_MAX     = 31
HEAT_MAX      = 65535
LEVEL_MAX     = 63
TAPS          = 3
BEAT_HEX      = 40

# tap order C, W, E, N, S, NW, NE, SW, SE as (tile row, tile column) offsets
TAP_OFFSETS = (
    (0, 0), (0, -1), (0, 1), (-1, 0), (1, 0),
    (-1, -1), (-1, 1), (1, -1), (1, 1),
)


class ModelError(Exception):
    pass


# =============================================================================
# Job configuration
# =============================================================================

@dataclass
class Config:
    rows:        int   = 64
    passes:      int   = 1
    edge:        int   = 32
    density:     tuple = (100, 200, 300, 400, 500, 600, 700)
    weights:     tuple = (0,) * 9
    level_shift: int   = 8
    decay_shift: int   = 3

    @property
    def tile_rows(self):
        return self.rows // TILE

    @property
    def beats_per_pass(self):
        return self.rows * GROUPS

    def check(self):
        if not (64 <= self.rows <= 512 and self.rows % 16 == 0):
            raise ModelError(f"R = {self.rows} is not 64 to 512 in steps of 16")
        if not 1 <= self.passes <= 255:
            raise ModelError(f"P = {self.passes} is not 1 to 255")
        if not 0 <= self.edge <= 127:
            raise ModelError(f"EDGE = {self.edge} out of range")
        if len(self.density) != 7 or not all(0 <= t <= 1023 for t in self.density):
            raise ModelError("density thresholds must be seven 10-bit values")
        if len(self.weights) != 9 or not all(0 <= w <= 255 for w in self.weights):
            raise ModelError("weights must be nine 8-bit values")
        if not 0 <= self.level_shift <= 31 or not 0 <= self.decay_shift <= 15:
            raise ModelError("shift out of range")


# =============================================================================
# Stream format
# =============================================================================

# stream pixels (rows * 32, 4, 8) and field images (rows, 1024)

def stream_to_image(beats):
    beats = np.asarray(beats, dtype=np.uint8)
    rows = beats.shape[0] // GROUPS
    grouped = beats.reshape(rows, GROUPS, LANES, GROUP).copy()
    grouped[:, :, 1::2, :] = grouped[:, ::-1, 1::2, :]
    return grouped.transpose(0, 2, 1, 3).reshape(rows, COLUMNS)


def image_to_stream(image):
    image = np.asarray(image, dtype=np.uint8)
    rows = image.shape[0]
    grouped = image.reshape(rows, LANES, GROUPS, GROUP).transpose(0, 2, 1, 3).copy()
    grouped[:, :, 1::2, :] = grouped[:, ::-1, 1::2, :]
    return grouped.reshape(rows * GROUPS, LANES, GROUP)


def beats_to_hex(beats):
    beats = np.asarray(beats, dtype=np.uint8).reshape(-1, LANES * GROUP)
    bits = (beats[:, :, None] >> np.arange(5, dtype=np.uint8)) & 1
    bits = bits.reshape(len(beats), LANES * GROUP * 5)[:, ::-1]
    text = np.packbits(bits, axis=1).tobytes().hex().upper()
    return [text[n:n + BEAT_HEX] for n in range(0, len(text), BEAT_HEX)]


def hex_to_beats(lines):
    data = bytes.fromhex("".join(lines))
    bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8)).reshape(-1, 160)[:, ::-1]
    bits = bits.reshape(-1, LANES * GROUP, 5)
    pixels = (bits << np.arange(5, dtype=np.uint8)).sum(axis=2)
    return pixels.astype(np.uint8).reshape(-1, LANES, GROUP)


# =============================================================================
# Pixel function
# =============================================================================

def _window(image, margin):
    padded = np.pad(image.astype(np.int32), margin)
    rows, columns = image.shape

    def at(dy, dx):
        return padded[margin + dy:margin + dy + rows, margin + dx:margin + dx + columns]
    return at


def gradients(image):
    a = _window(image, 1)
    g0 = (a(-1, 1) + 2 * a(0, 1) + a(1, 1)) - (a(-1, -1) + 2 * a(0, -1) + a(1, -1))
    g1 = (a(-1, 0) + 2 * a(-1, 1) + a(0, 1)) - (a(0, -1) + 2 * a(1, -1) + a(1, 0))
    g2 = (a(1, -1) + 2 * a(1, 0) + a(1, 1)) - (a(-1, -1) + 2 * a(-1, 0) + a(-1, 1))
    g3 = (a(-1, 0) + 2 * a(-1, -1) + a(0, -1)) - (a(0, 1) + 2 * a(1, 1) + a(1, 0))
    return np.stack([g0, g1, g2, g3])


def magnitude_direction(image):
    magnitudes = np.abs(gradients(image))
    magnitude = magnitudes.max(axis=0)
    direction = np.argmax(magnitudes == magnitude, axis=0)
    return magnitude, direction


def density(image):
    a = _window(image, 2)
    total = np.zeros(image.shape, dtype=np.int32)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            total += a(dy, dx)
    return total


def density_bins(image, thresholds):
    total = density(image)
    bins = np.zeros(image.shape, dtype=np.int32)
    for threshold in thresholds:
        bins += total >= threshold
    return bins


# rounded shift of the ECO revision, -16 to 16

def round_shift(shifts):
    shifts = np.asarray(shifts, dtype=np.int32)
    return (shifts >> 3) + (shifts >> 2 & 1)


def apply_shift(pixels, shifts, edge, eco=False):
    pixels = np.asarray(pixels, dtype=np.int32)
    shifts = np.asarray(shifts, dtype=np.int32)
    whole = round_shift(shifts) if eco else shifts >> 3
    corrected = np.clip(pixels + whole, 0, PIXEL_MAX)
    return np.where(edge, corrected, pixels)


# eight 32-bit TABLE words and 32 signed 8-bit entries

def table_entries(words):
    return np.array([w & 0xFFFFFFFF for w in words], dtype="<u4").view(np.int8).copy()


def table_words(entries):
    return [int(w) for w in np.asarray(entries, dtype=np.int8).view("<u4")]


# =============================================================================
# Core: tables, heat and jobs
# =============================================================================

class PecModel:
    def __init__(self, taps=TAPS, eco=False):
        self.taps = taps
        self.eco = eco
        self.tables = np.zeros((LANES, LEVELS, ENTRIES), dtype=np.int8)
        self.table_valid = np.zeros((LANES, LEVELS), dtype=bool)
        self.heat = None
        self.saturated = False
        self.saturated_tile = 0

    # table and heat commands

    def commit(self, level, mask, words):
        entries = table_entries(words)
        for lane in range(LANES):
            if mask >> lane & 1:
                self.tables[lane, level] = entries
                self.table_valid[lane, level] = True

    def clear(self):
        self.heat = np.zeros((LANES, TILE_ROWS, TILE_COLUMNS), dtype=np.int64)
        self.clear_record()

    def core_reset(self):
        self.heat = None
        self.clear_record()

    # saturation record of the ECO revision

    def clear_record(self):
        self.saturated = False
        self.saturated_tile = 0

    # Doses are added group by group in stream order, and the lanes of one
    # beat in lane order, so the first crossing found is the one recorded.
    def record_saturation(self, row, group_doses, trace=None):
        tile_row = row // TILE
        heat = self.heat[:, tile_row, :]
        tile_doses = group_doses.reshape(LANES, TILE_COLUMNS, 2).sum(axis=2)
        if not (heat + tile_doses > HEAT_MAX).any():
            return
        running = heat.copy()
        for beat in range(GROUPS):
            for lane in range(LANES):
                group = beat if lane % 2 == 0 else GROUPS - 1 - beat
                column = group // 2
                total = running[lane, column] + group_doses[lane, group]
                if total > HEAT_MAX:
                    tile = lane << 9 | tile_row << 4 | column
                    if trace is not None:
                        trace.saturation(row, beat, lane, tile)
                    if not self.saturated:
                        self.saturated = True
                        self.saturated_tile = tile
                running[lane, column] = min(total, HEAT_MAX)

    def apply(self, pixels, shifts, edge):
        return apply_shift(pixels, shifts, edge, self.eco)

    # level of every tile of one tile row, shape (4, 16)

    def tile_levels(self, config, tile_row):
        last_row = config.tile_rows - 1
        columns = np.arange(TILE_COLUMNS)
        total = np.zeros((LANES, TILE_COLUMNS), dtype=np.int64)
        for tap in range(self.taps):
            weight = config.weights[tap]
            if weight == 0:
                continue
            row_offset, column_offset = TAP_OFFSETS[tap]
            row = min(max(tile_row + row_offset, 0), last_row)
            tap_columns = np.clip(columns + column_offset, 0, TILE_COLUMNS - 1)
            total += weight * self.heat[:, row, tap_columns]
        return np.minimum(total >> config.level_shift, LEVEL_MAX)

    def accumulate(self, config, tile_row, tile_doses):
        heated = self.heat[:, tile_row, :] + tile_doses
        self.heat[:, tile_row, :] = np.minimum(heated, HEAT_MAX)

    def decay(self, config):
        used = self.heat[:, :config.tile_rows, :]
        used -= used >> config.decay_shift

    # With every built weight at 0 the levels are 0 whatever the heat, so a
    # pass on undefined heat still has defined pixels. Its heat stays undefined.

    def levels_need_heat(self, config):
        return any(config.weights[tap] for tap in range(self.taps))

    # one pass over a (rows, 1024) image

    def run_pass(self, config, image, trace=None):
        if self.heat is None and self.levels_need_heat(config):
            raise ModelError("heat is undefined after a core reset until a clear")
        rows = config.rows
        image = np.asarray(image, dtype=np.int32)
        if image.shape != (rows, COLUMNS) or image.min() < 0 or image.max() > PIXEL_MAX:
            raise ModelError("pass image must be R x 1024 pixels of 0 to 31")

        magnitude, direction = magnitude_direction(image)
        edge = magnitude >= config.edge
        entry = 4 * density_bins(image, config.density) + direction

        lanes = np.arange(LANES)[:, None]
        pixels = image.reshape(rows, LANES, STRIPE)
        edge = edge.reshape(rows, LANES, STRIPE)
        entry = entry.reshape(rows, LANES, STRIPE)
        output = np.empty_like(pixels)

        for row in range(rows):
            tile_row = row // TILE
            if self.heat is None:
                levels = np.zeros((LANES, TILE_COLUMNS), dtype=np.int64)
            else:
                levels = self.tile_levels(config, tile_row)
            pixel_levels = np.repeat(levels, TILE, axis=1)

            used = edge[row] & ~self.table_valid[lanes, pixel_levels]
            if used.any():
                lane, column = np.argwhere(used)[0]
                raise ModelError(f"lane {lane} looks up uncommitted level "
                                 f"{pixel_levels[lane, column]} at row {row}")

            shifts = self.tables[lanes, pixel_levels, entry[row]]
            output[row] = self.apply(pixels[row], shifts, edge[row])

            group_doses = output[row].reshape(LANES, GROUPS, GROUP).sum(axis=2)
            tile_doses = group_doses.reshape(LANES, TILE_COLUMNS, 2).sum(axis=2)

            # the record is armed only while the heat is defined
            if self.heat is None:
                continue
            if self.eco:
                self.record_saturation(row, group_doses, trace)
            self.accumulate(config, tile_row, tile_doses)
            if trace is not None:
                trace.record(row, levels, pixel_levels, edge[row], tile_doses, self.heat)

        if self.heat is not None:
            self.decay(config)
        return output.reshape(rows, COLUMNS)

    # one job of P passes, input and output as (P * R * 32, 4, 8) stream pixels

    def run_job(self, config, beats, trace=None):
        config.check()
        beats = np.asarray(beats, dtype=np.uint8)
        per_pass = config.beats_per_pass
        if beats.shape != (config.passes * per_pass, LANES, GROUP):
            raise ModelError(f"a job of R = {config.rows}, P = {config.passes} "
                             f"takes {config.passes * per_pass} beats")
        output = np.empty_like(beats)
        for pass_index in range(config.passes):
            span = slice(pass_index * per_pass, (pass_index + 1) * per_pass)
            image = stream_to_image(beats[span])
            if trace is not None:
                trace.start_pass(pass_index)
            output[span] = image_to_stream(self.run_pass(config, image, trace))
        return output


# levels, doses and heat seen during a job

class Trace:

    def __init__(self):
        self.lookups = np.zeros((LANES, LEVELS), dtype=np.int64)
        self.levels = []
        self.doses = []
        self.heat_peak = 0
        self.pass_index = 0
        self.saturations = []

    def start_pass(self, pass_index):
        self.pass_index = pass_index

    def saturation(self, row, beat, lane, tile):
        self.saturations.append((self.pass_index, row, beat, lane, tile))

    def record(self, row, levels, pixel_levels, edge, tile_doses, heat):
        self.levels.append((self.pass_index, row, levels.copy()))
        self.doses.append(tile_doses.copy())
        for lane in range(LANES):
            self.lookups[lane] += np.bincount(pixel_levels[lane][edge[lane]], minlength=LEVELS)
        self.heat_peak = max(self.heat_peak, int(heat.max()))


# =============================================================================
# Register file
# =============================================================================

ID_VALUE     = 0x50454301
ID_VALUE_ECO = 0x50454302

ADDRESS_ID         = 0x00
ADDRESS_STATUS     = 0x04
ADDRESS_START      = 0x08
ADDRESS_CLEAR      = 0x0C
ADDRESS_COMMIT     = 0x10
ADDRESS_SATURATION = 0x14
ADDRESS_ROWS       = 0x20
ADDRESS_PASSES     = 0x24
ADDRESS_EDGE       = 0x28
ADDRESS_SHIFTS     = 0x2C
ADDRESS_DENSITY    = 0x30
ADDRESS_WEIGHT     = 0x50
ADDRESS_TABLE      = 0x60

COMMANDS = (ADDRESS_START, ADDRESS_CLEAR, ADDRESS_COMMIT)

# SATURATION fields of the ECO revision
SATURATION_TILE_SHIFT = 16

OKAY  = "OKAY"
ERROR = "ERROR"

# R reaches 512, so ROWS is modelled as [9:0].
ROWS_MASK = 0x3FF


def weight_mask(register, taps=TAPS):
    mask = 0
    for byte in range(4):
        if 4 * register + byte < taps:
            mask |= 0xFF << (8 * byte)
    return mask


# RW registers: address to name, mask and reset value

def register_map(taps=TAPS):
    registers = {
        ADDRESS_ROWS:   ("ROWS",   ROWS_MASK, 64),
        ADDRESS_PASSES: ("PASSES", 0xFF,      1),
        ADDRESS_EDGE:   ("EDGE",   0x7F,      32),
        ADDRESS_SHIFTS: ("SHIFTS", 0xF1F,     0x308),
    }
    for n in range(7):
        registers[ADDRESS_DENSITY + 4 * n] = (f"DENSITY{n}", 0x3FF, 100 * (n + 1))
    for n in range(3):
        registers[ADDRESS_WEIGHT + 4 * n] = (f"WEIGHT{n}", weight_mask(n, taps), 0)
    for n in range(8):
        registers[ADDRESS_TABLE + 4 * n] = (f"TABLE{n}", 0xFFFFFFFF, 0)
    return registers


# register file, commands and status around the core

class PecBlock:

    def __init__(self, taps=TAPS, eco=False):
        self.eco = eco
        self.core = PecModel(taps, eco)
        self.registers = register_map(taps)
        self.passes_done = None

        # power-on reset of both domains
        self.fabric_reset()
        self.done_count = 0

    # resets

    def fabric_reset(self):
        self.values = {address: reset for address, (_, _, reset) in self.registers.items()}
        self.done_count = None

    def core_reset(self):
        self.core.core_reset()
        self.passes_done = None

    # configuration captured by START

    def config(self):
        values = self.values
        shifts = values[ADDRESS_SHIFTS]
        weights = []
        for n in range(3):
            word = values[ADDRESS_WEIGHT + 4 * n]
            weights += [word >> (8 * byte) & 0xFF for byte in range(4)]
        return Config(
            rows=values[ADDRESS_ROWS],
            passes=values[ADDRESS_PASSES],
            edge=values[ADDRESS_EDGE],
            density=tuple(values[ADDRESS_DENSITY + 4 * n] for n in range(7)),
            weights=tuple(weights[:9]),
            level_shift=shifts & 0x1F,
            decay_shift=shifts >> 8 & 0xF,
        )

    def table_staging(self):
        return [self.values[ADDRESS_TABLE + 4 * n] for n in range(8)]

    def start_valid(self):
        rows = self.values[ADDRESS_ROWS]
        return 64 <= rows <= 512 and rows % 16 == 0 and self.values[ADDRESS_PASSES] != 0

    # AHB-Lite accesses
    # The caller passes busy when it knows a command is still in flight.

    def read_only(self):
        addresses = (ADDRESS_ID, ADDRESS_STATUS)
        return addresses + (ADDRESS_SATURATION,) if self.eco else addresses

    def mapped(self, address):
        return address in self.registers or address in self.read_only() + COMMANDS

    def id_value(self):
        return ID_VALUE_ECO if self.eco else ID_VALUE

    def saturation(self):
        core = self.core
        if not core.saturated:
            return 0
        return 1 | core.saturated_tile << SATURATION_TILE_SHIFT

    def read(self, address, busy=False):
        if not self.mapped(address):
            return 0, 0, ERROR
        if address == ADDRESS_ID:
            return self.id_value(), 0xFFFFFFFF, OKAY
        if address == ADDRESS_SATURATION:
            return self.saturation(), 0xFFFFFFFF, OKAY
        if address == ADDRESS_STATUS:
            return self.status(busy) + (OKAY,)
        if address in COMMANDS:
            return 0, 0xFFFFFFFF, OKAY
        return self.values[address], 0xFFFFFFFF, OKAY

    def status(self, busy=False):
        if busy:
            return 0x3, 0x7
        value, mask = 0, 0x7
        if self.passes_done is not None:
            value |= self.passes_done << 8
            mask |= 0xFF << 8
        if self.done_count is not None:
            value |= (self.done_count % 16) << 16
            mask |= 0xF << 16
        return value, mask

    def write(self, address, data, busy=False):
        data &= 0xFFFFFFFF
        if not self.mapped(address) or address in self.read_only():
            return ERROR
        if busy:
            return ERROR
        if address == ADDRESS_START:
            return OKAY if self.start_valid() else ERROR
        if address == ADDRESS_CLEAR:
            self.core.clear()
            self.command_done()
        elif address == ADDRESS_COMMIT:
            self.core.commit(data & 0x3F, data >> 8 & 0xF, self.table_staging())
            self.command_done()
        else:
            _, mask, _ = self.registers[address]
            self.values[address] = data & mask
        return OKAY

    def command_done(self):
        if self.done_count is not None:
            self.done_count += 1

    # job after an accepted START

    def run_job(self, beats, trace=None):
        config = self.config()
        output = self.core.run_job(config, beats, trace)
        self.command_done()
        self.passes_done = config.passes
        return config, output
