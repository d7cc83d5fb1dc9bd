# DPFE reference model

import math
from collections import namedtuple

SHIFTS = 24

# Frame states
SYNC = "SYNC"
VBLANK = "VBLANK"
ACTIVE = "ACTIVE"
DROP = "DROP"

# Register addresses
REG_ID = 0x0
REG_STATUS = 0x1
REG_GEOMETRY = 0x2
REG_BLACK_A = 0x3
REG_BLACK_B = 0x4
REG_CONTROL = 0x5
REG_STEP_X = 0x6
REG_STEP_Y = 0x7
REG_CENTER_L = 0x8
REG_CENTER_R = 0x9
REG_RADIAL_K = 0xA
REG_RADIAL_L = 0xB
REG_RADIAL_R = 0xC
REG_ZONE = 0xD
REG_DROP_COUNT = 0xE
REG_FRAME_COUNT = 0xF

REGISTER_NAMES = [
    "ID", "STATUS", "GEOMETRY", "BLACK_A", "BLACK_B", "CONTROL", "STEP_X", "STEP_Y",
    "CENTER_L", "CENTER_R", "RADIAL_K", "RADIAL_L", "RADIAL_R", "ZONE", "DROP_COUNT", "FRAME_COUNT",
]

CONFIG_RESET = {
    REG_GEOMETRY: 0x00F00140,
    REG_BLACK_A: 0,
    REG_BLACK_B: 0,
    REG_CONTROL: 0x03040000,
    REG_STEP_X: 0x06666,
    REG_STEP_Y: 0x03333,
    REG_CENTER_L: 0x007800A0,
    REG_CENTER_R: 0x007800A0,
    REG_RADIAL_K: 0,
    REG_RADIAL_L: 0,
    REG_RADIAL_R: 0,
    REG_ZONE: 0x0014000A,
}

CONFIG_MASK = {
    REG_GEOMETRY: 0x3FFF3FFF,
    REG_BLACK_A: 0x03FF03FF,
    REG_BLACK_B: 0x03FF03FF,
    REG_CONTROL: 0x030F1FFF,
    REG_STEP_X: 0x3FFFF,
    REG_STEP_Y: 0x3FFFF,
    REG_CENTER_L: 0x3FFF3FFF,
    REG_CENTER_R: 0x3FFF3FFF,
    REG_RADIAL_K: 0x001FFFFF,
    REG_RADIAL_L: 0xFFFFFFFF,
    REG_RADIAL_R: 0xFFFFFFFF,
    REG_ZONE: 0x0FFF0FFF,
}

# Status bits
START_LATE = 1 << 0
GRID_HBLANK = 1 << 1
LINE_ERR = 1 << 2
FRAME_ERR = 1 << 3
PACKET_ERR = 1 << 4
ZONE_OVERRUN = 1 << 5
RB_DROP = 1 << 6
WINDOW_DROP = 1 << 7
AF_RESET_DROP = 1 << 8
FEND_DROP = 1 << 9
STATUS_MASK = 0x3FF

# Status bits set only by record drops, which the model does not predict
DROP_STATUS = RB_DROP | WINDOW_DROP | AF_RESET_DROP | FEND_DROP

# Record types
WINDOW = 1
ZONE = 2
READBACK = 3
FRAME_END = 4
RECORD_NAMES = {WINDOW: "window", ZONE: "zone", READBACK: "readback", FRAME_END: "frame end"}

# Packet opcodes
OP_NOP = 0
OP_WRITE = 1
OP_GRID = 2
OP_READBACK = 3

GRID_WORDS = 221
ZONES = 192

# Timing estimates in pixel cycles, used only to order records and to refuse stimuli whose outcome
# depends on record FIFO timing, which the model leaves out
AF_CYCLE = 2.5 / 0.909
RECORD_AF_CYCLES = 5
DRAIN_RECORD = RECORD_AF_CYCLES * AF_CYCLE
DRAIN_SLACK = 64 * 2 * AF_CYCLE + 100
WINDOW_GUARD = 120

Record = namedtuple("Record", "kind words made frame")
ImageBeat = namedtuple("ImageBeat", "cycle markers data")


class StimulusError(Exception):
    pass


# Arithmetic of the interface specification

def grid_position(index, step, cells):
    position = min(index * step, cells * (1 << 18) - 1)
    return position >> 18, (position >> 10) & 0xFF


def grid_field(grid, col, row, side, channel):
    return (grid[17 * row + col] >> (16 * (4 * side + channel))) & 0xFFFF


def grid_gain(grid, side, channel, i, fx, j, fy):
    a = (grid_field(grid, i, j, side, channel) * (256 - fy) + grid_field(grid, i, j + 1, side, channel) * fy) >> 8
    b = (grid_field(grid, i + 1, j, side, channel) * (256 - fy) + grid_field(grid, i + 1, j + 1, side, channel) * fy) >> 8
    return (a * (256 - fx) + b * fx) >> 8


def radial_gain(d2, k_mant, k_shift, a, b):
    r2 = min((d2 * k_mant) >> k_shift, 65535)
    rate = math.isqrt(r2 << 14)
    return min((1 << 14) + ((a * r2) >> 14) + ((b * rate) >> 14), 65535)


def combined_gain(g_grid, g_rad):
    return min((g_grid * g_rad) >> 14, 65535)


def correct(raw, black, gain):
    return min((max(raw - black, 0) * gain) >> 14, 4095)


def image_pixel(left, right, pedestal):
    return min(max(left + right + pedestal, 0), 4095)


def zone_index(k, y, zone_width, zone_height):
    return 16 * min(y // zone_height, 11) + min(k // zone_width, 15)


def window_fit(costs):
    shifts = len(costs)
    minimum = min(costs)
    lane = costs.index(minimum)
    disparity = lane - shifts // 2
    if lane == 0 or lane == shifts - 1:
        return 1, disparity, 0, 0, minimum
    left = costs[lane - 1]
    right = costs[lane + 1]
    den = left + right - 2 * minimum
    num = left - right
    subpixel = 0
    if den:
        subpixel = (abs(num) * 64) // den
        if num < 0:
            subpixel = -subpixel
    return 0, disparity, subpixel, min(den, 65535), minimum


def lane_block_sums(left, right, shifts):
    columns = len(right)
    half = shifts // 2
    blocks = (columns + 31) // 32
    padded = [left[0]] * half + list(left) + [left[-1]] * half
    sums = []
    for lane in range(shifts):
        terms = [abs(a - b) for a, b in zip(right, padded[lane:lane + columns])]
        sums.append([sum(terms[32 * block:32 * block + 32]) for block in range(blocks)])
    return sums


# Record words

def window_words(wx, wy, edge, disparity, subpixel, confidence, minimum):
    header = (WINDOW << 28) | (2 << 26) | (wy << 16) | wx
    first = (edge << 31) | ((disparity & 0x3F) << 24) | ((subpixel & 0xFF) << 16) | confidence
    return [header, first, minimum & 0x1FFFF]


def zone_words(zone, left, right):
    return [(ZONE << 28) | (2 << 26) | zone, left & 0xFFFFFFFF, right & 0xFFFFFFFF]


def readback_words(address, value):
    return [(READBACK << 28) | (1 << 26) | address, value & 0xFFFFFFFF]


def frame_end_words(aborted, number, status, dropped):
    return [(FRAME_END << 28) | (1 << 26) | (aborted << 16) | (number & 0xFFFF),
            ((dropped & 0xFFFF) << 16) | (status & 0xFFFF)]


class Config:
    def __init__(self, registers):
        geometry = registers[REG_GEOMETRY]
        self.width = geometry & 0x3FFF
        self.height = (geometry >> 16) & 0x3FFF
        black_a = registers[REG_BLACK_A]
        black_b = registers[REG_BLACK_B]
        self.black = [black_a & 0x3FF, (black_a >> 16) & 0x3FF, black_b & 0x3FF, (black_b >> 16) & 0x3FF]
        control = registers[REG_CONTROL]
        pedestal = control & 0x1FFF
        self.pedestal = pedestal - 0x2000 if pedestal & 0x1000 else pedestal
        self.phase_shift = (control >> 16) & 0xF
        self.window_records = (control >> 24) & 1
        self.zone_records = (control >> 25) & 1
        self.step_x = registers[REG_STEP_X]
        self.step_y = registers[REG_STEP_Y]
        self.centers = [(c & 0x3FFF, (c >> 16) & 0x3FFF) for c in (registers[REG_CENTER_L], registers[REG_CENTER_R])]
        radial_k = registers[REG_RADIAL_K]
        self.k_mant = radial_k & 0xFFFF
        self.k_shift = (radial_k >> 16) & 0x1F
        self.radial = [(r & 0xFFFF, r >> 16) for r in (registers[REG_RADIAL_L], registers[REG_RADIAL_R])]
        zone = registers[REG_ZONE]
        self.zone_width = zone & 0xFFF
        self.zone_height = (zone >> 16) & 0xFFF

    def check(self):
        # Refuse what the specification leaves undefined
        if self.width % 2 or not 64 <= self.width <= 8192:
            raise StimulusError(f"frame width {self.width} is outside the exact range of the logic")
        if not 16 <= self.height <= 8192:
            raise StimulusError(f"frame height {self.height} is outside the exact range of the logic")
        if self.zone_width == 0 or self.zone_height == 0:
            raise StimulusError("zone width or height of 0 is reserved")
        for cx, cy in self.centers:
            dx = max(cx, self.width - 1 - cx)
            dy = max(cy, self.height - 1 - cy)
            if dx * dx + dy * dy >= 1 << 28:
                raise StimulusError("squared distance exceeds the 28 bits of the specification")


class FrameGain:
    def __init__(self, config, grid):
        self.config = config
        self.grid = list(grid)
        beats = config.width // 2
        self.columns = [grid_position(k, config.step_x, 16) for k in range(beats)]
        self.dx2 = [[(x - cx) * (x - cx) for x in range(config.width)] for cx, _ in config.centers]

    def row(self, y):
        config = self.config
        j, fy = grid_position(y, config.step_y, 12)
        gains = []
        for side in (0, 1):
            cy = config.centers[side][1]
            dy2 = (y - cy) * (y - cy)
            a, b = config.radial[side]
            k_mant = config.k_mant
            k_shift = config.k_shift
            dx2 = self.dx2[side]

            # interpolate vertically once per grid column
            vertical = []
            for parity in (0, 1):
                channel = 2 * (y & 1) + parity
                shift = 16 * (4 * side + channel)
                top = [(self.grid[17 * j + col] >> shift) & 0xFFFF for col in range(17)]
                bottom = [(self.grid[17 * (j + 1) + col] >> shift) & 0xFFFF for col in range(17)]
                vertical.append([(t * (256 - fy) + u * fy) >> 8 for t, u in zip(top, bottom)])

            row_gains = []
            for x in range(config.width):
                i, fx = self.columns[x >> 1]
                column = vertical[x & 1]
                g_grid = (column[i] * (256 - fx) + column[i + 1] * fx) >> 8
                r2 = min(((dx2[x] + dy2) * k_mant) >> k_shift, 65535)
                rate = math.isqrt(r2 << 14)
                g_rad = min(16384 + ((a * r2) >> 14) + ((b * rate) >> 14), 65535)
                row_gains.append(min((g_grid * g_rad) >> 14, 65535))
            gains.append(row_gains)
        return gains


class Frame:
    def __init__(self, model, config, number):
        self.model = model
        self.config = config
        self.number = number
        self.index = len(model.frames)
        self.gain = FrameGain(config, model.grid)
        self.beats = config.width // 2
        self.blocks = (self.beats + 31) // 32
        self.phase_rows = config.height // 4
        self.bands = config.height // 16
        self.shifts = model.shifts
        self.zone_left = [0] * ZONES
        self.zone_right = [0] * ZONES
        self.bin_left = [0] * self.beats
        self.bin_right = [0] * self.beats
        self.band = None
        self.previous_band = None
        self.row_gains = None
        self.row_cycles = [0] * self.beats
        self.last_window = None
        self.k = 0
        self.y = 0

    def beat(self, t, data, markers):
        config = self.config
        k = self.k
        y = self.y
        if k == 0:
            self.row_gains = self.gain.row(y)
        left_gains, right_gains = self.row_gains
        x = 2 * k
        channel = 2 * (y & 1)
        black_even = config.black[channel]
        black_odd = config.black[channel + 1]

        # correct the four samples
        left_even = correct(data & 0x3FF, black_even, left_gains[x])
        right_even = correct((data >> 10) & 0x3FF, black_even, right_gains[x])
        left_odd = correct((data >> 20) & 0x3FF, black_odd, left_gains[x + 1])
        right_odd = correct((data >> 30) & 0x3FF, black_odd, right_gains[x + 1])
        pixel_even = image_pixel(left_even, right_even, config.pedestal)
        pixel_odd = image_pixel(left_odd, right_odd, config.pedestal)
        self.model.image.append(ImageBeat(t, markers, pixel_even | (pixel_odd << 12)))

        # add to zone sums and bins
        zone = zone_index(k, y, config.zone_width, config.zone_height)
        self.zone_left[zone] += left_even + left_odd
        self.zone_right[zone] += right_even + right_odd
        if y < 4 * self.phase_rows:
            self.bin_left[k] += left_even + left_odd
            self.bin_right[k] += right_even + right_odd
        self.row_cycles[k] = t

        if k == self.beats - 1:
            self.row_done(y)
            self.k = 0
            self.y = y + 1
        else:
            self.k = k + 1

    def row_done(self, y):
        if y % 4 != 3 or y // 4 >= self.phase_rows:
            return
        phase_row = y // 4
        shift = self.config.phase_shift
        left = [min(b >> shift, 255) for b in self.bin_left]
        right = [min(b >> shift, 255) for b in self.bin_right]
        self.bin_left = [0] * self.beats
        self.bin_right = [0] * self.beats
        if phase_row >= 4 * self.bands:
            return

        # add the phase row into its band
        sums = lane_block_sums(left, right, self.shifts)
        if phase_row % 4 == 0:
            self.band = sums
        else:
            for lane in range(self.shifts):
                self.band[lane] = [a + b for a, b in zip(self.band[lane], sums[lane])]
        if phase_row % 4 != 3:
            return
        band_number = phase_row // 4
        if band_number >= 1:
            self.make_windows(band_number - 1)
        self.previous_band = self.band

    def make_windows(self, wy):
        half = self.shifts // 2
        columns = [[self.previous_band[lane][block] + self.band[lane][block] for block in range(self.blocks)]
                   for lane in range(self.shifts)]
        made = None
        for wx in range(self.blocks - 1):
            block = wx + 1
            ready = self.row_cycles[min(32 * block + 31, self.beats - 1)] + half + 52
            made = ready if made is None else max(ready, made + 32)
            costs = [columns[lane][wx] + columns[lane][wx + 1] for lane in range(self.shifts)]
            fit = window_fit(costs)
            if self.config.window_records:
                self.model.add_record(WINDOW, window_words(wx, wy, *fit), made, self.index)
        self.last_window = made

    def zone_sums(self):
        return list(zip(self.zone_left, self.zone_right))


class Model:
    def __init__(self, shifts=SHIFTS):
        if shifts % 2 or not 2 <= shifts <= 32:
            raise ValueError("SHIFTS must be even and at most 32")
        self.shifts = shifts
        self.grid = [0] * 256
        self.grid_written = [False] * 256

    # Reset

    def reset(self):
        self.state = SYNC
        self.in_line = False
        self.last_beat = None
        self.pending = dict(CONFIG_RESET)
        self.active = dict(CONFIG_RESET)
        self.status = 0
        self.drop_count = 0
        self.frame_count = 0
        self.grid_load = None
        self.frame = None
        self.drain = None
        self.last_eol = None

    # Registers

    def register(self, address):
        if address in CONFIG_RESET:
            return self.pending[address]
        if address == REG_ID:
            return 0x44504600 | self.shifts
        if address == REG_STATUS:
            return self.status
        if address == REG_DROP_COUNT:
            return self.drop_count
        return self.frame_count

    def write(self, address, value):
        if address in CONFIG_MASK:
            self.pending[address] = value & CONFIG_MASK[address]
        elif address == REG_STATUS:
            self.status &= ~value & STATUS_MASK
        elif address == REG_DROP_COUNT:
            self.drop_count = 0

    def event(self, bit, t, note):
        self.status |= bit
        self.log.append((t, note))

    # Records

    def add_record(self, kind, words, made, frame):
        self.records.append(Record(kind, words, made, frame))

    # Stream

    def run(self, commands):
        self.image = []
        self.records = []
        self.log = []
        self.frames = []
        self.reset()

        # place commands on the cycle axis
        timed = []
        levels = {"pixel": [], "autofocus": [], "ready": []}
        cycle = 0
        for command in commands:
            kind = command[0]
            if kind == "beat":
                timed.append((cycle, command))
                cycle += 1
            elif kind == "idle":
                cycle += command[1]
            else:
                levels[kind].append((cycle, command[1]))
        self.end = cycle
        self.ready_changes = levels["ready"]
        port_names = {"pixel": "pix_rst_n", "autofocus": "af_rst_n", "ready": "af_rec_ready"}
        for kind, changes in levels.items():
            for change, level in changes:
                if change > 0:
                    self.log.append((change, f"{port_names[kind]} {'high' if level else 'low'}"))
        self.reset_spans = self.low_spans(levels["pixel"], cycle)
        starts = [start + 2 for start, _ in self.reset_spans]

        beats = 0
        next_reset = 0
        for t, command in timed:
            while next_reset < len(starts) and starts[next_reset] <= t:
                self.apply_reset(starts[next_reset])
                next_reset += 1
            if self.in_reset(t):
                continue
            beats += 1
            self.beat(t, *command[1:])
        while next_reset < len(starts):
            self.apply_reset(starts[next_reset])
            next_reset += 1
        if self.frame is not None:
            raise StimulusError(f"frame {self.frame.number} has not ended when the stimulus ends")

        self.log.sort(key=lambda entry: entry[0])
        self.stats = {
            "cycles": self.end,
            "beats": beats,
            "image_beats": len(self.image),
            "frames": len(self.frames),
        }
        return self.image, self.ordered_records()

    @staticmethod
    def low_spans(changes, end):
        # A level is low until its first command sets it, because every run starts in reset
        spans = []
        low_from = -(1 << 40)
        for cycle, level in changes:
            if level and low_from is not None:
                spans.append((low_from, cycle))
                low_from = None
            elif not level and low_from is None:
                low_from = cycle
        if low_from is not None:
            spans.append((low_from, end + (1 << 40)))
        return spans

    def in_reset(self, t):
        # The edge that ends cycle t applies the level of cycle t - 2
        for start, stop in self.reset_spans:
            if start + 2 <= t < stop + 2:
                return True
        return False

    def ready_low_cycles(self, first, last):
        level = 1
        previous = first
        low = 0
        for cycle, value in self.ready_changes:
            if cycle > last:
                break
            if cycle > previous:
                if not level:
                    low += cycle - max(previous, first)
                previous = max(cycle, first)
            level = value
        if not level:
            low += last - previous
        return low

    def apply_reset(self, edge):
        # Drop image beats that are still in the pipeline at the first reset edge
        while self.image and self.image[-1].cycle + 6 >= edge:
            self.image.pop()

        # Refuse a reset that would cut record production at a moment the model cannot place
        if self.drain is not None:
            start, finish = self.drain["start"] - 20, self.drain["finish"]
            if start <= edge <= finish:
                raise StimulusError(f"pixel reset at cycle {edge} meets the zone drain of frame {self.drain['frame']}")
        kept = []
        for record in self.records:
            if record.kind in (WINDOW, FRAME_END) and abs(record.made - edge) < WINDOW_GUARD:
                raise StimulusError(f"pixel reset at cycle {edge} meets {RECORD_NAMES[record.kind]} record production")
            requested = record.made - 3 if record.kind == READBACK else record.made
            if requested < edge:
                kept.append(record)
        self.records = kept
        if self.frame is not None:
            self.log.append((edge, f"frame {self.frame.number} lost to pixel reset"))
        if edge >= 0:
            self.log.append((edge, "pixel reset reaches the registers"))
        self.reset()

    def beat(self, t, data, sol, eol, sof, eof):
        if self.state == SYNC:
            if eol:
                self.state = VBLANK if eof else DROP
                self.in_line = False
                self.last_beat = t
                self.log.append((t, f"sync ends, state {self.state}"))
            return

        if not (self.in_line or sol):
            self.packet(t, data)
            self.last_beat = t
            return

        # line beat
        if self.grid_load is not None:
            self.grid_load = None
            self.event(PACKET_ERR, t, "grid load cut by a line")
        frame_sof = sof and sol
        frame_eof = eof and eol
        if (sof and not sol) or (eof and not eol):
            self.event(FRAME_ERR, t, "frame marker without its line marker")

        if self.state == VBLANK:
            if not frame_sof:
                self.event(FRAME_ERR, t, "line in vertical blanking without sen_sof")
                self.state = DROP
            elif self.last_beat is not None and t - self.last_beat < 64:
                self.event(START_LATE, t, f"sen_sof {t - self.last_beat} cycles after the previous beat")
                self.state = DROP
            else:
                self.accept(t)
                self.active_beat(t, data, sol, eol, frame_sof, frame_eof)
            if self.state == DROP and eol and eof:
                raise StimulusError(f"cycle {t}: a beat that drops a frame also ends it")
        elif self.state == ACTIVE:
            self.active_beat(t, data, sol, eol, frame_sof, frame_eof)
        elif eol and eof:
            self.state = VBLANK
            self.log.append((t, "dropped frame ends"))
        self.in_line = not eol
        if eol:
            self.last_eol = t
        self.last_beat = t

    def packet(self, t, data):
        if self.grid_load is not None:
            self.grid_load["words"].append(data & 0xFFFFFFFF)
            if len(self.grid_load["words"]) == 4:
                load = self.grid_load
                self.grid_load = None
                if load["write"]:
                    word = sum(w << (32 * n) for n, w in enumerate(load["words"]))
                    self.grid[load["address"]] = word
                    self.grid_written[load["address"]] = True
            return
        opcode = (data >> 36) & 0xF
        address = (data >> 32) & 0xF
        if opcode == OP_NOP:
            return
        if opcode == OP_WRITE:
            self.write(address, data & 0xFFFFFFFF)
        elif opcode == OP_GRID:
            write = self.state == VBLANK
            if not write:
                self.event(GRID_HBLANK, t, "grid load outside vertical blanking")
            self.grid_load = {"address": data & 0xFF, "write": write, "words": []}
        elif opcode == OP_READBACK:
            self.add_record(READBACK, readback_words(address, self.register(address)), t + 3, None)
        else:
            self.event(PACKET_ERR, t, f"reserved opcode {opcode}")

    def accept(self, t):
        self.active = dict(self.pending)
        config = Config(self.active)
        config.check()
        for address in range(GRID_WORDS):
            if not self.grid_written[address]:
                raise StimulusError(f"frame at cycle {t} reads grid word {address}, which was never loaded")
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        self.check_drain(t)
        self.frame = Frame(self, config, self.frame_count)
        self.frames.append(self.frame)
        self.state = ACTIVE
        self.log.append((t, f"frame {self.frame_count} accepted, {config.width} by {config.height}"))

    def active_beat(self, t, data, sol, eol, sof, eof):
        frame = self.frame
        config = frame.config
        k = frame.k
        y = frame.y
        last_column = frame.beats - 1
        expected = (k == 0, k == last_column, k == 0 and y == 0, k == last_column and y == config.height - 1)
        seen = (bool(sol), bool(eol), bool(sof), bool(eof))
        if k == 0 and self.last_eol is not None and y > 0 and t - self.last_eol < 65:
            raise StimulusError(f"cycle {t}: horizontal blanking below 64 cycles")

        if seen != expected:
            if seen[:2] != expected[:2]:
                self.event(LINE_ERR, t, f"line marker mismatch at column {k} of row {y}")
            if seen[2:] != expected[2:]:
                self.event(FRAME_ERR, t, f"frame marker mismatch at column {k} of row {y}")
            if eol and eof:
                raise StimulusError(f"cycle {t}: a beat that aborts a frame also ends it")
            if y % 16 == 15 and 1 <= y // 16 < frame.bands and k > 0:
                raise StimulusError(f"cycle {t}: abort inside the last row of band {y // 16}")
            self.abort(t)
            return

        markers = int(sol) | (int(eol) << 1) | (int(sof) << 2) | (int(eof) << 3)
        frame.beat(t, data, markers)
        if expected[3]:
            self.complete(t)

    def abort(self, t):
        frame = self.frame
        made = t + 24
        if frame.last_window is not None:
            made = max(made, frame.last_window + 4)
        self.add_record(FRAME_END, frame_end_words(1, frame.number, self.status, 0), made, frame.index)
        self.log.append((t, f"frame {frame.number} aborted"))
        self.frame = None
        self.state = DROP

    def complete(self, t):
        frame = self.frame
        config = frame.config
        start = t + 12
        if frame.last_window is not None:
            start = max(start, frame.last_window + 4)
        made = start
        if config.zone_records:
            for zone, (left, right) in enumerate(frame.zone_sums()):
                self.add_record(ZONE, zone_words(zone, left, right), start + zone * DRAIN_RECORD, frame.index)
            made = start + ZONES * DRAIN_RECORD + 4
            self.drain = {"frame": frame.number, "index": frame.index, "start": start,
                          "finish": start + ZONES * DRAIN_RECORD + DRAIN_SLACK}
        self.add_record(FRAME_END, frame_end_words(0, frame.number, self.status, 0), made, frame.index)
        self.log.append((t, f"frame {frame.number} complete"))
        self.frame = None
        self.state = VBLANK

    def check_drain(self, t):
        drain = self.drain
        self.drain = None
        if drain is None:
            return
        start = int(drain["start"])
        low = self.ready_low_cycles(start, t)
        readbacks = sum(1 for r in self.records if r.kind == READBACK and start <= r.made <= t)
        finish = drain["finish"] + low + readbacks * 2 * RECORD_AF_CYCLES * AF_CYCLE
        if t >= finish:
            return
        if low >= t - start:
            self.event(ZONE_OVERRUN, t, f"zone drain of frame {drain['frame']} abandoned")
            updated = []
            for record in self.records:
                if record.frame == drain["index"] and record.kind in (ZONE, FRAME_END):
                    made = t + 2 if record.kind == FRAME_END else min(record.made, t)
                    record = record._replace(made=made)
                updated.append(record)
            self.records = updated
            return
        raise StimulusError(f"cycle {t}: the zone drain of frame {drain['frame']} may or may not finish "
                            f"before this frame starts")

    def ordered_records(self):
        # Merge the types by estimated time, keeping each type in the order it was produced
        queues = {}
        for record in self.records:
            queues.setdefault(record.kind, []).append(record)
        heads = {kind: 0 for kind in queues}
        ordered = []
        while True:
            best = None
            for kind, queue in queues.items():
                index = heads[kind]
                if index < len(queue) and (best is None or queue[index].made < queues[best][heads[best]].made):
                    best = kind
            if best is None:
                return ordered
            ordered.append(queues[best][heads[best]])
            heads[best] += 1
