#!/usr/bin/env python3
# DPFE test vector generator

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dpfe_model import (  # noqa: E402
    DROP_STATUS, FRAME_END, READBACK, RECORD_NAMES, REG_BLACK_A, REG_BLACK_B, REG_CENTER_L,
    REG_CENTER_R, REG_CONTROL, REG_DROP_COUNT, REG_FRAME_COUNT, REG_GEOMETRY, REG_ID, REG_RADIAL_K,
    REG_RADIAL_L, REG_RADIAL_R, REG_STATUS, REG_STEP_X, REG_STEP_Y, REG_ZONE, SHIFTS, WINDOW, ZONE,
    GRID_WORDS, Model, PACKET_ERR,
)
from stimulus import Region, Scene, Stimulus, beat_word, packet_word  # noqa: E402

END_MARKER = 0xFFFFFFFFFFFFFFFF
VBLANK = 4097
ALL_TYPES = (WINDOW, ZONE, READBACK, FRAME_END)


def split_regions(beats, rows, values, kinds=None, first_row=0):
    width = beats // len(values)
    regions = []
    for index, value in enumerate(values):
        kind = kinds[index] if kinds else "texture"
        last = beats - 1 if index == len(values) - 1 else (index + 1) * width - 1
        regions.append(Region(index * width, last, first_row, first_row + rows - 1, kind, value))
    return regions


def edge_lanes(shifts):
    return -(shifts // 2), shifts // 2 - 1


def program(stimulus, scene, grid=True, **options):
    stimulus.configure(scene.registers(**options))
    if grid:
        stimulus.grid(scene.grid_words(seed=scene.seed))


def readbacks(stimulus, addresses, spacing=8):
    for address in addresses:
        stimulus.readback(address)
        stimulus.idle(spacing - 1)


def clear_status(stimulus):
    stimulus.readback(REG_STATUS)
    stimulus.idle(7)
    stimulus.write(REG_STATUS, 0x3FF)
    stimulus.idle(7)


def next_frame(stimulus, last_beat, blanking=VBLANK):
    # Keep the product's vertical blanking and the 64 cycles that priming row 0 needs
    if stimulus.cycle > last_beat + blanking - 64:
        raise ValueError("packets run into the last 64 cycles before sen_sof")
    stimulus.wait_until(last_beat + blanking)


# Runs

def run_workload(shifts):
    low, high = edge_lanes(shifts)
    stimulus = Stimulus()
    stimulus.start()
    first = Scene(8192, 32, 101, regions=split_regions(
        4096, 32, [low, -11.3, -6.6, -2.2, None, 3.7, 8.4, high],
        ["texture", "texture", "texture", "texture", "flat", "texture", "texture", "texture"]))
    program(stimulus, first, zone=(256, 2), phase_shift=5)
    stimulus.idle(64)
    end = stimulus.frame(first)

    # refit the falloff and read back registers while the zone drain runs
    second = Scene(8192, 32, 102, falloff=(0.42, 0.15), regions=split_regions(
        4096, 32, [high, 9.2, 5.5, 1.3, -0.8, -4.4, None, low],
        ["texture", "texture", "texture", "texture", "texture", "texture", "flat", "texture"]))
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT, REG_GEOMETRY, REG_DROP_COUNT], spacing=40)
    for address, value in second.registers(zone=(256, 2), phase_shift=5):
        if address in (REG_CENTER_L, REG_CENTER_R, REG_RADIAL_K, REG_RADIAL_L, REG_RADIAL_R):
            stimulus.write(address, value)
    stimulus.idle(200)
    readbacks(stimulus, [REG_RADIAL_L, REG_STATUS], spacing=40)
    next_frame(stimulus, end)
    stimulus.frame(second)
    return stimulus


def run_pix_reset(shifts):
    low, high = edge_lanes(shifts)
    stimulus = Stimulus()
    stimulus.start()
    scene = Scene(320, 48, 201, regions=split_regions(160, 48, [low, 4.6, -7.2, high]))
    program(stimulus, scene)
    stimulus.idle(64)
    end = stimulus.frame(scene)

    # pixel data shaped like packets after the reset in the middle of row 30
    shaped = [
        packet_word(1, REG_GEOMETRY, 0x00200140),
        packet_word(1, REG_CONTROL, 0x00000000),
        packet_word(3, REG_CONTROL),
        packet_word(2, 0, 0x00),
        0, 0, 0, 0,
        packet_word(1, REG_ZONE, 0x00010001),
        packet_word(7, 0, 0x155),
    ]
    patches = {}
    for y in range(30, 48):
        for k in range(20 if y == 30 else 0, 160):
            patches[(y, k)] = shaped[(k + y) % len(shaped)]

    def hold_records(s):
        s.ready(0)
        s.readback(REG_ID)
        s.idle(9)
        s.readback(REG_GEOMETRY)

    second = Scene(320, 48, 202, regions=split_regions(160, 48, [2.5, -3.5, 6.0, -9.0]))
    next_frame(stimulus, end)
    stimulus.frame(second, patches=patches,
                   blanking={29: hold_records, 31: lambda s: s.ready(1)},
                   before={(30, 20): lambda s: s.pixel_reset(0), (30, 132): lambda s: s.pixel_reset(1)})

    # nothing decoded from the shaped data: registers hold their reset values
    stimulus.idle(300)
    readbacks(stimulus, range(16))

    # sen_sof one cycle after the first end marker that follows a reset
    stimulus.idle(200)
    stimulus.pixel_reset(0)
    stimulus.idle(120)
    stimulus.pixel_reset(1)
    stimulus.idle(1)
    stimulus.beat(beat_word(70, 66, 71, 65))
    stimulus.beat(0, eol=1, eof=1)
    late = Scene(320, 32, 203)
    end = stimulus.frame(late)
    stimulus.idle(200)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT, REG_GEOMETRY])

    # sen_sof exactly 64 cycles after it, accepted with the reset values
    stimulus.idle(4000)
    stimulus.pixel_reset(0)
    stimulus.idle(120)
    stimulus.pixel_reset(1)
    stimulus.idle(2)
    stimulus.beat(0, eol=1, eof=1)
    stimulus.idle(63)
    plain = Scene(320, 240, 204, full=380, regions=split_regions(160, 240, [-5.5, 3.3, None, 10.7]))
    end = stimulus.frame(plain)
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
    return stimulus


def run_af_reset(shifts):
    stimulus = Stimulus()
    stimulus.start()
    scene = Scene(320, 64, 301, regions=split_regions(160, 64, [-6.1, 2.2, 7.9, -12.5]))
    program(stimulus, scene, zone=(10, 5))
    stimulus.idle(64)

    # reset the autofocus side while the first window records are made
    def release(s):
        s.idle(10)
        s.autofocus_reset(1)
        s.idle(2)
        readbacks(s, [REG_ID, REG_STATUS, REG_DROP_COUNT])

    end = stimulus.frame(scene, before={(31, 40): lambda s: s.autofocus_reset(0)}, blanking={31: release})

    # reset it again in the middle of the zone drain
    stimulus.idle(600)
    stimulus.autofocus_reset(0)
    stimulus.idle(150)
    stimulus.autofocus_reset(1)
    stimulus.idle(2)
    readbacks(stimulus, [REG_FRAME_COUNT, REG_STATUS, REG_DROP_COUNT])

    second = Scene(320, 32, 302, regions=split_regions(160, 32, [3.0, -3.0, 9.5, 0.4]))
    stimulus.idle(100)
    program(stimulus, second, grid=False, zone=(10, 2))
    next_frame(stimulus, end)
    end = stimulus.frame(second)
    stimulus.idle(2000)
    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])
    return stimulus


def run_packets(shifts):
    stimulus = Stimulus()
    stimulus.start()

    # reset values, masking, read-only registers and reserved opcodes
    readbacks(stimulus, range(16))
    scene = Scene(320, 32, 401, regions=split_regions(160, 32, [-4.2, 5.1, 11.6, -13.3]))
    registers = scene.registers()

    # both levels of every bit of every pending register
    for pattern in (0x5A5A5A5A, 0xA5A5A5A5):
        for address, _ in registers:
            stimulus.write(address, pattern)
            readbacks(stimulus, [address])

    stimulus.configure(registers)
    control = dict(registers)[REG_CONTROL]
    stimulus.write(REG_CONTROL, 0xFFFFFFFF)
    readbacks(stimulus, [REG_CONTROL])
    stimulus.write(REG_CONTROL, control)
    readbacks(stimulus, [REG_CONTROL])
    stimulus.write(REG_ID, 0x12345678)
    stimulus.write(REG_FRAME_COUNT, 5)
    stimulus.write(REG_DROP_COUNT, 0xFFFF)
    readbacks(stimulus, [REG_ID, REG_FRAME_COUNT, REG_DROP_COUNT])
    stimulus.nop()
    stimulus.idle(3)
    stimulus.nop()
    stimulus.reserved(4)
    stimulus.reserved(15, 3, 0xDEADBEEF)
    stimulus.idle(5)
    readbacks(stimulus, [REG_STATUS])
    stimulus.write(REG_STATUS, 0)
    readbacks(stimulus, [REG_STATUS])
    stimulus.write(REG_STATUS, PACKET_ERR)
    readbacks(stimulus, [REG_STATUS])

    # full grid with valid gaps, then one word of grid row 0 rewritten just in time
    words = scene.grid_words(seed=scene.seed)
    stimulus.grid(words, gap_every=7)
    stimulus.idle(300)
    late_word = words[3] ^ 0x0FF00FF00FF00FF00FF00FF00FF00FF0
    stimulus.grid_load(3, late_word, gap=2)
    stimulus.idle(63)

    # first frame, with writes, a readback and a grid load in horizontal blanking
    black = 60 | (62 << 16)
    new_control = (control & ~0x1FFF) | (0x1FC0 & 0x1FFF)
    blanking = {
        3: lambda s: (s.write(REG_BLACK_A, black), s.readback(REG_BLACK_A)),
        5: lambda s: s.grid_load(20, 0x1234_5678_9ABC_DEF0_1234_5678_9ABC_DEF0),
        6: lambda s: s.readback(REG_STATUS),
        10: lambda s: (s.write(REG_CONTROL, new_control), s.write(REG_RADIAL_K, dict(registers)[REG_RADIAL_K] + 900)),
        12: lambda s: s.readback(REG_FRAME_COUNT),
        20: lambda s: (s.write(REG_BLACK_A, black), s.idle(20), s.readback(REG_CONTROL)),
    }
    end = stimulus.frame(scene, blanking=blanking)

    # a grid load cut by the next sen_sof after a long gap
    stimulus.idle(300)
    clear_status(stimulus)
    readbacks(stimulus, [REG_BLACK_A, REG_CONTROL, REG_RADIAL_K])
    stimulus.wait_until(end + VBLANK - 200)
    stimulus.grid_load(3, words[3], beats=2)
    next_frame(stimulus, end)
    second = Scene(320, 32, 402, regions=split_regions(160, 32, [7.7, -1.9, -10.4, 14.2]))
    end = stimulus.frame(second)

    # a write 10 cycles before sen_sof drops the frame
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
    clear_status(stimulus)
    stimulus.wait_until(end + VBLANK - 10)
    stimulus.write(REG_ZONE, 9 | (2 << 16))
    stimulus.idle(9)
    dropped = Scene(320, 32, 403)
    blanking = {
        4: lambda s: s.grid_load(5, 0),
        9: lambda s: s.write(REG_STEP_Y, ((12 << 18) // 32) - 700),
        10: lambda s: s.readback(REG_STEP_Y),
    }
    end = stimulus.frame(dropped, blanking=blanking)

    # next frame uses every pending write, with valid gaps inside its lines
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT, REG_ZONE])
    clear_status(stimulus)
    stimulus.write(REG_DROP_COUNT, 0)
    readbacks(stimulus, [REG_DROP_COUNT, REG_STATUS])
    next_frame(stimulus, end)
    fourth = Scene(320, 32, 404, regions=split_regions(160, 32, [0.6, 6.6, -6.6, 12.1]))
    gaps = {(y, k): (lambda n: (lambda s: s.idle(n)))(1 + (y + k) % 3)
            for y in range(32) for k in (17, 64, 100, 141) if y % 3 == 1}
    end = stimulus.frame(fourth, before=gaps)
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
    return stimulus


def run_new_set(shifts):
    low, high = edge_lanes(shifts)
    stimulus = Stimulus()
    stimulus.start()
    wide = Scene(8192, 16, 501, regions=split_regions(4096, 16, [low, -3.3, 2.1, 7.5, high, 0.0, -8.8, 12.0]))
    program(stimulus, wide, zone=(256, 1))
    stimulus.idle(64)
    end = stimulus.frame(wide)

    # every register and the whole grid change for a 320 by 240 frame
    small = Scene(320, 240, 502, falloff=(0.6, 0.2), black=58,
                  regions=split_regions(160, 240, [-9.1, 0.7, 6.3, high]))
    stimulus.idle(400)
    registers = small.registers(phase_shift=6, pedestal=-40)
    stimulus.configure(registers[:-1])
    stimulus.grid(small.grid_words(seed=small.seed))
    readbacks(stimulus, [REG_GEOMETRY, REG_CENTER_L, REG_RADIAL_K])
    sof = max(end + VBLANK, stimulus.cycle + 200)
    stimulus.wait_until(sof - 64)
    stimulus.write(*registers[-1])
    stimulus.wait_until(sof)
    stimulus.frame(small)
    return stimulus


def run_geometry(shifts):
    low, high = edge_lanes(shifts)
    stimulus = Stimulus()
    stimulus.start()
    first = Scene(320, 240, 601, regions=split_regions(160, 120, [low, 3.5, -2.5, 8.1])
                  + split_regions(160, 120, [5.0, None, -11.7, high], first_row=120))
    program(stimulus, first, zone=(10, 20))
    stimulus.idle(64)
    end = stimulus.frame(first)

    # 1,000 wide: a short last block, and zones that no beat reaches
    second = Scene(1000, 48, 602, regions=split_regions(500, 48, [-14.0, -7.5, 0.9, 6.6, 13.4]))
    stimulus.idle(300)
    program(stimulus, second, zone=(40, 5))
    next_frame(stimulus, end)
    end = stimulus.frame(second)

    # full width, whose last block needs the blanking after each phase row
    third = Scene(8192, 32, 603, regions=split_regions(4096, 32, [3.1, -5.9, 10.2, low, -1.1, 6.4, -12.8, high]))
    stimulus.idle(300)
    program(stimulus, third, zone=(256, 2))
    next_frame(stimulus, end)
    end = stimulus.frame(third)

    # grid steps away from the normal setting: fractions of a cell per beat, and no step down
    for seed, step_x, step_y in ((604, 0x18000, 0x24924), (605, 0x24924, 0), (606, 0x2FFFF, 0x3FFFF)):
        stepped = Scene(320, 32, seed, regions=split_regions(160, 32, [4.4, -8.3, 1.7, -0.9]))
        stimulus.idle(300)
        program(stimulus, stepped, grid=False, zone=(10, 2))
        stimulus.configure([(REG_STEP_X, step_x), (REG_STEP_Y, step_y)])
        next_frame(stimulus, end)
        end = stimulus.frame(stepped)
    return stimulus


def run_extremes(shifts):
    low, high = edge_lanes(shifts)
    stimulus = Stimulus()
    stimulus.start()

    # lane edges, a saturated flat area, dark pixels under the black level and a hard-edged texture
    regions = [
        Region(0, 63, 0, 31, "texture", low),
        Region(64, 95, 0, 31, "texture", 3.4),
        Region(96, 159, 0, 31, "texture", high),
        Region(0, 79, 32, 63, "bright", 0),
        Region(80, 95, 32, 63, "dark", 0),
        Region(96, 159, 32, 63, "contrast", -5),
    ]
    scene = Scene(320, 64, 701, regions=regions, full=1000, noise=0.2)
    program(stimulus, scene, phase_shift=4, zone=(10, 5))
    stimulus.idle(64)
    end = stimulus.frame(scene)

    # largest gains everywhere, the most negative pedestal
    strong = Scene(320, 32, 702, black=0, full=1400, regions=split_regions(160, 32, [low, -2.0, 9.0, high]))
    stimulus.idle(300)
    stimulus.configure([
        (REG_GEOMETRY, 320 | (32 << 16)),
        (REG_BLACK_A, 0),
        (REG_BLACK_B, 0),
        (REG_CONTROL, 0x1000 | (7 << 16) | (3 << 24)),
        (REG_STEP_Y, (12 << 18) // 32),
        (REG_CENTER_L, 8191 | (8191 << 16)),
        (REG_CENTER_R, 0 | (8191 << 16)),
        (REG_RADIAL_K, 0xFFFF),
        (REG_RADIAL_L, 0xFFFFFFFF),
        (REG_RADIAL_R, 0xFFFFFFFF),
        (REG_ZONE, 10 | (2 << 16)),
    ])
    stimulus.grid([(1 << 128) - 1] * GRID_WORDS)
    next_frame(stimulus, end)
    end = stimulus.frame(strong)

    # black above every raw value, the largest pedestal
    flat = Scene(320, 16, 703)
    stimulus.idle(300)
    stimulus.configure([
        (REG_GEOMETRY, 320 | (16 << 16)),
        (REG_BLACK_A, 1023 | (1000 << 16)),
        (REG_BLACK_B, 1023 | (1023 << 16)),
        (REG_CONTROL, 0x0FFF | (0 << 16) | (3 << 24)),
        (REG_STEP_Y, (12 << 18) // 16),
        (REG_ZONE, 10 | (1 << 16)),
    ])
    next_frame(stimulus, end)
    end = stimulus.frame(flat)

    # full width at the largest gains, so that zone and row sums reach their top bits
    wide = Scene(8192, 16, 704, black=0, full=1400,
                 regions=split_regions(4096, 16, [low, 5.2, None, -7.7, high, 2.6, -0.4, 9.9],
                                       ["texture", "texture", "bright", "contrast", "texture", "bright",
                                        "texture", "contrast"]))
    stimulus.idle(300)
    stimulus.configure([
        (REG_GEOMETRY, 8192 | (16 << 16)),
        (REG_BLACK_A, 0),
        (REG_BLACK_B, 0),
        (REG_CONTROL, 0x1000 | (7 << 16) | (3 << 24)),
        (REG_STEP_X, (16 << 18) // 4096),
        (REG_STEP_Y, (12 << 18) // 16),
        (REG_CENTER_L, 8191 | (8191 << 16)),
        (REG_CENTER_R, 0 | (8191 << 16)),
        (REG_ZONE, 4095 | (16 << 16)),
    ])
    next_frame(stimulus, end)
    end = stimulus.frame(wide)
    return stimulus


def run_ready_gap(shifts):
    stimulus = Stimulus()
    stimulus.start()
    scene = Scene(320, 240, 801, regions=split_regions(160, 240, [-3.7, 4.4, -8.0, 1.2]))
    program(stimulus, scene)
    stimulus.idle(64)

    # hold af_rec_ready low for 180 rows, far beyond the 580 ns that the FIFO covers
    end = stimulus.frame(scene, before={(20, 0): lambda s: s.ready(0), (200, 0): lambda s: s.ready(1)})

    # read back during the zone drain
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT, REG_FRAME_COUNT, REG_GEOMETRY, REG_STATUS], spacing=60)
    stimulus.write(REG_DROP_COUNT, 0)
    readbacks(stimulus, [REG_DROP_COUNT], spacing=60)
    clear_status(stimulus)
    second = Scene(320, 32, 802, regions=split_regions(160, 32, [6.0, -6.0, 2.5, 10.0]))
    program(stimulus, second, grid=False, zone=(10, 2))
    next_frame(stimulus, end)
    end = stimulus.frame(second)
    stimulus.idle(2000)
    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])

    # with af_rec_ready low, window records fill the FIFO and a frame-end record waits for room
    def fill(seed, last_beat):
        wide = Scene(1000, 48, seed, regions=split_regions(500, 48, [-9.5, -2.4, 4.1, 11.3, 0.8]))
        stimulus.idle(300)
        program(stimulus, wide, grid=False, zone=(25, 4), zones=0)
        next_frame(stimulus, last_beat)
        stimulus.ready(0)
        return stimulus.frame(wide)

    # the next frame completes while that record still waits, and its window records are dropped
    end = fill(803, end)
    held = Scene(320, 32, 804, regions=split_regions(160, 32, [-7.0, 3.5, 0.5, 8.0]))
    stimulus.idle(300)
    program(stimulus, held, grid=False, zone=(10, 2), zones=0)
    next_frame(stimulus, end)
    end = stimulus.frame(held)

    # a second frame ends during the wait, so the held frame-end record is dropped (FEND_DROP)
    complete = Scene(320, 32, 807, regions=split_regions(160, 32, [5.3, -10.2, 2.9, -4.6]))
    stimulus.idle(300)
    program(stimulus, complete, grid=False, zone=(10, 2), windows=0)
    next_frame(stimulus, end)
    end = stimulus.frame(complete)
    stimulus.idle(300)
    stimulus.ready(1)

    # again, with the next frame aborted by a short row
    def release(s):
        s.idle(300)
        s.ready(1)

    end = fill(805, end)
    aborted = Scene(320, 48, 806)
    stimulus.idle(300)
    program(stimulus, aborted, grid=False, zone=(10, 4))
    next_frame(stimulus, end)
    end = stimulus.frame(aborted, row_beats={1: 90}, blanking={1: release})
    stimulus.idle(2000)
    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])

    # a frame ends during a third wait and the next one starts, so the held record is sent at once
    # when af_rec_ready rises in that next frame
    end = fill(808, end)
    held = Scene(320, 32, 809, regions=split_regions(160, 32, [-1.4, 7.3, -9.6, 3.8]))
    stimulus.idle(300)
    program(stimulus, held, grid=False, zone=(10, 2), zones=0)
    next_frame(stimulus, end)
    end = stimulus.frame(held)
    following = Scene(320, 32, 810, regions=split_regions(160, 32, [8.8, -2.7, 0.2, -6.9]))
    stimulus.idle(300)
    program(stimulus, following, grid=False, zone=(10, 2), windows=0)
    next_frame(stimulus, end)
    stimulus.frame(following, before={(4, 0): lambda s: s.ready(1)})
    stimulus.idle(2000)
    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])
    return stimulus


def run_markers(shifts):
    stimulus = Stimulus()
    stimulus.start()
    tall = Scene(320, 40, 901, regions=split_regions(160, 40, [-2.8, 5.6, -10.1, 8.8]))
    program(stimulus, tall, zone=(10, 4))
    stimulus.idle(64)
    end = stimulus.frame(tall)

    def reprogram(height, last_beat):
        stimulus.idle(300)
        clear_status(stimulus)
        stimulus.configure([(REG_GEOMETRY, 320 | (height << 16)), (REG_STEP_Y, (12 << 18) // height),
                            (REG_ZONE, 10 | (max(1, height // 12) << 16))])
        next_frame(stimulus, last_beat)

    # frame markers without their line markers only set FRAME_ERR
    reprogram(40, end)
    end = stimulus.frame(Scene(320, 40, 902, regions=split_regions(160, 40, [1.5, -6.5, 12.5, -1.0])),
                         markers={(10, 50): {"eof": 1}, (12, 7): {"sof": 1}})

    # short row in band 2: window records of band 1 are still sent
    reprogram(48, end)
    end = stimulus.frame(Scene(320, 48, 903, regions=split_regions(160, 48, [4.0, -4.0, 9.0, -9.0])),
                         row_beats={34: 100})

    # long row
    reprogram(20, end)
    end = stimulus.frame(Scene(320, 20, 904), row_beats={5: 170})

    # second sen_sol inside a row
    reprogram(20, end)
    end = stimulus.frame(Scene(320, 20, 905), markers={(8, 60): {"sol": 1}})

    # a new frame starts after 18 of 20 rows
    reprogram(20, end)
    end = stimulus.frame(Scene(320, 20, 906), rows=38, markers={(18, 0): {"sof": 1}})

    # frame longer than programmed, after band 1 has completed
    reprogram(40, end)
    end = stimulus.frame(Scene(320, 40, 907, regions=split_regions(160, 40, [-3.0, 3.0, -7.0, 7.0])), rows=44)

    # line in vertical blanking without sen_sof
    reprogram(20, end)
    end = stimulus.frame(Scene(320, 20, 908), markers={(0, 0): {"sof": 0}})

    # a clean frame afterwards
    reprogram(32, end)
    end = stimulus.frame(Scene(320, 32, 909, regions=split_regions(160, 32, [2.0, -12.0, 6.0, 0.0])))
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
    return stimulus


def run_readback_queue(shifts):
    stimulus = Stimulus()
    stimulus.start()
    scene = Scene(320, 48, 1001, regions=split_regions(160, 48, [-5.0, 5.0, -11.0, 11.0]))
    program(stimulus, scene)
    stimulus.idle(64)

    # fill the FIFO with af_rec_ready low, then queue readbacks behind it
    stimulus.ready(0)
    end = stimulus.frame(scene)
    stimulus.idle(1500)
    readbacks(stimulus, [REG_ID, REG_GEOMETRY, REG_CONTROL, REG_STEP_X, REG_STEP_Y, REG_ZONE, REG_STATUS,
                         REG_CENTER_L, REG_CENTER_R, REG_FRAME_COUNT], spacing=20)

    # the next frame starts with the drain unfinished
    second = Scene(320, 48, 1002, regions=split_regions(160, 48, [8.0, -8.0, 2.0, -2.0]))
    next_frame(stimulus, end)
    end = stimulus.frame(second, before={(4, 0): lambda s: s.ready(1)})

    # with af_rec_ready high, requests 8 cycles apart and a burst of three
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT, REG_FRAME_COUNT, REG_BLACK_A], spacing=8)
    stimulus.idle(100)
    stimulus.readback(REG_RADIAL_K)
    stimulus.readback(REG_RADIAL_L)
    stimulus.readback(REG_RADIAL_R)
    stimulus.idle(100)
    clear_status(stimulus)
    readbacks(stimulus, [REG_STATUS])
    return stimulus


def run_zone_tail(shifts):
    stimulus = Stimulus()
    stimulus.start()
    first = Scene(320, 72, 1101, regions=split_regions(160, 72, [-7.4, 1.8, 5.9, -0.6]))
    program(stimulus, first, zone=(9, 6))
    stimulus.idle(64)
    end = stimulus.frame(first)

    second = Scene(320, 88, 1102, regions=split_regions(160, 88, [10.3, -4.8, 3.3, -9.9]))
    stimulus.idle(300)
    program(stimulus, second, grid=False, zone=(10, 7))
    next_frame(stimulus, end)
    stimulus.frame(second)
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS])
    return stimulus


def run_record_enables(shifts):
    stimulus = Stimulus()
    stimulus.start()
    first = Scene(320, 48, 1201, regions=split_regions(160, 48, [-6.4, 3.9, 10.8, -1.6]))
    program(stimulus, first, zone=(10, 4))
    stimulus.idle(64)
    end = stimulus.frame(first)

    # program the next frame and its record switches in vertical blanking
    def switch(scene, windows, zones, zone):
        stimulus.idle(300)
        program(stimulus, scene, grid=False, zone=zone, windows=windows, zones=zones)
        readbacks(stimulus, [REG_CONTROL])

    # zone records off, written while the first frame's zone drain runs
    second = Scene(320, 40, 1202, regions=split_regions(160, 40, [7.1, -9.6, 0.3, 4.8]))
    switch(second, 1, 0, (10, 4))
    next_frame(stimulus, end)
    end = stimulus.frame(second)

    # window records off and zone records on, then both off
    third = Scene(320, 48, 1203, regions=split_regions(160, 48, [2.2, -4.1, -11.0, 8.5]))
    switch(third, 0, 1, (20, 4))
    next_frame(stimulus, end)
    end = stimulus.frame(third)

    fourth = Scene(320, 32, 1204, regions=split_regions(160, 32, [-2.9, 5.7, 12.4, -8.1]))
    switch(fourth, 0, 0, (10, 2))
    next_frame(stimulus, end)
    end = stimulus.frame(fourth)

    # both on again
    fifth = Scene(320, 48, 1205, regions=split_regions(160, 48, [9.3, 1.1, -5.2, -12.0]))
    switch(fifth, 1, 1, (10, 4))
    next_frame(stimulus, end)
    end = stimulus.frame(fifth)

    # zone records off for a frame that a short row aborts, with no frame after it
    last = Scene(320, 48, 1206, regions=split_regions(160, 48, [-3.3, 6.6, -9.9, 3.3]))
    switch(last, 1, 0, (10, 4))
    next_frame(stimulus, end)
    stimulus.frame(last, row_beats={21: 90})
    stimulus.idle(300)
    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
    return stimulus


NO_DROPS = ()

RUNS = {
    "workload": (run_workload, NO_DROPS, """
Two frames 8,192 wide and 32 rows tall at full rate, with 64 cycles of horizontal blanking and
4,096 of vertical blanking, af_rec_ready high throughout. Regions of the scene sit at the first and
last lane, at fractional disparities and on a flat area. The falloff is refitted in the vertical
blanking, where registers are also read back while the zone drain runs. No record may be lost.
"""),
    "pix_reset": (run_pix_reset, (READBACK,), """
After a 320 by 48 frame, pix_rst_n is low for 112 cycles from column 20 of row 30 of the next frame.
The rest of that row and the later rows carry pixel data shaped like register writes, readback
requests, a grid load and a reserved opcode, which must not be decoded. Two readback requests made
with af_rec_ready low just before the reset can be lost with the FIFO. Every register is then read
back at its reset value. A second reset is followed by an end marker in the first cycle taken and a
sen_sof one cycle later (START_LATE, frame dropped). A third reset is followed by sen_sof exactly 64
cycles after the end marker, accepted as a 320 by 240 frame with the reset values and the grid loaded
before the resets.
"""),
    "af_reset": (run_af_reset, ALL_TYPES, """
af_rst_n is low for 130 cycles while the first window records of a 320 by 64 frame are made, and for
150 cycles in the middle of its zone drain. Readback requests follow each release from the first
cycle in which the pixel side sees it. A second frame runs with no reset. Records made while the
autofocus side is in reset are dropped and counted.
"""),
    "packets": (run_packets, NO_DROPS, """
Reset values of every register, masking of unused bits, writes to read-only registers, two writes to
one register, STATUS and DROP_COUNT writes, no-operation and reserved opcodes, and a full grid load
with valid gaps. A grid word of row 0 is rewritten with its last beat 64 cycles before sen_sof. In the
first frame, writes, readbacks and a grid load (GRID_HBLANK) sit in horizontal blanking. A grid load
cut by sen_sof after a long gap sets PACKET_ERR. A write 10 cycles before sen_sof drops the third
frame (START_LATE), whose blanking holds another grid load and a write. The fourth frame has valid
gaps inside its lines.
"""),
    "new_set": (run_new_set, NO_DROPS, """
A frame 8,192 wide and 16 rows tall, then a 320 by 240 frame whose geometry, black levels, pedestal,
phase shift, steps, centers, coefficients, zone size and whole grid are written in the vertical
blanking between, the last write 64 cycles before sen_sof. Row 0 of the second frame must use the
new set.
"""),
    "geometry": (run_geometry, NO_DROPS, """
Frames of 320 by 240; 1,000 by 48, whose last correlation block has 20 columns and whose zone size
leaves zone columns 13 to 15 and zone rows 10 and 11 without beats (their sums are 0); and 8,192 by
32, whose rightmost window needs the blanking after each phase row. Then three 320 by 32 frames
whose grid steps differ from the normal setting: STEP_X 0x18000 and STEP_Y 0x24924, STEP_X
0x24924 and STEP_Y 0, and STEP_X 0x2FFFF and STEP_Y 0x3FFFF.
"""),
    "extremes": (run_extremes, NO_DROPS, """
A 320 by 64 frame with windows at the first and last lane, a saturated flat area with equal lane
costs, raw values below the black level, and a hard-edged texture whose confidence saturates. Then
a 320 by 32 frame with every grid gain at 0xFFFF, the largest radial coefficients, distant centers
and the most negative pedestal, and a 320 by 16 frame with black levels above every raw value and
the largest pedestal. Last, an 8,192 by 16 frame at the same gains with a zone of 4,095 beats by 16
rows, whose row sums pass 2^24 and whose zone sums pass 2^28.
"""),
    "ready_gap": (run_ready_gap, (WINDOW, FRAME_END), """
af_rec_ready is low from row 20 to row 200 of a 320 by 240 frame, so window records are dropped and
counted. With it high again, STATUS, DROP_COUNT and other registers are read back during the zone
drain, DROP_COUNT is cleared, and a second frame runs with no drop. Then af_rec_ready is low through
a 1,000 by 48 frame with zone records off, whose window records fill the FIFO, so that its frame-end
record waits for room. Two 320 by 32 frames run to their end during the wait. The window records of
the first are dropped and its frame-end record is held. The end of the second drops that held record
(FEND_DROP, counted in DROP_COUNT), and the second frame's record waits in its place. af_rec_ready
rises 300 cycles later, and the zone records and frame-end record of the second frame must follow.
The wait is repeated with the next frame aborted by a short row in row 1, which drops nothing. In a
third wait one frame ends and the next starts, and af_rec_ready rises in row 4 of that next frame,
so the held frame-end record is sent at once. The window drops during a wait are reported by the
frame-end record that was waiting, since the count runs from the previous frame-end record taken.
STATUS and DROP_COUNT are read back after the second and third waits.
"""),
    "markers": (run_markers, NO_DROPS, """
A clean frame, then frames with a frame marker without its line marker (FRAME_ERR only), a short row
after band 1 (LINE_ERR, window records of band 1 still sent), a long row, a second sen_sol within a
row, sen_sof at row 18 of a 20-row frame, a frame four rows longer than programmed (FRAME_ERR), a
line in vertical blanking without sen_sof (frame dropped), and a clean frame. STATUS is read back
and cleared between frames.
"""),
    "readback_queue": (run_readback_queue, (ZONE, READBACK), """
af_rec_ready is low from before a 320 by 48 frame, so the FIFO fills with its window and zone
records. Ten readback requests 20 cycles apart then meet a full FIFO and two waiting requests
(RB_DROP). The next frame starts with the zone drain unfinished (ZONE_OVERRUN, the remaining zone
records lost) and af_rec_ready rises in its row 4. Afterwards readbacks 8 cycles apart and a burst
of three follow.
"""),
    "zone_tail": (run_zone_tail, NO_DROPS, """
Frames of 320 by 72 (zone size 9 by 6) and 320 by 88 (zone size 10 by 7). Neither height is a
multiple of 16, so the last zone rows are written after the last window record, and the last zone
column and row take the remainders.
"""),
    "record_enables": (run_record_enables, NO_DROPS, """
Six 320-wide frames with the record switches of CONTROL changed in the vertical blanking between
them: both on, zone records off (written while the first frame's zone drain runs), window records
off, both off, both on, and zone records off for a last frame that a short row aborts in row 21.
No frame follows, so the aborted frame's frame-end record must come without a later sen_sof.
"""),
}


# Files

def write_hex(path, words):
    with open(path, "w") as handle:
        handle.writelines(f"{word:016X}\n" for word in words)
        handle.write(f"{END_MARKER:016X}\n")


def stimulus_words(commands):
    codes = {"pixel": 3, "autofocus": 4, "ready": 5}
    for command in commands:
        kind = command[0]
        if kind == "beat":
            _, data, sol, eol, sof, eof = command
            yield (1 << 60) | data | (sol << 40) | (eol << 41) | (sof << 42) | (eof << 43)
        elif kind == "idle":
            yield (2 << 60) | command[1]
        else:
            yield (codes[kind] << 60) | command[1]


def info_text(name, summary, allowed, model, records, sizes, shifts):
    counts = {kind: sum(1 for r in records if r.kind == kind) for kind in ALL_TYPES}
    words = sum(len(r.words) for r in records)
    lines = [
        f"Generated by model/gen_vectors.py from the reference model (SHIFTS {shifts}). Do not edit.",
        "",
        f"Run {name}",
        "",
        summary.strip(),
        "",
        "Figures",
        f"  pixel cycles       {model.stats['cycles']}",
        f"  beats taken        {model.stats['beats']}",
        f"  accepted frames    {model.stats['frames']}",
        f"  image beats        {model.stats['image_beats']}",
    ]
    for kind in ALL_TYPES:
        lines.append(f"  {RECORD_NAMES[kind] + ' records':19}{counts[kind]}")
    lines.append(f"  record words       {words}")
    for file_name, size in sizes:
        lines.append(f"  {file_name:19}{size} bytes")
    lines += ["", "Drops"]
    if allowed:
        names = " ".join(RECORD_NAMES[kind].replace(" ", "-") for kind in allowed)
        lines += [
            f"allow-missing: {names}",
            "drop-dependent: frame-end payload [31:16]; STATUS bits "
            f"0x{DROP_STATUS:03X} in frame-end records and STATUS readbacks; DROP_COUNT readbacks",
            "",
            "Records of the listed types may be missing, and the fields above may differ from rec.hex,",
            "which lists every record that the run makes when nothing is dropped.",
        ]
    else:
        lines += ["allow-missing: none", "", "Every image beat and every record must arrive exactly as listed."]
    lines += ["", "Events of the model (pixel cycle, event)"]
    lines += [f"  {cycle:>9} {note}" for cycle, note in model.log if cycle >= 0]
    return "\n".join(lines) + "\n"


def check_order(records):
    # Zone records follow their frame's last window record, and the frame-end record its last zone record
    position = {}
    for index, record in enumerate(records):
        if record.frame is not None:
            position.setdefault((record.frame, record.kind), []).append(index)
    for (frame, kind), indices in position.items():
        if kind == ZONE and max(position.get((frame, WINDOW), [-1])) > min(indices):
            raise ValueError(f"frame {frame}: a zone record precedes a window record")
        if kind == FRAME_END and max(position.get((frame, ZONE), [-1])) > min(indices):
            raise ValueError(f"frame {frame}: the frame-end record precedes a zone record")


def generate(name, folder, shifts):
    builder, allowed, summary = RUNS[name]
    started = time.time()
    print(f"{name}: building stimulus", flush=True)
    stimulus = builder(shifts)
    print(f"{name}: running the model over {stimulus.cycle} cycles", flush=True)
    model = Model(shifts)
    image, records = model.run(stimulus.commands)
    if READBACK not in allowed:
        requests = [record.made for record in records if record.kind == READBACK]
        close = [(a, b) for a, b in zip(requests, requests[1:]) if b - a < 8]
        if close:
            raise ValueError(f"{name}: readback requests {close[0]} are closer than the 8 cycles "
                             "that rule out RB_DROP")

    check_order(records)

    os.makedirs(folder, exist_ok=True)
    stim_path = os.path.join(folder, "stim.hex")
    img_path = os.path.join(folder, "img.hex")
    rec_path = os.path.join(folder, "rec.hex")
    write_hex(stim_path, stimulus_words(stimulus.commands))
    write_hex(img_path, ((beat.cycle << 32) | (beat.markers << 24) | beat.data for beat in image))
    write_hex(rec_path, (word for record in records for word in record.words))
    sizes = [(os.path.basename(p), os.path.getsize(p)) for p in (stim_path, img_path, rec_path)]
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write(info_text(name, summary, allowed, model, records, sizes, shifts))
    total = sum(size for _, size in sizes)
    print(f"{name}: {model.stats['cycles']} cycles, {len(image)} image beats, {len(records)} records, "
          f"{total} bytes, {time.time() - started:.1f} s", flush=True)
    return model.stats["cycles"], total


def main():
    parser = argparse.ArgumentParser(description="Write the DPFE test vectors from the reference model.")
    parser.add_argument("folder", help="output folder, normally tests/cases")
    parser.add_argument("--only", action="append", metavar="NAME", help="generate only this run (repeatable)")
    parser.add_argument("--shifts", type=int, default=SHIFTS, help="SHIFTS of the design")
    parser.add_argument("--list", action="store_true", help="list the runs and exit")
    arguments = parser.parse_args()
    if arguments.list:
        print("\n".join(RUNS))
        return 0
    names = arguments.only or list(RUNS)
    unknown = [name for name in names if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {', '.join(unknown)}; runs are {', '.join(RUNS)}")

    cycles = 0
    size = 0
    for name in names:
        run_cycles, run_size = generate(name, os.path.join(arguments.folder, name), arguments.shifts)
        cycles += run_cycles
        size += run_size
    print(f"{len(names)} runs, {cycles} pixel cycles, {size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
