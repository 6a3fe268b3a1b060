import math
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erg_model as erg  # noqa: E402


def settled_pair(engine, pair, path, state=0):
    engine.slots[2 * pair] = erg.CLEARED_SLOT
    engine.slots[2 * pair + 1] = erg.make_word(path, 0x1F, state)


# NUMBER FORMATS

@pytest.mark.parametrize("data, stored", [
    (0, 0), (127, 0), (128, 1), (383, 1), (384, 2), (-128, 0), (-129, -1),
    (0x7FFFFF, 32767), (0x7FFF7F, 32767), (-0x800000, -32768), (0x800000, -32768), (0x12345, 291),
])
def test_stored_sample(data, stored):
    assert erg.stored_sample(data) == stored


@pytest.mark.parametrize("total, shift, out", [
    (0, 4, 0), (1 << 20, 4, 1 << 22), (1 << 22, 4, 8388607), (-(1 << 22), 4, -8388608),
    (-1, 15, -1), (1, 15, 0), (100, 0, 6400), (-3, 7, -2),
])
def test_mix_output(total, shift, out):
    assert erg.mix_output(total, shift) == out


# INTERPOLATION AND WALL FILTER

@pytest.mark.parametrize("taps", [(0, 0, 0, 0), (5, -7, 300, 1), (32767, -32768, 32767, -32768), (-9, 12345, 0, 77)])
def test_interpolation_at_zero_fraction_returns_y0(taps):
    assert erg.interpolate(*taps, 0) == taps[1]


def test_interpolation_of_a_ramp():
    # ym1, y0, y1, y2 on a straight line: c2 and c3 vanish and the result is linear in d
    assert erg.interpolate(0, 128, 256, 384, 64) == 192
    assert erg.interpolate(0, 128, 256, 384, 32) == 160
    assert erg.interpolate(0, 128, 256, 384, 127) == 255


def test_interpolation_of_an_impulse():
    # the Lagrange weight of y0 at one half is 0.5625: c1 = -500, c2 = -1000, c3 = 500
    assert erg.interpolate(0, 1000, 0, 0, 64) == 562
    # the weight of ym1 at one half is -0.0625, floored after each stage
    assert erg.interpolate(1000, 0, 0, 0, 64) == -63


@pytest.mark.parametrize("taps, d, xi", [
    ((100, 200, -300, 600), 32, 53),
    ((20000, -10000, 5000, 30000), 96, -1056),
    ((20000, -10000, 5000, 30000), 127, 4796),
])
def test_interpolation_general(taps, d, xi):
    # exact Lagrange values are 53.1 and -1054.7, the rest is the floor of each stage
    assert erg.interpolate(*taps, d) == xi


@pytest.mark.parametrize("state, xi, pole, out", [
    (0, 1000, 0, 1000), (123, 40000, 0, 32767), (0, -40000, 0, -32768), (0, 1000, 64, 500),
    (0, 1000, 127, 7), (-100, 100, 96, -50), (500, 500, 127, 500), (0, -1, 127, -1),
])
def test_wall_filter(state, xi, pole, out):
    assert erg.wall_filter(state, xi, pole) == out


# FADE, GAIN AND PAN

@pytest.mark.parametrize("fade_a, fade_b, resolved", [
    (0x1F, 0x0F, (0x1F, 0x0F)),
    (0x1F, 0x10, (0x00, 0x10)),
    (0x10, 0x1F, (0x10, 0x00)),
    (0x13, 0x13, (0x00, 0x13)),
    (0x0F, 0x0F, (0x0F, 0x0F)),
])
def test_pair_resolution(fade_a, fade_b, resolved):
    assert erg.resolve_pair(fade_a, fade_b) == resolved


@pytest.mark.parametrize("fade_a, fade_b, fading", [
    (0x1F, 0x0F, False), (0x0F, 0x1F, False), (0x0F, 0x0F, False), (0x1F, 0x1F, True),
    (0x1E, 0x0F, True), (0x1F, 0x0E, True), (0x10, 0x00, True),
])
def test_pair_fading(fade_a, fade_b, fading):
    assert erg.pair_fading(erg.make_word(0, fade_a, 0), erg.make_word(0, fade_b, 0)) is fading


@pytest.mark.parametrize("fade, lv, advanced", [
    (0x10, 1, 0x11), (0x1E, 15, 0x1F), (0x1F, 16, 0x1F), (0x00, 15, 0x01), (0x0F, 0, 0x0F), (0x07, 8, 0x08),
])
def test_level_and_advance(fade, lv, advanced):
    assert erg.level(fade) == lv
    assert erg.advance_fade(fade) == advanced


@pytest.mark.parametrize("state, gain, lv, yg", [
    (1000, 1023, 16, 3996), (1000, 1023, 1, 246), (-1000, 512, 8, -1000), (32767, 0, 16, 0),
    (-1, 1, 16, -1), (-32768, 1023, 16, -130944),
])
def test_gain(state, gain, lv, yg):
    assert erg.apply_gain(state, gain, lv) == yg


@pytest.mark.parametrize("yg, pan, products", [
    (1000, 0x00, (0, 1000, 1, 0)),
    (1000, 0x38, (3, 707, 4, 707)),
    (-1000, 0xF1, (15, -996, 0, -98)),
    (4096, 0x7F, (7, 401, 8, 4076)),
])
def test_pan(yg, pan, products):
    assert erg.pan_products(yg, pan) == products


# DELAY LINE

def test_delay_taps_and_wrap():
    samples = list(range(2048))
    # y0 is I frames old, ym1 one newer, y1 and y2 older
    assert erg.delay_taps(samples, 100, 5 << 7) == (96, 95, 94, 93)
    assert erg.delay_taps(samples, 1, 3 << 7) == (2047, 2046, 2045, 2044)
    assert erg.delay_taps(samples, 2047, (2044 << 7) | 127) == (4, 3, 2, 1)
    assert erg.delay_taps(samples, 9, 128) == (9, 8, 7, 6)


def test_silent_path_renders_nothing():
    assert erg.make_word(erg.SILENT_PATH, 0x0F, 0) == erg.CLEARED_SLOT
    assert erg.split_path(erg.SILENT_PATH) == (128, 0, 0, 0)
    engine = erg.Engine()
    for value in (30000, -30000, 12345, -1):
        engine.start_frame(value)
        assert all(product[1] == 0 and product[3] == 0 for product in engine.sweep())
    # the filter state of a silent slot keeps running on the sample one frame old
    assert erg.word_state(engine.slots[0]) == 12345
    assert erg.word_fade(engine.slots[0]) == 0x0F


# UPDATE WINDOW

def test_update_into_cleared_pair():
    engine = erg.Engine()
    path = erg.make_path(1000, 500, 3, 0x40)
    engine.queue = [(7, path)]
    assert engine.update_window() == ([7], 0)
    assert engine.slots[14] == erg.make_word(path, 0x10, 0)
    assert engine.slots[15] == erg.CLEARED_SLOT


def test_update_equal_to_reference_is_dropped():
    engine = erg.Engine()
    path = erg.make_path(1000, 500, 3, 0x40)
    settled_pair(engine, 4, path, 77)
    engine.queue = [(4, path), (5, erg.SILENT_PATH)]
    assert engine.update_window() == ([], 0)
    assert engine.slots[8] == erg.CLEARED_SLOT
    assert engine.slots[10] == erg.CLEARED_SLOT


def test_update_takes_reference_filter_state():
    engine = erg.Engine()
    old = erg.make_path(1000, 500, 3, 0x40)
    new = erg.make_path(2000, 400, 9, 0x88)
    settled_pair(engine, 4, old, -321)
    engine.queue = [(4, new)]
    assert engine.update_window() == ([4], 0)
    assert engine.slots[8] == erg.make_word(new, 0x10, -321)
    assert engine.slots[9] == erg.make_word(old, 0x1F, -321)


def test_fading_head_ends_the_window():
    engine = erg.Engine()
    first = erg.make_path(1000, 500, 3, 0x40)
    second = erg.make_path(1500, 500, 3, 0x40)
    other = erg.make_path(1700, 100, 0, 0x10)
    engine.queue = [(3, first), (3, second), (9, other)]
    assert engine.update_window() == ([3], 2)
    assert engine.queue == [(3, second), (9, other)]
    engine.slots[6] = erg.make_word(first, 0x1E, 0)
    assert engine.update_window() == ([], 2)
    engine.slots[6] = erg.make_word(first, 0x1F, 0)
    assert engine.update_window() == ([3, 9], 0)
    assert engine.slots[7] == erg.make_word(second, 0x10, 0)


def test_crossfade_keeps_the_level():
    engine = erg.Engine()
    old = erg.make_path(300, 1023, 0, 0x00)
    new = erg.make_path(900, 1023, 0, 0x80)
    settled_pair(engine, 0, old)
    for _ in range(8):
        engine.start_frame(1000)
        engine.sweep()
    engine.queue = [(0, new)]
    levels = []
    for frame in range(18):
        engine.start_frame(1000)
        fades = erg.resolve_pair(erg.word_fade(engine.slots[0]), erg.word_fade(engine.slots[1]))
        levels.append((erg.level(fades[0]), erg.level(fades[1])))
        products = engine.sweep()
        # a constant input on two feeds of equal gain: their sum stays at 1000 * 1023 / 256
        assert products[0][0] == 8 and products[1][0] == 0
        assert 3990 <= products[0][1] + products[1][1] <= 3996
    assert levels[:16] == [(n, 16 - n) for n in range(1, 17)]
    assert levels[16:] == [(16, 0), (16, 0)]
    assert erg.word_fade(engine.slots[0]) == 0x1F
    assert erg.word_fade(engine.slots[1]) == 0x0F
    assert products[0][1] == 3996 and products[1][1] == 0


# IMAGE-SOURCE ARITHMETIC

def test_image_enumeration():
    images = erg.IMAGES
    assert len(images) == 231
    assert images[0] == (-5, 0, 0)
    assert images[1] == (-4, -1, 0)
    assert images[2] == (-4, 0, -1)
    assert images[115] == (0, 0, 0)
    assert images[230] == (5, 0, 0)
    assert len(set(images)) == 231


@pytest.mark.parametrize("dx, dy, pan", [
    (1000, 0, 0), (0, 1000, 64), (-1000, 0, 128), (0, -1000, 192),
    (1000, 1000, 32), (-1000, 1000, 96), (-1000, -1000, 160), (1000, -1000, 224),
    (0, 0, 71), (3000, 2500, 28), (-5000, 2500, 109), (393210, 393210, 32),
])
def test_arctangent(dx, dy, pan):
    assert erg.arctangent(dx, dy) == pan


def test_arctangent_angles():
    assert erg.ATAN == [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]


@pytest.mark.parametrize("root", [0, 1, 2, 3, 127, 128, 4096, 65535, 261759, 261760, (1 << 23) - 1])
def test_isqrt_of_squares(root):
    assert erg.isqrt(root * root) == root
    if root:
        assert erg.isqrt(root * root - 1) == root - 1
    assert erg.isqrt(root * root + 2 * root) == root


@pytest.mark.parametrize("delay, recip", [(128, 131072), (129, 130055), (256, 65536), (15620, 1074), (261759, 64)])
def test_reciprocal(delay, recip):
    assert erg.reciprocal(delay) == recip


@pytest.mark.parametrize("n, offset, low, high", [
    (0, 3000, 0, 0), (1, 15000, 0, 1), (-1, -5000, 1, 0), (2, 23000, 1, 1), (-2, -17000, 1, 1),
    (3, 35000, 1, 2), (-3, -25000, 2, 1), (5, 55000, 2, 3), (-5, -45000, 3, 2),
])
def test_axis_image(n, offset, low, high):
    assert erg.axis_image(n, 10000, 4000, 1000) == (offset, low, high)


def hand_geometry():
    source = [(4000, 3500, 1000)] * 8
    return erg.Geometry(room=(10000, 10000, 10000), listener=(1000, 1000, 1000), source=source,
                        beta=[255, 128, 255, 255, 255, 255], damp=[5, 20, 5, 5, 5, 5])


@pytest.mark.parametrize("image, path", [
    ((0, 0, 0), (15620, 1023, 0, 28)),
    ((1, 0, 0), (60827, 137, 20, 7)),
    ((-1, 0, 0), (22360, 747, 5, 109)),
    ((0, 0, -2), (81510, 203, 10, 28)),
])
def test_image_path(image, path):
    k = erg.IMAGES.index(image)
    assert erg.split_path(erg.image_path(hand_geometry(), k, 3)) == path


def test_culled_images_are_silent():
    near = hand_geometry()
    near.source[2] = [1010, 1020, 1000]
    assert erg.image_path(near, 115, 2) == erg.SILENT_PATH
    near.source[2] = [1030, 1000, 1000]
    assert erg.image_path(near, 115, 2) == erg.SILENT_PATH
    near.source[2] = [1032, 1000, 1000]
    assert erg.split_path(erg.image_path(near, 115, 2))[0] == 128
    assert erg.image_path(near, 115, 1) != erg.SILENT_PATH
    far = erg.Geometry(room=(65535, 65535, 65535), listener=(100, 100, 100), source=[(200, 200, 200)] * 8)
    assert erg.image_path(far, 230, 0) == erg.SILENT_PATH
    assert erg.image_path(far, 115, 0) != erg.SILENT_PATH
    assert all(erg.image_path(erg.Geometry(), k, 5) == erg.SILENT_PATH for k in range(231))


def test_pole_saturates():
    geometry = hand_geometry()
    geometry.damp = [26] * 6
    k = erg.IMAGES.index((3, 2, 0))
    assert erg.split_path(erg.image_path(geometry, k, 0))[2] == 127


# FRAMES, PASSES AND REGISTERS

def committed_block(geometry):
    block = erg.Block()
    for address, value in geometry.registers():
        assert not block.apb_write(address, value)
    assert not block.apb_write(erg.ADDR_COMMIT, 1)
    block.fetch()
    return block


def test_missing_and_repeated_indices():
    block = erg.Block()
    block.frame([(0, 0x000100), (2, 0x000300), (0, 0x000500), (7, 0x7FFFFF)])
    stored = [engine.samples[engine.write_index] for engine in block.engines]
    assert stored == [5, 0, 3, 0, 0, 0, 0, 32767]


def test_pass_batches():
    block = committed_block(hand_geometry())
    sizes = []
    for frame in range(26):
        block.frame([(7, 0)])
        sizes.append(sum(len(engine.queue) for engine in block.engines))
        assert block.isu.running == (frame < 23)
    assert block.pass_starts == [0]
    assert sizes == [78] * 23 + [54, 0, 0]
    assert max(len(engine.queue) for engine in block.engines) == 0


def test_pass_needs_a_fetch():
    block = committed_block(hand_geometry())
    for frame in range(30):
        if frame == 5:
            assert not block.apb_write(erg.ADDR_ROOM, 9000)
            assert not block.apb_write(erg.ADDR_COMMIT, 0)
        if frame == 6:
            assert not block.apb_write(erg.ADDR_COMMIT, 1)
        block.frame([(7, 0)])
    assert block.pass_starts == [0, 24]
    assert block.isu.geometry.room[0] == 9000


def test_clearing_restarts_the_pass():
    block = committed_block(hand_geometry())
    for _ in range(5):
        block.frame([(7, 0)])
    block.mbist()
    assert all(not engine.queue for engine in block.engines)
    block.frame([(7, 0)])
    assert block.pass_starts == [0, 5]
    write_index = block.engines[0].write_index
    block.core_reset()
    assert block.engines[0].write_index == 2047 and write_index == 5
    block.frame([(7, 0)])
    assert block.pass_starts == [0, 5, 6]


def test_pass_gap_rule():
    isu = erg.ImageSourceUnit()
    isu.starts_since_pass = 16
    isu.event_since_pass = True
    assert isu.frame_start(erg.Geometry()) == (False, [])
    started, batch = isu.frame_start(erg.Geometry())
    assert started and len(batch) == 78
    isu.running = False
    isu.event_since_pass = True
    assert isu.frame_start(erg.Geometry())[0] is False
    isu.clearing_done()
    assert isu.frame_start(erg.Geometry())[0] is True


def test_register_reset_values_and_errors():
    block = erg.Block()
    assert block.apb_read(erg.ADDR_ID) == (0x45524701, False)
    assert block.apb_read(erg.ADDR_MIX) == (4, False)
    assert block.apb_read(erg.ADDR_COMMIT) == (0, False)
    assert block.apb_read(0x0D4) == (0, False)
    assert block.apb_write(erg.ADDR_ID, 1) is True
    assert block.apb_write(erg.ADDR_STATUS, 1) is True
    for address in (0x01C, 0x02C, 0x03C, 0x04C, 0x0BC, 0x0D8, 0xFFC):
        assert block.apb_write(address, 0xFFFF) is True
        assert block.apb_read(address) == (0, True)
    assert block.apb_write(0x011, 0xFFFF) is True
    assert block.apb_read(0x011) == (0, True)
    assert block.apb_write(0x012, 0xFFFF) is True
    assert block.apb_read(0x012) == (0, True)
    assert block.apb_read(erg.ADDR_ROOM) == (0, False)


def test_register_fields():
    block = erg.Block()
    assert not block.apb_write(erg.ADDR_MIX, 0xFFFFFFF7)
    assert not block.apb_write(0x0B8, 0xFFFF1234)
    assert not block.apb_write(0x0D4, 0xFFFFFFFF)
    assert block.apb_read(erg.ADDR_MIX) == (7, False)
    assert block.apb_read(0x0B8) == (0x1234, False)
    assert block.apb_read(0x0D4) == (0x7FFF, False)
    assert block.staged.source[7][2] == 0x1234
    assert (block.staged.beta[5], block.staged.damp[5]) == (255, 127)
    assert block.fetched.mix_shift == 4
    block.apb_write(erg.ADDR_COMMIT, 2)
    assert block.pending is False
    block.apb_write(erg.ADDR_COMMIT, 1)
    assert block.pending is True and block.committed.mix_shift == 7
    block.apb_reset()
    assert block.apb_read(erg.ADDR_MIX) == (4, False)
    assert block.pending is False
