#!/usr/bin/env python3
# DPFE reference model self-test

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpfe_model as dm  # noqa: E402
from stimulus import Scene, Stimulus, packet_word  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def small_stream(scene=None, grid=True):
    scene = scene or Scene(64, 16, 11)
    stimulus = Stimulus()
    stimulus.start()
    stimulus.configure(scene.registers(zone=(2, 1)))
    if grid:
        stimulus.grid(scene.grid_words())
    return stimulus, scene


def run(stimulus):
    model = dm.Model()
    image, records = model.run(stimulus.commands)
    return model, image, records


def readback_values(records):
    return [(r.words[0] & 0xF, r.words[1]) for r in records if r.kind == dm.READBACK]


# Arithmetic worked by hand

@test
def gain_of_one_sample():
    # right odd photosite x = 75 of row 21 (beat 37), channel 3
    grid = [0] * 256
    field = 16 * (4 * 1 + 3)
    grid[17 * 1 + 3] = 0x4000 << field
    grid[17 * 2 + 3] = 0x5000 << field
    grid[17 * 1 + 4] = 0x4800 << field
    grid[17 * 2 + 4] = 0x6000 << field
    i, fx = dm.grid_position(37, 0x6666, 16)
    j, fy = dm.grid_position(21, 0x3333, 12)
    assert (i, fx, j, fy) == (3, 179, 1, 12), (i, fx, j, fy)
    g_grid = dm.grid_gain(grid, 1, 3, i, fx, j, fy)
    assert g_grid == 18075, g_grid
    d2 = (75 - 160) ** 2 + (21 - 120) ** 2
    assert d2 == 17026
    g_rad = dm.radial_gain(d2, 53687, 17, 0x1000, 0x0800)
    assert g_rad == 16384 + 1743 + 1336, g_rad
    g = dm.combined_gain(g_grid, g_rad)
    assert g == 21471, g
    assert dm.correct(600, 64, g) == 702


@test
def gain_table_matches_formula():
    scene = Scene(64, 16, 3)
    registers = dict(dm.CONFIG_RESET)
    registers.update(dict(scene.registers()))
    config = dm.Config(registers)
    grid = scene.grid_words() + [0] * 35
    gains = dm.FrameGain(config, grid).row(5)
    for side in (0, 1):
        for x in (0, 1, 17, 62, 63):
            i, fx = dm.grid_position(x >> 1, config.step_x, 16)
            j, fy = dm.grid_position(5, config.step_y, 12)
            channel = 2 * (5 & 1) + (x & 1)
            cx, cy = config.centers[side]
            a, b = config.radial[side]
            g_grid = dm.grid_gain(grid, side, channel, i, fx, j, fy)
            g_rad = dm.radial_gain((x - cx) ** 2 + (5 - cy) ** 2, config.k_mant, config.k_shift, a, b)
            assert gains[side][x] == dm.combined_gain(g_grid, g_rad), (side, x)


@test
def grid_position_clamps_at_last_cell():
    assert dm.grid_position(160, 0x6666, 16) == (15, 255)
    assert dm.grid_position(239, 0x3333, 12) == (11, 243)
    assert dm.grid_position(10000, 0x3FFFF, 12) == (11, 255)


@test
def radial_gain_limits():
    assert dm.radial_gain(0, 0xFFFF, 0, 0xFFFF, 0xFFFF) == 16384
    assert dm.radial_gain(1 << 27, 0xFFFF, 0, 0xFFFF, 0xFFFF) == 65535
    # r2 = 1.0 gives rate 1.0
    assert dm.radial_gain(4, 16384, 2, 0x2000, 0x1000) == 16384 + 8192 + 4096


@test
def correction_and_pixel_clamps():
    assert dm.correct(40, 64, 65535) == 0
    assert dm.correct(1023, 0, 65535) == 4091
    assert dm.image_pixel(100, 200, -4096) == 0
    assert dm.image_pixel(4000, 4000, 0) == 4095
    assert dm.image_pixel(1000, 1001, -40) == 1961


@test
def zone_index_takes_remainders():
    assert dm.zone_index(0, 0, 9, 6) == 0
    assert dm.zone_index(134, 65, 9, 6) == 16 * 10 + 14
    assert dm.zone_index(159, 71, 9, 6) == 191
    assert dm.zone_index(499, 47, 40, 5) == 16 * 9 + 12


@test
def window_subpixel_and_confidence():
    costs = [5000] * 32
    costs[9], costs[10], costs[11] = 1300, 1000, 1100
    assert dm.window_fit(costs) == (0, -6, 32, 400, 1000)
    costs[9], costs[11] = 1100, 1300
    assert dm.window_fit(costs) == (0, -6, -32, 400, 1000)
    costs[9], costs[11] = 1250, 1100
    assert dm.window_fit(costs) == (0, -6, 27, 350, 1000)
    costs[9], costs[11] = 1100, 1250
    assert dm.window_fit(costs) == (0, -6, -27, 350, 1000)
    # 6,400 / 150 = 42.67 truncates toward zero on both sides
    costs[9], costs[11] = 1125, 1025
    assert dm.window_fit(costs) == (0, -6, 42, 150, 1000)
    costs[9], costs[11] = 1025, 1125
    assert dm.window_fit(costs) == (0, -6, -42, 150, 1000)


@test
def window_at_lane_edges_and_flat():
    costs = list(range(100, 132))
    assert dm.window_fit(costs) == (1, -16, 0, 0, 100)
    assert dm.window_fit(costs[::-1]) == (1, 15, 0, 0, 100)
    assert dm.window_fit([7] * 32) == (1, -16, 0, 0, 7)
    costs = [90000] * 32
    costs[20] = 0
    assert dm.window_fit(costs) == (0, 4, 0, 65535, 0)


@test
def record_words():
    assert dm.window_words(5, 3, 0, -6, -27, 350, 1000) == [0x18030005, 0x3AE5015E, 1000]
    assert dm.window_words(126, 382, 1, 15, 0, 0, 0x1FFFF) == [0x197E007E, 0x8F000000, 0x1FFFF]
    assert dm.zone_words(191, 7, 8) == [0x280000BF, 7, 8]
    assert dm.readback_words(0xE, 3) == [0x3400000E, 3]
    assert dm.frame_end_words(1, 0x10002, 0x18, 0) == [0x44010002, 0x18]


@test
def lane_sums_clamp_at_row_edges():
    left = [10, 20, 30, 40] + [0] * 36
    right = [0] * 40
    sums = dm.lane_block_sums(left, right, 4)
    # lane 0 (offset -2) reads left 10, 10, 10, 20, 30, 40, 0, ... in block 0
    assert sums[0] == [10 + 10 + 10 + 20 + 30 + 40, 0]
    # lane 3 (offset +1) reads left 20, 30, 40, 0 ...
    assert sums[3] == [90, 0]
    right[39] = 5
    left[39] = 250
    sums = dm.lane_block_sums(left, right, 4)
    # the short last block (8 columns) clamps to column 39 beyond the row
    assert sums[2][1] == 245 and sums[3][1] == 250 + 245
    assert sums[1][1] == 5 and sums[0][1] == 5


# Frame rules through the stream model

def start_frame_after(gap):
    stimulus, scene = small_stream()
    stimulus.idle(gap - 1)
    stimulus.frame(scene)
    stimulus.idle(200)
    stimulus.readback(dm.REG_STATUS)
    return run(stimulus)


@test
def sof_63_cycles_after_packet_is_dropped():
    model, image, records = start_frame_after(63)
    assert image == [] and model.stats["frames"] == 0
    assert readback_values(records) == [(dm.REG_STATUS, dm.START_LATE)]
    assert not [r for r in records if r.kind in (dm.WINDOW, dm.ZONE, dm.FRAME_END)]


@test
def sof_64_cycles_after_packet_is_accepted():
    model, image, records = start_frame_after(64)
    assert len(image) == 16 * 32 and model.stats["frames"] == 1
    assert readback_values(records) == [(dm.REG_STATUS, 0)]
    assert sum(1 for r in records if r.kind == dm.ZONE) == 192


@test
def image_beat_keeps_line_cycle_and_markers():
    model, image, _ = start_frame_after(64)
    first = image[0]
    last = image[-1]
    assert first.markers == 0b0101 and last.markers == 0b1010
    assert image[1].cycle == first.cycle + 1
    assert image[32].cycle == image[31].cycle + 65


@test
def pixel_reset_keeps_beats_up_to_n_minus_5():
    stimulus, scene = small_stream()
    stimulus.idle(100)
    low = {}

    def assert_reset(s):
        low["cycle"] = s.cycle
        s.pixel_reset(0)

    stimulus.frame(scene, before={(7, 10): assert_reset, (7, 30): lambda s: None},
                   blanking={7: lambda s: (s.idle(120), s.pixel_reset(1))}, rows=16)
    model, image, records = run(stimulus)
    assert image[-1].cycle == low["cycle"] - 5, (image[-1].cycle, low["cycle"])
    assert model.state == dm.VBLANK and model.stats["frames"] == 1
    assert not [r for r in records if r.kind == dm.FRAME_END]


@test
def first_beat_taken_is_m_plus_2():
    for delay, expected in ((1, 0), (2, 1)):
        stimulus, scene = small_stream()
        stimulus.pixel_reset(0)
        stimulus.idle(120)
        stimulus.pixel_reset(1)
        stimulus.idle(delay)
        stimulus.beat(0, eol=1, eof=1)
        stimulus.configure(scene.registers(zone=(2, 1)))
        stimulus.idle(100)
        stimulus.frame(scene)
        model, image, _ = run(stimulus)
        assert model.stats["frames"] == expected, (delay, model.stats["frames"])


@test
def frame_marker_without_line_marker_only_flags():
    stimulus, scene = small_stream()
    stimulus.idle(100)
    stimulus.frame(scene, markers={(3, 5): {"eof": 1}, (4, 6): {"sof": 1}})
    stimulus.idle(20)
    stimulus.readback(dm.REG_STATUS)
    model, image, records = run(stimulus)
    assert len(image) == 16 * 32
    assert image[3 * 32 + 5].markers == 0 and image[4 * 32 + 6].markers == 0
    ends = [r for r in records if r.kind == dm.FRAME_END]
    assert ends[0].words == dm.frame_end_words(0, 1, dm.FRAME_ERR, 0)


@test
def short_row_aborts_with_line_err():
    stimulus, scene = small_stream()
    stimulus.idle(100)
    stimulus.frame(scene, row_beats={6: 20})
    model, image, records = run(stimulus)
    assert len(image) == 6 * 32 + 19
    ends = [r for r in records if r.kind == dm.FRAME_END]
    assert ends[0].words == dm.frame_end_words(1, 1, dm.LINE_ERR, 0)
    assert not [r for r in records if r.kind == dm.ZONE]


@test
def pending_and_active_sets():
    stimulus, scene = small_stream()
    stimulus.idle(100)
    stimulus.frame(scene, blanking={2: lambda s: (s.write(dm.REG_BLACK_B, 0xFFFF_FFFF), s.readback(dm.REG_BLACK_B))})
    stimulus.idle(100)
    stimulus.write(dm.REG_CONTROL, 0)
    stimulus.write(dm.REG_CONTROL, 0x02000000)
    stimulus.readback(dm.REG_CONTROL)
    stimulus.write(dm.REG_ID, 0)
    stimulus.write(dm.REG_FRAME_COUNT, 0)
    stimulus.readback(dm.REG_ID)
    stimulus.readback(dm.REG_FRAME_COUNT)
    model, image, records = run(stimulus)
    assert readback_values(records) == [(dm.REG_BLACK_B, 0x03FF03FF), (dm.REG_CONTROL, 0x02000000),
                                        (dm.REG_ID, 0x44504600 | dm.SHIFTS), (dm.REG_FRAME_COUNT, 1)]
    assert model.active[dm.REG_BLACK_B] == dict(scene.registers())[dm.REG_BLACK_B]


@test
def status_write_one_to_clear():
    stimulus, _ = small_stream()
    stimulus.reserved(9)
    stimulus.readback(dm.REG_STATUS)
    stimulus.write(dm.REG_STATUS, dm.START_LATE)
    stimulus.readback(dm.REG_STATUS)
    stimulus.write(dm.REG_STATUS, dm.PACKET_ERR)
    stimulus.readback(dm.REG_STATUS)
    _, _, records = run(stimulus)
    assert readback_values(records) == [(1, dm.PACKET_ERR), (1, dm.PACKET_ERR), (1, 0)]


@test
def frame_on_unloaded_grid_is_refused():
    stimulus, scene = small_stream(grid=False)
    stimulus.grid(scene.grid_words()[:-1])
    stimulus.idle(100)
    stimulus.frame(scene)
    try:
        run(stimulus)
    except dm.StimulusError as error:
        assert "220" in str(error), error
    else:
        raise AssertionError("frame on an unloaded grid was not refused")


@test
def grid_load_rules():
    stimulus, scene = small_stream()
    stimulus.grid_load(7, 0x1234, beats=4)
    stimulus.idle(100)
    stimulus.frame(scene, blanking={1: lambda s: s.grid_load(8, 0x5678)})
    stimulus.idle(100)
    stimulus.grid_load(9, 0x9ABC, beats=3)
    stimulus.idle(100)
    stimulus.beat(packet_word(4))
    stimulus.readback(dm.REG_STATUS)
    stimulus.idle(100)
    model, image, records = run(stimulus)
    assert model.grid[7] == 0x1234
    assert model.grid[9] == 0x9ABC
    assert model.grid[8] == scene.grid_words()[8]
    assert readback_values(records)[-1] == (dm.REG_STATUS, dm.GRID_HBLANK)


@test
def phase_plane_and_windows_of_a_known_frame():
    # constant corrected values give equal lane costs of 0 and a flagged window at lane 0
    scene = Scene(128, 32, 2, regions=[], black=0)
    stimulus = Stimulus()
    stimulus.start()
    stimulus.configure(scene.registers(zone=(4, 2)))
    stimulus.configure([(dm.REG_BLACK_A, 0), (dm.REG_BLACK_B, 0), (dm.REG_RADIAL_K, 0), (dm.REG_CONTROL, 0x03040000)])
    stimulus.grid([sum(0x4000 << (16 * n) for n in range(8))] * dm.GRID_WORDS)
    stimulus.idle(100)
    word = 100 | (100 << 10) | (100 << 20) | (100 << 30)
    stimulus.frame(scene, patches={(y, k): word for y in range(32) for k in range(64)})
    model, image, records = run(stimulus)
    assert all(beat.data == 200 | (200 << 12) for beat in image)
    windows = [r.words for r in records if r.kind == dm.WINDOW]
    assert len(windows) == 1
    # bin = 8 * 100 = 800, q = 800 >> 4 = 50 on both sides
    assert windows[0] == dm.window_words(0, 0, 1, -(dm.SHIFTS // 2), 0, 0, 0)
    zones = [r.words for r in records if r.kind == dm.ZONE]
    assert zones[0] == dm.zone_words(0, 4 * 2 * 200, 4 * 2 * 200)
    assert zones[191] == dm.zone_words(191, 10 * 4 * 200, 10 * 4 * 200)


@test
def ambiguous_abort_is_refused():
    stimulus, _ = small_stream()
    scene = Scene(64, 32, 4)
    stimulus.configure(scene.registers(zone=(2, 2)))
    stimulus.idle(100)
    stimulus.frame(scene, row_beats={31: 20}, rows=33)
    try:
        run(stimulus)
    except dm.StimulusError:
        return
    raise AssertionError("abort inside the last row of a band was accepted")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
