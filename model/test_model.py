# =============================================================================
# test_model.py
# Hand-worked checks of the reference model
# =============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pec_model as pec  # noqa: E402


def field(rows=64, pixels=()):
    image = np.zeros((rows, pec.COLUMNS), dtype=np.int32)
    for y, x, value in pixels:
        image[y, x] = value
    return image


def kernel_at(image, y, x):
    g = pec.gradients(image)[:, y, x]
    magnitude, direction = pec.magnitude_direction(image)
    return list(g), magnitude[y, x], direction[y, x]


# =============================================================================
# Stream format
# =============================================================================

def test_beat_packing():
    beats = np.zeros((1, 4, 8), dtype=np.uint8)
    beats[0, 0, 0] = 1
    beats[0, 3, 7] = 31
    text = pec.beats_to_hex(beats)[0]
    assert text == "F8" + "0" * 36 + "01"
    assert (pec.hex_to_beats([text]) == beats).all()


def test_odd_lanes_run_west():
    image = field(64, [(0, 256 + 8 * 31, 7), (0, 512 + 3, 9), (1, 768 + 8 * 30 + 1, 5)])
    beats = pec.image_to_stream(image)
    assert beats[0, 1, 0] == 7
    assert beats[0, 2, 3] == 9
    assert beats[32 + 1, 3, 1] == 5
    assert (pec.stream_to_image(beats) == image).all()


# =============================================================================
# Kernels and ties
# =============================================================================

def test_single_dot():
    image = field(64, [(5, 5, 10)])
    assert kernel_at(image, 5, 4) == ([20, 10, 0, -10], 20, 0)
    assert kernel_at(image, 4, 4) == ([10, 0, 10, -20], 20, 3)
    assert kernel_at(image, 4, 5) == ([0, -10, 20, -10], 20, 2)
    assert kernel_at(image, 4, 6) == ([-10, -20, 10, 0], 20, 1)
    assert kernel_at(image, 5, 5) == ([0, 0, 0, 0], 0, 0)


def test_ties_go_to_lowest_angle():
    # east and south neighbours: |g0| = |g2| = |g3| = 2v
    image = field(64, [(10, 11, 6), (11, 10, 6)])
    assert kernel_at(image, 10, 10) == ([12, 0, 12, -12], 12, 0)
    # south and south-west neighbours: |g1| = |g2| = 3v
    image = field(64, [(11, 10, 4), (11, 9, 4)])
    assert kernel_at(image, 10, 10) == ([-4, -12, 12, -4], 12, 1)


def test_field_edges_read_zero():
    image = np.full((64, pec.COLUMNS), 31, dtype=np.int32)
    assert kernel_at(image, 0, 0) == ([93, 0, 93, -124], 124, 3)
    assert kernel_at(image, 63, 1023) == ([-93, 0, -93, 124], 124, 3)
    assert kernel_at(image, 30, 256)[1] == 0


def test_stripe_edges_are_real_pixels():
    image = field(64, [(20, 256, 7), (40, 767, 3)])
    assert kernel_at(image, 20, 255) == ([14, 7, 0, -7], 14, 0)
    assert kernel_at(image, 40, 768) == ([-6, -3, 0, 3], 6, 0)


# =============================================================================
# Density bins
# =============================================================================

def test_density_bins():
    image = np.ones((64, pec.COLUMNS), dtype=np.int32)
    thresholds = (10, 20, 25, 26, 0, 1023, 25)
    bins = pec.density_bins(image, thresholds)
    assert pec.density(image)[30, 300] == 25 and bins[30, 300] == 5
    assert pec.density(image)[0, 0] == 9 and bins[0, 0] == 1
    assert pec.density(image)[1, 1023] == 12 and bins[1, 1023] == 2
    full = np.full((64, pec.COLUMNS), 31, dtype=np.int32)
    assert pec.density_bins(full, (775,) * 7)[20, 20] == 7


# =============================================================================
# Table and apply
# =============================================================================

def test_table_entries():
    words = [0x80FF7F01] + [0] * 6 + [0x05000000]
    entries = pec.table_entries(words)
    assert list(entries[:4]) == [1, 127, -1, -128]
    assert entries[31] == 5
    assert pec.table_words(entries) == words


def test_apply_and_clamp():
    pixels = [30, 2, 10, 10, 10, 0, 31, 17]
    shifts = [20, -17, -1, 15, 127, -128, -128, -9]
    edge = [True] * 7 + [False]
    assert list(pec.apply_shift(pixels, shifts, edge)) == [31, 0, 9, 11, 25, 0, 15, 17]


# =============================================================================
# Level
# =============================================================================

def test_level():
    model = pec.PecModel(taps=5)
    model.clear()
    model.heat[0, 0, 0] = 100
    model.heat[0, 0, 1] = 200
    model.heat[0, 1, 0] = 300
    model.heat[0, 3, 15] = 1000
    model.heat[0, 2, 15] = 40
    model.heat[0, 3, 14] = 7
    model.heat[1, 0, 0] = 5000
    config = pec.Config(rows=64, weights=(3, 1, 2, 5, 4, 9, 9, 9, 9), level_shift=2)
    # tile (0, 0) of lane 0: C, W and N clamp onto itself
    # (3 x 100 + 1 x 100 + 2 x 200 + 5 x 100 + 4 x 300) >> 2 = 2500 >> 2
    assert model.tile_levels(config, 0)[0, 0] == 63
    config.level_shift = 6
    assert model.tile_levels(config, 0)[0, 0] == 39
    # tile (3, 15): E and S clamp onto itself
    # (3 x 1000 + 1 x 7 + 2 x 1000 + 5 x 40 + 4 x 1000) >> 6 = 9207 >> 6
    assert model.tile_levels(config, 3)[0, 15] == 63
    config.level_shift = 8
    assert model.tile_levels(config, 3)[0, 15] == 35
    # lane 1 heat stays in lane 1
    assert model.tile_levels(config, 0)[0, 15] == 0
    assert model.tile_levels(config, 0)[1, 0] == 63


def test_level_sum_is_wide():
    model = pec.PecModel(taps=5)
    model.clear()
    model.heat[:, :4, :] = pec.HEAT_MAX
    config = pec.Config(rows=64, weights=(255,) * 9, level_shift=21)
    # 5 x 255 x 65535 = 83,557,125, which needs 27 bits
    assert (model.tile_levels(config, 1) == 39).all()


# =============================================================================
# Heat rule, decay and saturation
# =============================================================================

def dose_probe(rows=64):
    model = pec.PecModel(taps=5)
    model.clear()
    for level in range(pec.LEVELS):
        model.commit(level, 0xF, [0] * 8)
    config = pec.Config(rows=rows, edge=127, weights=(1,) + (0,) * 8, level_shift=0)
    return model, config


def test_heat_rule_row_before():
    model, config = dose_probe()
    image = field(64, [(0, x, 1) for x in range(8)])
    trace = pec.Trace()
    model.run_pass(config, image, trace)
    levels = {row: level for _, row, level in trace.levels}
    assert levels[0][0, 0] == 0
    assert levels[1][0, 0] == 8
    assert levels[15][0, 0] == 8
    # tile row 1 sees tile row 0 only through N, which has weight 0 here
    assert levels[16][0, 0] == 0


def test_heat_rule_same_row():
    model, config = dose_probe()
    # row 3: groups 0 and 1 of lane 0 (tile 0), group 2 of lane 0 (tile 1)
    image = field(64, [(3, x, 2) for x in range(24)])
    trace = pec.Trace()
    model.run_pass(config, image, trace)
    levels = {row: level for _, row, level in trace.levels}
    assert levels[3][0, 0] == 0 and levels[3][0, 1] == 0
    assert levels[4][0, 0] == 32 and levels[4][0, 1] == 16


def test_heat_rule_tile_row_above():
    model, config = dose_probe()
    config.weights = (0, 0, 0, 1) + (0,) * 5
    image = field(64, [(15, x, 3) for x in range(8)])
    trace = pec.Trace()
    model.run_pass(config, image, trace)
    levels = {row: level for _, row, level in trace.levels}
    # N of tile row 0 is tile row 0 itself
    assert levels[15][0, 0] == 0
    assert levels[16][0, 0] == 24
    assert levels[31][0, 0] == 24
    assert levels[32][0, 0] == 0


def test_decay():
    model, config = dose_probe()
    model.heat[0, 0, 0] = 1000
    model.heat[2, 3, 5] = 65535
    model.heat[3, 4, 0] = 1000
    config.decay_shift = 3
    model.decay(config)
    assert model.heat[0, 0, 0] == 875
    assert model.heat[2, 3, 5] == 65535 - 8191
    assert model.heat[3, 4, 0] == 1000
    config.decay_shift = 15
    model.heat[2, 3, 5] = 65535
    model.decay(config)
    assert model.heat[2, 3, 5] == 65534 and model.heat[0, 0, 0] == 875
    config.decay_shift = 0
    model.decay(config)
    assert model.heat[0, 0, 0] == 0 and model.heat[3, 4, 0] == 1000


def test_pass_decays_once_at_end():
    model, config = dose_probe()
    config.decay_shift = 1
    image = field(64, [(y, x, 1) for y in (0, 63) for x in range(8)])
    model.run_pass(config, image)
    assert model.heat[0, 0, 0] == 4
    assert model.heat[0, 3, 0] == 4


def test_heat_saturates():
    model, config = dose_probe()
    model.heat[1, 0, 15] = 65500
    image = field(64, [(0, 256 + x, 31) for x in range(240, 256)])
    model.run_pass(config, image)
    # 65500 + 2 x 248 saturates, then 65535 - (65535 >> 3)
    assert model.heat[1, 0, 15] == 65535 - 8191
    assert model.heat[1, 0, 14] == 0


def test_undefined_heat_and_table():
    model, config = dose_probe()
    model.core_reset()
    try:
        model.run_pass(config, field(64))
    except pec.ModelError:
        pass
    else:
        raise AssertionError("a pass ran on undefined heat")
    model = pec.PecModel()
    model.clear()
    config.edge = 0
    try:
        model.run_pass(config, field(64))
    except pec.ModelError:
        pass
    else:
        raise AssertionError("a pass used an uncommitted table word")


# =============================================================================
# Registers
# =============================================================================

def test_register_rules():
    block = pec.PecBlock(taps=5)
    assert block.read(0x54)[0] == 0
    assert block.write(0x54, 0xFFFFFFFF) == pec.OKAY
    assert block.read(0x54)[0] == 0xFF
    assert block.write(0x58, 0xFFFFFFFF) == pec.OKAY and block.read(0x58)[0] == 0
    assert block.write(0x2C, 0xFFFFFFFF) == pec.OKAY and block.read(0x2C)[0] == 0xF1F
    assert block.write(0x04, 0) == pec.ERROR
    assert block.read(0x14)[2] == pec.ERROR
    assert block.write(0x20, 0x41) == pec.OKAY and block.write(0x08, 0) == pec.ERROR
    assert block.write(0x20, 0x200) == pec.OKAY and block.write(0x08, 0) == pec.OKAY
    assert block.write(0x24, 0) == pec.OKAY and block.write(0x08, 0) == pec.ERROR
    assert block.write(0x28, 5, busy=True) == pec.ERROR and block.read(0x28)[0] == 32


# =============================================================================
# ECO revision
# =============================================================================

def test_round_shift_fractions():
    shifts = [8, 9, 10, 11, 12, 13, 14, 15, -8, -7, -6, -5, -4, -3, -2, -1,
              124, 127, -124, -128]
    rounded = [1, 1, 1, 1, 2, 2, 2, 2, -1, -1, -1, -1, 0, 0, 0, 0, 16, 16, -15, -16]
    assert list(pec.round_shift(shifts)) == rounded


def test_round_shift_range():
    shifts = np.arange(-128, 128)
    rounded = pec.round_shift(shifts)
    assert list(rounded) == [(s + 4) // 8 for s in range(-128, 128)]
    assert rounded.min() == -16 and rounded.max() == 16
    # the two revisions differ exactly where bit 2 of the shift is set
    assert ((rounded != shifts >> 3) == ((shifts & 4) != 0)).all()


def test_apply_rounding():
    pixels = [20, 20, 1, 1, 2, 15, 16, 31, 31, 31, 0, 16, 9]
    shifts = [12, -4, -4, -12, -28, 127, 127, 4, 8, 127, -128, -124, 12]
    edge = [True] * 12 + [False]
    assert list(pec.apply_shift(pixels, shifts, edge)) == [21, 19, 0, 0, 0, 30, 31, 31, 31, 31, 0, 0, 9]
    assert list(pec.apply_shift(pixels, shifts, edge, eco=True)) == \
        [22, 20, 1, 0, 0, 31, 31, 31, 31, 31, 0, 1, 9]


# every shift against every pixel, against floor((s + 4) / 8) in integers

def test_apply_rounding_exhaustive():
    shifts, pixels = np.meshgrid(np.arange(-128, 128), np.arange(32), indexing="ij")
    edge = np.ones(shifts.shape, dtype=bool)
    expected = [[min(31, max(0, p + (s + 4) // 8)) for p in range(32)] for s in range(-128, 128)]
    base = [[min(31, max(0, p + s // 8)) for p in range(32)] for s in range(-128, 128)]
    assert (pec.apply_shift(pixels, shifts, edge, eco=True) == np.array(expected)).all()
    assert (pec.apply_shift(pixels, shifts, edge) == np.array(base)).all()


# The formula typed with an unsigned bit-select makes the sum unsigned: the
# shift then moves in zeros and the six-bit r wraps. That reading must differ
# from the model for every negative shift.

def unsigned_reading(shift):
    unsigned = shift & 0xFF
    wrapped = ((unsigned >> 3) + (unsigned >> 2 & 1)) & 0x3F
    return wrapped - 64 if wrapped & 0x20 else wrapped


def test_round_shift_signed_operands():
    for shift in range(-128, 128):
        literal = unsigned_reading(shift)
        if shift < 0:
            assert literal != pec.round_shift(shift)
        else:
            assert literal == pec.round_shift(shift) or shift >= 124
    assert unsigned_reading(-128) == 16


def record_probe():
    model = pec.PecModel(taps=5, eco=True)
    model.clear()
    config = pec.Config(rows=64, edge=127, weights=(0,) * 9, decay_shift=3)
    return model, config


def full_tile(image, lane, tile_row, tile_column, rows=16):
    top, left = 16 * tile_row, 256 * lane + 16 * tile_column
    image[top:top + rows, left:left + 16] = 31


def test_record_follows_stream_order():
    model, config = record_probe()
    # lane 0, tile column 0: groups 0 and 1 at beats 0 and 1, crosses at beat 1
    # lane 1, tile column 15: groups 31 and 30 at beats 0 and 1, crosses at beat 0
    model.heat[0, 0, 0] = 65200
    model.heat[1, 0, 15] = 65400
    image = field(64)
    full_tile(image, 0, 0, 0, rows=1)
    full_tile(image, 1, 0, 15, rows=1)
    trace = pec.Trace()
    model.run_pass(config, image, trace)
    assert model.saturated and model.saturated_tile == 1 << 9 | 15
    # a full tile saturates again with every dose
    assert trace.saturations == [(0, 0, 0, 1, 0x20F), (0, 0, 1, 0, 0x000), (0, 0, 1, 1, 0x20F)]


def test_record_lower_lane_wins_a_beat():
    model, config = record_probe()
    # lane 2 column 2 (groups 4, 5) and lane 3 column 13 (groups 27, 26) share beats 4 and 5
    model.heat[2, 1, 2] = 65400
    model.heat[3, 1, 13] = 65400
    model.heat[0, 1, 3] = 65400
    image = field(64)
    for lane, column in ((2, 2), (3, 13), (0, 3)):
        full_tile(image, lane, 1, column, rows=1)
    trace = pec.Trace()
    model.run_pass(config, image, trace)
    assert model.saturated_tile == 2 << 9 | 1 << 4 | 2
    assert [entry[2:4] for entry in trace.saturations] == [(4, 2), (4, 3), (5, 2), (5, 3), (6, 0), (7, 0)]


def test_record_is_sticky():
    model, config = record_probe()
    model.heat[3, 2, 4] = 65535
    image = field(64)
    image[32, 768 + 64] = 1
    model.run_pass(config, image)
    first = model.saturated_tile
    assert model.saturated and first == 3 << 9 | 2 << 4 | 4
    # decay, a later saturation and a new pass keep the record
    assert model.heat[3, 2, 4] < 65535
    model.heat[0, 0, 0] = 65535
    image = field(64)
    full_tile(image, 0, 0, 0)
    model.run_pass(config, image)
    assert model.saturated_tile == first
    model.clear()
    assert not model.saturated and model.saturated_tile == 0
    model.saturated, model.saturated_tile = True, 5
    model.core_reset()
    assert not model.saturated and model.saturated_tile == 0


def test_record_needs_a_true_sum_above_limit():
    model, config = record_probe()
    # a dose of 0 into a full tile, and a sum of exactly 65,535
    model.heat[0, 0, 0] = 65535
    model.heat[0, 0, 1] = 65535 - 248
    image = field(64)
    image[0, 16:24] = 31
    model.run_pass(config, image)
    assert not model.saturated
    assert model.heat[0, 0, 1] == 65535 - (65535 >> 3)


def test_base_keeps_no_record():
    model = pec.PecModel(taps=5)
    model.clear()
    config = pec.Config(rows=64, edge=127, weights=(0,) * 9)
    model.heat[0, 0, 0] = 65535
    image = field(64)
    full_tile(image, 0, 0, 0)
    model.run_pass(config, image)
    assert not model.saturated


def test_record_disarmed_after_core_reset():
    model, config = record_probe()
    model.heat[3, 3, 7] = 65535
    model.core_reset()
    image = field(64)
    full_tile(image, 3, 3, 7)
    output = model.run_pass(config, image)
    assert (output == image).all()
    assert not model.saturated and model.heat is None
    config.weights = (0, 1) + (0,) * 7
    try:
        model.run_pass(config, image)
    except pec.ModelError:
        pass
    else:
        raise AssertionError("a level was taken from undefined heat")
    model.clear()
    config.weights = (0,) * 9
    model.heat[3, 3, 7] = 65535
    model.run_pass(config, image)
    assert model.saturated and model.saturated_tile == 3 << 9 | 3 << 4 | 7


# With DECAY_SHIFT of 3 or less a tile at full dose never saturates, and
# with 4 or more it saturates in pass 9 to 12.

def test_saturation_needs_decay_shift_four():
    first_pass = {}
    for decay_shift in range(16):
        model, config = record_probe()
        config.decay_shift = decay_shift
        image = field(64)
        full_tile(image, 2, 1, 6)
        for pass_index in range(16):
            model.run_pass(config, image)
            if model.saturated:
                first_pass[decay_shift] = pass_index + 1
                break
    assert sorted(first_pass) == list(range(4, 16))
    assert first_pass[4] == 12 and first_pass[5] == 10
    assert all(first_pass[shift] == 9 for shift in range(6, 16))


def test_worked_saturation_case():
    block = pec.PecBlock(eco=True)
    block.write(pec.ADDRESS_CLEAR, 0)
    for address, value in ((pec.ADDRESS_ROWS, 512), (pec.ADDRESS_PASSES, 9),
                           (pec.ADDRESS_EDGE, 127), (pec.ADDRESS_SHIFTS, 0xF08)):
        assert block.write(address, value) == pec.OKAY
    image = field(512)
    full_tile(image, 2, 31, 10)
    full_tile(image, 3, 31, 5)
    beats = np.concatenate([pec.image_to_stream(image)] * 9)
    trace = pec.Trace()
    block.run_job(beats, trace)
    assert trace.saturations[:2] == [(8, 500, 20, 2, 0x5FA), (8, 500, 20, 3, 0x7F5)]
    assert block.read(pec.ADDRESS_SATURATION)[0] == 0x05FA0001


def test_id_by_revision():
    assert pec.PecBlock().read(pec.ADDRESS_ID)[0] == 0x50454301
    assert pec.PecBlock(eco=True).read(pec.ADDRESS_ID)[0] == 0x50454302


def test_saturation_register():
    base = pec.PecBlock()
    assert base.read(0x14)[2] == pec.ERROR and base.write(0x14, 0) == pec.ERROR
    block = pec.PecBlock(eco=True)
    assert block.read(0x14) == (0, 0xFFFFFFFF, pec.OKAY)
    block.core.saturated, block.core.saturated_tile = True, 0x5A7
    assert block.read(0x14)[0] == 0x05A70001
    assert block.write(0x14, 0) == pec.ERROR and block.read(0x14)[0] == 0x05A70001
    block.fabric_reset()
    assert block.read(0x14)[0] == 0x05A70001
    assert block.write(0x0C, 0) == pec.OKAY and block.read(0x14)[0] == 0


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
