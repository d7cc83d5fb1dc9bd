diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,7 +23,15 @@
    python3 model/gen_vectors.py --list tests/cases
 
 ``make vectors`` runs the first command. ``--shifts N`` builds the vectors
-for another ``SHIFTS``. The whole set takes about 40 seconds. The generator
+for another ``SHIFTS``. The whole set takes about 40 seconds.
+
+The model describes the netlist of release 1.3 (design ``dpfe_swap``),
+which has the left and right exchange, ``CONTROL[26]``. Give ``--design
+dpfe`` to model release 1.2's netlist, in which that bit reads as 0 and
+has no effect. ``make eco-vectors`` writes every run for ``dpfe_swap``
+under ``build/eco/src/tests/cases``, and ``make eco-same`` requires the
+runs of release 1.2, written for ``dpfe``, to be byte-identical to the
+committed ones. The generator
 prints each run's cycle count, beats, records and size as it goes, and
 stops with an error when a stimulus breaks a rule that the model relies on.
 
@@ -67,8 +75,9 @@
 ``DROP``), the 64-cycle rule before ``sen_sof``, the marker checks, aborts,
 and the packet decoder with its pending and active register sets, grid
 loads, readbacks and sticky status bits. A readback takes its value at the
-request beat. Every line beat of an accepted frame goes through black
-level, grid and radial gain, correction and the image sum. The model then
+request beat. Every line beat of an accepted frame, with its two sides
+exchanged in each photosite while the active ``SWAP`` is set, goes through
+black level, grid and radial gain, correction and the image sum. The model then
 builds the phase plane, the lane sums with ``SHIFTS`` lanes (24 by
 default), bands, windows and zone sums, and makes the window, zone,
 readback and frame-end records with their words.
@@ -116,6 +125,20 @@
 modelled only when ``af_rec_ready`` stays low from the start of the drain
 to that ``sen_sof``.
 
+The ``zone_race`` run is the exception, because it moves the end of a
+drain across the next ``sen_sof`` on purpose. For that run the model lists
+every zone record as if each drain finished, leaves ``ZONE_OVERRUN`` clear,
+and names those frames under ``open-drains`` in ``info.txt``. The testbench
+then judges the bit from the zone records that are missing.
+
+In the runs whose readback records may be missing only where
+``af_rec_ready`` was low at the request (``gap-readback`` in ``info.txt``),
+the testbench finds the request of each readback record by its place in
+order. The generator therefore checks that the readback requests of the
+stimulus and the model's readback records pair up one for one, in order and
+by cycle, and stops with an error if they do not. ``info.txt`` says how many
+of the requests are made with ``af_rec_ready`` low.
+
 Readings of the specification
 -----------------------------
 
diff -ruN a/model/dpfe_model.py b/model/dpfe_model.py
--- a/model/dpfe_model.py
+++ b/model/dpfe_model.py
@@ -64,6 +64,10 @@
     REG_ZONE: 0x0FFF0FFF,
 }
 
+# CONTROL[26], the left and right exchange, exists only in the netlist of the functional change
+SWAP_BIT = 1 << 26
+DESIGNS = ("dpfe", "dpfe_swap")
+
 # Status bits
 START_LATE = 1 << 0
 GRID_HBLANK = 1 << 1
@@ -217,6 +221,7 @@
         self.phase_shift = (control >> 16) & 0xF
         self.window_records = (control >> 24) & 1
         self.zone_records = (control >> 25) & 1
+        self.swap = (control >> 26) & 1
         self.step_x = registers[REG_STEP_X]
         self.step_y = registers[REG_STEP_Y]
         self.centers = [(c & 0x3FFF, (c >> 16) & 0x3FFF) for c in (registers[REG_CENTER_L], registers[REG_CENTER_R])]
@@ -321,11 +326,16 @@
         black_even = config.black[channel]
         black_odd = config.black[channel + 1]
 
+        # take the sides, exchanged within each photosite when SWAP is set
+        raw = [(data >> (10 * lane)) & 0x3FF for lane in range(4)]
+        if config.swap:
+            raw = [raw[1], raw[0], raw[3], raw[2]]
+
         # correct the four samples
-        left_even = correct(data & 0x3FF, black_even, left_gains[x])
-        right_even = correct((data >> 10) & 0x3FF, black_even, right_gains[x])
-        left_odd = correct((data >> 20) & 0x3FF, black_odd, left_gains[x + 1])
-        right_odd = correct((data >> 30) & 0x3FF, black_odd, right_gains[x + 1])
+        left_even = correct(raw[0], black_even, left_gains[x])
+        right_even = correct(raw[1], black_even, right_gains[x])
+        left_odd = correct(raw[2], black_odd, left_gains[x + 1])
+        right_odd = correct(raw[3], black_odd, right_gains[x + 1])
         pixel_even = image_pixel(left_even, right_even, config.pedestal)
         pixel_odd = image_pixel(left_odd, right_odd, config.pedestal)
         self.model.image.append(ImageBeat(t, markers, pixel_even | (pixel_odd << 12)))
@@ -392,10 +402,17 @@
 
 
 class Model:
-    def __init__(self, shifts=SHIFTS):
+    def __init__(self, shifts=SHIFTS, design="dpfe_swap", open_drains=False):
         if shifts % 2 or not 2 <= shifts <= 32:
             raise ValueError("SHIFTS must be even and at most 32")
+        if design not in DESIGNS:
+            raise ValueError(f"design must be one of {', '.join(DESIGNS)}")
         self.shifts = shifts
+        self.design = design
+        self.open_drains = open_drains
+        self.masks = dict(CONFIG_MASK)
+        if design == "dpfe_swap":
+            self.masks[REG_CONTROL] |= SWAP_BIT
         self.grid = [0] * 256
         self.grid_written = [False] * 256
 
@@ -429,8 +446,8 @@
         return self.frame_count
 
     def write(self, address, value):
-        if address in CONFIG_MASK:
-            self.pending[address] = value & CONFIG_MASK[address]
+        if address in self.masks:
+            self.pending[address] = value & self.masks[address]
         elif address == REG_STATUS:
             self.status &= ~value & STATUS_MASK
         elif address == REG_DROP_COUNT:
@@ -452,6 +469,7 @@
         self.records = []
         self.log = []
         self.frames = []
+        self.drains_open = []
         self.reset()
 
         # place commands on the cycle axis
@@ -648,7 +666,8 @@
         self.frame = Frame(self, config, self.frame_count)
         self.frames.append(self.frame)
         self.state = ACTIVE
-        self.log.append((t, f"frame {self.frame_count} accepted, {config.width} by {config.height}"))
+        exchanged = ", left and right exchanged" if config.swap else ""
+        self.log.append((t, f"frame {self.frame_count} accepted, {config.width} by {config.height}{exchanged}"))
 
     def active_beat(self, t, data, sol, eol, sof, eof):
         frame = self.frame
@@ -727,8 +746,13 @@
                 updated.append(record)
             self.records = updated
             return
-        raise StimulusError(f"cycle {t}: the zone drain of frame {drain['frame']} may or may not finish "
-                            f"before this frame starts")
+        if not self.open_drains:
+            raise StimulusError(f"cycle {t}: the zone drain of frame {drain['frame']} may or may not finish "
+                                f"before this frame starts")
+
+        # List the whole drain and leave ZONE_OVERRUN clear, for the bench to judge from the records it gets
+        self.drains_open.append(drain["frame"])
+        self.log.append((t, f"zone drain of frame {drain['frame']} may or may not finish before this frame starts"))
 
     def ordered_records(self):
         # Merge the types by estimated time, keeping each type in the order it was produced
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -12,7 +12,7 @@
     DROP_STATUS, FRAME_END, READBACK, RECORD_NAMES, REG_BLACK_A, REG_BLACK_B, REG_CENTER_L,
     REG_CENTER_R, REG_CONTROL, REG_DROP_COUNT, REG_FRAME_COUNT, REG_GEOMETRY, REG_ID, REG_RADIAL_K,
     REG_RADIAL_L, REG_RADIAL_R, REG_STATUS, REG_STEP_X, REG_STEP_Y, REG_ZONE, SHIFTS, WINDOW, ZONE,
-    GRID_WORDS, Model, PACKET_ERR,
+    DESIGNS, GRID_WORDS, OP_GRID, OP_READBACK, Model, PACKET_ERR, SWAP_BIT,
 )
 from stimulus import Region, Scene, Stimulus, beat_word, packet_word  # noqa: E402
 
@@ -20,6 +20,10 @@
 VBLANK = 4097
 ALL_TYPES = (WINDOW, ZONE, READBACK, FRAME_END)
 
+# Readback records that may be missing only where af_rec_ready was low at their request
+GAP_READBACK = 5
+ALLOWANCE_NAMES = {**RECORD_NAMES, GAP_READBACK: "gap readback"}
+
 
 def split_regions(beats, rows, values, kinds=None, first_row=0):
     width = beats // len(values)
@@ -657,8 +661,435 @@
     return stimulus
 
 
+# Runs of the left and right exchange
+
+def exchange_registers(scene, swap, **options):
+    # Give the right side its own radial coefficients, so that the exchange shows in the image
+    registers = dict(scene.registers(**options))
+    registers[REG_CONTROL] |= SWAP_BIT if swap else 0
+    a, b = scene.falloff
+    registers[REG_RADIAL_R] = round(0.8 * a * 16384) | (round(1.4 * b * 16384) << 16)
+    return list(registers.items())
+
+
+def program_exchange(stimulus, scene, swap, grid=True, **options):
+    stimulus.configure(exchange_registers(scene, swap, **options))
+    if grid:
+        stimulus.grid(scene.grid_words(seed=scene.seed))
+    return dict(exchange_registers(scene, 0, **options))[REG_CONTROL]
+
+
+def run_swap_frames(shifts):
+    low, high = edge_lanes(shifts)
+    stimulus = Stimulus()
+    stimulus.start()
+    first = Scene(320, 32, 1301, regions=split_regions(160, 32, [-9.4, 3.6, -2.8, 7.3]), distinct=True)
+    control = program_exchange(stimulus, first, 0, zone=(10, 2))
+    readbacks(stimulus, [REG_CONTROL])
+    stimulus.idle(64)
+    end = stimulus.frame(first)
+
+    # set SWAP on the first beat after the frame and show the same scene exchanged
+    stimulus.write(REG_CONTROL, control | SWAP_BIT)
+    stimulus.idle(7)
+    readbacks(stimulus, [REG_CONTROL])
+    next_frame(stimulus, end)
+
+    # clear it in the horizontal blanking before the last row, which leaves the rest of the frame
+    # exchanged, its sen_eof beat included
+    def clear(s):
+        s.write(REG_CONTROL, control)
+        s.idle(7)
+        s.readback(REG_CONTROL)
+
+    end = stimulus.frame(first, blanking={first.height - 2: clear})
+
+    # the next frame takes the cleared value, with no write in between
+    third = Scene(320, 32, 1302, regions=split_regions(160, 32, [5.5, -6.1, high, 0.9]), distinct=True)
+    next_frame(stimulus, end)
+    end = stimulus.frame(third)
+
+    # SWAP set 10 cycles before sen_sof drops the frame (START_LATE), and the next accepted one is exchanged
+    stimulus.idle(300)
+    clear_status(stimulus)
+    stimulus.wait_until(end + VBLANK - 10)
+    stimulus.write(REG_CONTROL, control | SWAP_BIT)
+    stimulus.idle(9)
+    end = stimulus.frame(Scene(320, 32, 1303, distinct=True))
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_CONTROL, REG_FRAME_COUNT])
+    clear_status(stimulus)
+    fourth = Scene(320, 32, 1304, regions=split_regions(160, 32, [low, 2.4, -4.7, 10.2]), distinct=True)
+    next_frame(stimulus, end)
+    end = stimulus.frame(fourth)
+
+    # SWAP cleared before a line without sen_sof (FRAME_ERR, dropped), and the next accepted frame is not exchanged
+    stimulus.idle(300)
+    stimulus.write(REG_CONTROL, control)
+    stimulus.idle(7)
+    readbacks(stimulus, [REG_CONTROL])
+    next_frame(stimulus, end)
+    end = stimulus.frame(Scene(320, 32, 1305, distinct=True), markers={(0, 0): {"sof": 0}})
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS])
+    clear_status(stimulus)
+    fifth = Scene(320, 32, 1306, regions=split_regions(160, 32, [-1.6, 8.8, -11.2, 4.1]), distinct=True)
+    next_frame(stimulus, end)
+    end = stimulus.frame(fifth)
+
+    # an exchanged frame aborted by a short row in band 2 still sends its band 1 windows exchanged
+    sixth = Scene(320, 48, 1307, regions=split_regions(160, 48, [6.3, -3.9, 1.4, -8.6]), distinct=True)
+    stimulus.idle(300)
+    program_exchange(stimulus, sixth, 1, grid=False, zone=(10, 4))
+    next_frame(stimulus, end)
+
+    # its sen_eof is left out, so the next sen_sof comes in DROP after SWAP is cleared in the blanking
+    def clear_in_drop(s):
+        s.idle(100)
+        s.write(REG_CONTROL, control)
+        s.idle(7)
+        readbacks(s, [REG_CONTROL, REG_STATUS])
+
+    stimulus.frame(sixth, rows=36, row_beats={34: 100}, markers={(35, 159): {"eof": 0}},
+                   blanking={35: clear_in_drop})
+    next_frame(stimulus, stimulus.cycle - 1, 200)
+    end = stimulus.frame(Scene(320, 48, 1308, distinct=True))
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
+    clear_status(stimulus)
+    seventh = Scene(320, 48, 1309, regions=split_regions(160, 48, [9.7, -0.4, -6.6, 3.0]), distinct=True)
+    next_frame(stimulus, end)
+    stimulus.frame(seventh)
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_CONTROL, REG_STATUS])
+    return stimulus
+
+
+def run_swap_pix_reset(shifts):
+    low, high = edge_lanes(shifts)
+    stimulus = Stimulus()
+    stimulus.start()
+    first = Scene(320, 48, 1401, regions=split_regions(160, 48, [high, -5.2, 2.7, -9.9]), distinct=True)
+    control = program_exchange(stimulus, first, 1, zone=(10, 4))
+    stimulus.idle(64)
+    end = stimulus.frame(first)
+
+    # pix_rst_n low from column 30 of row 20 of the next exchanged frame, released so that the end
+    # marker of row 21 is the first beat taken, with a readback request right after it
+    second = Scene(320, 48, 1402, regions=split_regions(160, 48, [3.3, -7.7, 11.0, 0.5]), distinct=True)
+    next_frame(stimulus, end)
+    end = stimulus.frame(second, rows=22, before={(20, 30): lambda s: s.pixel_reset(0),
+                                                  (21, 157): lambda s: s.pixel_reset(1)})
+    readbacks(stimulus, [REG_CONTROL, REG_STATUS, REG_FRAME_COUNT, REG_GEOMETRY])
+
+    # a frame with every register but CONTROL written again is not exchanged
+    third = Scene(320, 32, 1403, regions=split_regions(160, 32, [-3.1, 6.8, low, 1.9]), distinct=True)
+    stimulus.idle(100)
+    for address, value in exchange_registers(third, 0, zone=(10, 2)):
+        if address != REG_CONTROL:
+            stimulus.write(address, value)
+    next_frame(stimulus, end)
+    end = stimulus.frame(third)
+
+    # SWAP written again
+    stimulus.idle(300)
+    stimulus.write(REG_CONTROL, control | SWAP_BIT)
+    stimulus.idle(7)
+    readbacks(stimulus, [REG_CONTROL])
+    next_frame(stimulus, end)
+    stimulus.frame(third)
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
+    return stimulus
+
+
+def run_swap_af_reset(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    scene = Scene(320, 64, 1501, regions=split_regions(160, 64, [-4.4, 8.1, -10.6, 2.2]), distinct=True)
+    program_exchange(stimulus, scene, 1, zone=(10, 5))
+    stimulus.idle(64)
+
+    # af_rst_n low while the first window records of the exchanged frame are made, with readback
+    # requests from the first cycles after its release
+    def release(s):
+        s.idle(10)
+        s.autofocus_reset(1)
+        s.idle(2)
+        readbacks(s, [REG_CONTROL, REG_CONTROL, REG_STATUS])
+
+    end = stimulus.frame(scene, before={(31, 40): lambda s: s.autofocus_reset(0)}, blanking={31: release})
+
+    # the next frame is exchanged too
+    second = Scene(320, 32, 1502, regions=split_regions(160, 32, [7.2, -1.3, 4.9, -6.0]), distinct=True)
+    stimulus.idle(300)
+    program_exchange(stimulus, second, 1, grid=False, zone=(10, 2))
+    next_frame(stimulus, end)
+    stimulus.frame(second)
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_CONTROL, REG_STATUS])
+    return stimulus
+
+
+def run_swap_workload(shifts):
+    low, high = edge_lanes(shifts)
+    stimulus = Stimulus()
+    stimulus.start()
+    scene = Scene(8192, 32, 1601, distinct=True, regions=split_regions(
+        4096, 32, [high, -7.3, 4.8, -1.9, 10.6, -10.1, 0.6, low]))
+    program_exchange(stimulus, scene, 1, zone=(256, 2), phase_shift=5)
+    readbacks(stimulus, [REG_CONTROL])
+    stimulus.idle(64)
+    stimulus.frame(scene)
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
+    return stimulus
+
+
+# Runs of the record output
+
+# Ready gaps of 560 ns and of 580 ns, the longest that the FIFO must cover, in pixel cycles
+READY_GAPS = (616, 638)
+
+
+def run_readback_gap(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    end = None
+
+    # readback requests 8 cycles apart, one per register in turn, in the blanking before the last
+    # phase row of band 1, with af_rec_ready low from the end of row 30
+    short, longest = READY_GAPS
+    for index, (requests, gap_cycles) in enumerate(((16, short), (18, short), (30, short), (16, longest))):
+        scene = Scene(2048, 32, 1701 + index, regions=split_regions(1024, 32, [-8.6, 2.9, -1.3, 6.8]))
+        options = {"zones": 0, "phase_shift": 4 + index, "pedestal": 40 * index - 30}
+        if end is None:
+            program(stimulus, scene, **options)
+            stimulus.idle(64)
+        else:
+            stimulus.idle(300)
+            program(stimulus, scene, grid=False, **options)
+            next_frame(stimulus, end)
+
+        def gap(s, requests=requests):
+            s.ready(0)
+            readbacks(s, [n % 16 for n in range(requests)])
+
+        end = stimulus.frame(scene, blanking={30: gap},
+                             before={(31, gap_cycles - 8 * requests): lambda s: s.ready(1)})
+        stimulus.idle(300)
+        readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])
+        clear_status(stimulus)
+    return stimulus
+
+
+def run_readback_after_gap(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    end = None
+
+    # af_rec_ready low through row 31, whose window records fill the FIFO, then readback requests
+    # 8 cycles apart from the first cycle of the blanking in which it is high again
+    for index, requests in enumerate((16, 30)):
+        scene = Scene(2048, 48, 1801 + index, regions=split_regions(1024, 48, [5.1, -9.7, 0.4, 10.9]))
+        if end is None:
+            program(stimulus, scene, zones=0)
+            stimulus.idle(64)
+        else:
+            stimulus.idle(300)
+            program(stimulus, scene, grid=False, zones=0)
+            next_frame(stimulus, end)
+
+        def rise(s, requests=requests):
+            s.ready(1)
+            readbacks(s, [n % 16 for n in range(requests)])
+
+        end = stimulus.frame(scene, before={(31, 0): lambda s: s.ready(0)}, blanking={31: rise})
+        stimulus.idle(300)
+        readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])
+        clear_status(stimulus)
+    return stimulus
+
+
+def run_readback_drain(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    scene = Scene(2048, 32, 1901, regions=split_regions(1024, 32, [-4.4, 7.7, -11.5, 1.8]))
+    program(stimulus, scene, zone=(64, 2))
+    stimulus.idle(64)
+    end = stimulus.frame(scene)
+
+    # readback requests 8 cycles apart while the zone drain keeps the FIFO at its 8 free words
+    stimulus.idle(100)
+    readbacks(stimulus, [n % 16 for n in range(96)])
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT, REG_FRAME_COUNT])
+
+    # again after a frame with other settings, with requests in another order, and a longer
+    # vertical blanking, which the model needs to be sure that each drain has ended
+    second = Scene(2048, 32, 1902, regions=split_regions(1024, 32, [9.2, -2.6, 3.3, -7.0]))
+    program(stimulus, second, grid=False, zone=(64, 2), phase_shift=6)
+    next_frame(stimulus, end, 6000)
+    stimulus.frame(second)
+    stimulus.idle(100)
+    readbacks(stimulus, [(5 * n) % 16 for n in range(96)])
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT, REG_FRAME_COUNT])
+    return stimulus
+
+
+# Ready rises from this many cycles to this many cycles before the next sen_sof, one more each round
+RACE_LEAD = (1370, 1450)
+
+
+def run_zone_race(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    scene = Scene(64, 16, 2001, regions=split_regions(32, 16, [0.0]))
+    program(stimulus, scene, windows=0)
+    stimulus.idle(64)
+
+    # af_rec_ready low from the start of the last row, so that the zone drain waits, then high a
+    # sweep of lead times before the next frame, whose STATUS readback shows whether it was cut
+    first, last = RACE_LEAD
+    hold = {(15, 0): lambda s: s.ready(0)}
+    end = stimulus.frame(scene, before=hold, blanking={2: clear_status})
+    for lead in range(first, last + 1):
+        stimulus.wait_until(end + VBLANK - lead)
+        stimulus.ready(1)
+        next_frame(stimulus, end)
+        end = stimulus.frame(scene, before=hold if lead < last else {}, blanking={2: clear_status})
+    stimulus.idle(300)
+    readbacks(stimulus, [REG_STATUS, REG_FRAME_COUNT])
+    return stimulus
+
+
+# Readback requests 8 cycles apart, the closest spacing that is never dropped while af_rec_ready is high
+
+def request_train(stimulus, addresses, levels=None, values=None):
+    # Request each address in turn, 8 cycles apart. levels maps a cycle offset from the first
+    # request to an af_rec_ready level, set ahead of a request in the same cycle. values gives
+    # each request's register a value of its own, written 4 cycles before the request.
+    start = stimulus.cycle + (4 if values else 0)
+    events = [(start + offset, 0, lambda s, level=level: s.ready(level)) for offset, level in (levels or {}).items()]
+    for index, address in enumerate(addresses):
+        if values:
+            events.append((start + 8 * index - 4, 1, lambda s, a=address, v=values[index]: s.write(a, v)))
+        events.append((start + 8 * index, 1, lambda s, a=address: s.readback(a)))
+    for cycle, _, action in sorted(events, key=lambda event: event[:2]):
+        stimulus.wait_until(cycle)
+        action(stimulus)
+    return start
+
+
+# Each train's start moves against af_clk, so that three trains meet every phase within 8 ps
+TRAIN_REQUESTS = 140
+TRAIN_SPACING = 2070
+
+
+def run_readback_train(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    stimulus.idle(64)
+
+    # every register in turn, af_rec_ready high throughout, no frame
+    for _ in range(3):
+        request_train(stimulus, [n % 16 for n in range(TRAIN_REQUESTS)])
+        stimulus.idle(TRAIN_SPACING)
+    readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])
+    return stimulus
+
+
+# Ready gaps from 8 to 876 cycles in steps of 7, so that the rise meets every phase of the request
+# grid, and 440 and 880 exactly
+GAP_LENGTHS = sorted(set(range(8, 881, 7)) | {440, 880})
+GAP_BEFORE = 8
+GAP_AFTER = 40
+WRITABLE = (REG_GEOMETRY, REG_BLACK_A, REG_BLACK_B, REG_CONTROL, REG_STEP_X, REG_STEP_Y, REG_CENTER_L,
+            REG_CENTER_R, REG_RADIAL_K, REG_RADIAL_L, REG_RADIAL_R, REG_ZONE)
+
+
+def run_readback_gaps(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    stimulus.idle(64)
+    slot = 0
+
+    for index, gap in enumerate(GAP_LENGTHS):
+        # the fall moves one cycle against the request grid every 8 trains
+        fall = 8 * GAP_BEFORE + (index // 8) % 8
+        rise = fall + gap
+        count = (rise + 7) // 8 + GAP_AFTER
+        slots = range(slot, slot + count)
+        slot += count
+
+        # read back the configuration registers, each holding a value of its own, so that a
+        # received record names its request even where many around it are dropped
+        request_train(stimulus, [WRITABLE[n % len(WRITABLE)] for n in slots], levels={fall: 0, rise: 1},
+                      values=[1 + n % 1000 for n in slots])
+
+        # wait for the FIFO to empty, then read and clear RB_DROP
+        stimulus.idle(300)
+        clear_status(stimulus)
+        stimulus.idle(100)
+    return stimulus
+
+
+# af_rec_ready rises at least this many cycles after the last beat of a band's last row
+FULL_RISE = 16
+PIX_PERIOD_PS = 909
+AF_PERIOD_PS = 2500
+
+
+def run_readback_full_gap(shifts):
+    stimulus = Stimulus()
+    stimulus.start()
+    end = None
+    rises = []
+
+    def rise(s, lead):
+        # Delay the rise so that the 16 rises meet af_clk at phases 156 ps apart. 11 cycles are 1 ps
+        # short of 4 af_clk cycles, so a fine step of phase takes a delay of many cycles.
+        earliest = s.cycle + FULL_RISE
+        first = rises[0] if rises else earliest
+        target = len(rises) * AF_PERIOD_PS / 16
+
+        def distance(delay):
+            phase = (earliest + delay - first) * PIX_PERIOD_PS - target
+            return abs((phase + AF_PERIOD_PS / 2) % AF_PERIOD_PS - AF_PERIOD_PS / 2)
+
+        delay = min(range(AF_PERIOD_PS), key=distance)
+        rises.append(earliest + delay)
+        s.idle(FULL_RISE + delay - lead)
+        request_train(s, [n % 16 for n in range(16)], levels={lead: 1})
+
+    # af_rec_ready low through the last row of bands 1 to 8, whose window records fill the FIFO,
+    # and the first request 1 to 8 cycles ahead of the rise in the blanking after it
+    for index in range(2):
+        scene = Scene(2048, 160, 2101 + index, regions=split_regions(1024, 160, [6.3, -10.2, 1.7, -4.9]))
+        if end is None:
+            program(stimulus, scene, zones=0)
+            stimulus.idle(64)
+        else:
+            stimulus.idle(300)
+            program(stimulus, scene, grid=False, zones=0)
+            next_frame(stimulus, end)
+        lows = {}
+        blankings = {}
+        for lead, row in enumerate(range(31, 159, 16), start=1):
+            lows[(row, 0)] = lambda s: s.ready(0)
+            blankings[row] = lambda s, lead=lead: rise(s, lead)
+        end = stimulus.frame(scene, before=lows, blanking=blankings)
+        stimulus.idle(300)
+        readbacks(stimulus, [REG_STATUS, REG_DROP_COUNT])
+    return stimulus
+
+
 NO_DROPS = ()
 
+# Runs whose zone drains may end either side of the next sen_sof, judged by the bench from ZONE_OVERRUN
+OPEN_DRAINS = ("zone_race",)
+
 RUNS = {
     "workload": (run_workload, NO_DROPS, """
 Two frames 8,192 wide and 32 rows tall at full rate, with 64 cycles of horizontal blanking and
@@ -752,6 +1183,90 @@
 off, both off, both on, and zone records off for a last frame that a short row aborts in row 21.
 No frame follows, so the aborted frame's frame-end record must come without a later sen_sof.
 """),
+    "swap_frames": (run_swap_frames, NO_DROPS, """
+Left and right differ in every photosite, and the right side has its own radial coefficients. A 320 by
+32 frame with SWAP clear, then SWAP set by the first beat after it and the same scene again,
+exchanged. A write that clears SWAP in horizontal blanking of that frame leaves the rest of it
+exchanged and applies to the next frame. SWAP set 10 cycles before sen_sof drops a frame
+(START_LATE), and the next accepted frame is exchanged. SWAP cleared before a line without sen_sof
+(FRAME_ERR, dropped), and the next accepted frame is not exchanged. An exchanged 320 by 48 frame
+aborted by a short row in band 2 sends its band 1 windows exchanged; its sen_eof is left out, SWAP
+is cleared in the blanking after it, and the next sen_sof comes in DROP and is dropped. The frame
+after it is not exchanged. CONTROL is read back after every write.
+"""),
+    "swap_pix_reset": (run_swap_pix_reset, NO_DROPS, """
+An exchanged 320 by 48 frame, then pix_rst_n low from column 30 of row 20 of the next exchanged
+frame. The release makes the end marker of row 21 the first beat taken, and CONTROL is read back in
+the cycle after it, at its reset value. A 320 by 32 frame with every register but CONTROL written
+again is not exchanged, and the same frame after a write that sets SWAP is.
+"""),
+    "swap_af_reset": (run_swap_af_reset, (WINDOW,), """
+af_rst_n is low for 130 cycles while the first window records of an exchanged 320 by 64 frame are
+made. Readback requests of CONTROL and STATUS follow its release from the second cycle, after the
+pixel side sees the release, so none of them may be lost. The later window records, the zone
+records and the next frame, which is also exchanged, come from the exchanged values. Only window
+records made during the reset may be lost.
+"""),
+    "swap_workload": (run_swap_workload, NO_DROPS, """
+An exchanged frame 8,192 wide and 32 rows tall at full rate, with left and right differing in every
+photosite and regions at the first and last lane. No record may be lost.
+"""),
+    "readback_gap": (run_readback_gap, (GAP_READBACK,), """
+Four 2,048 by 32 frames with window records on and zone records off. In the blanking before row
+31, the last phase row of band 1, readback requests come 8 cycles apart, one per register in turn,
+and af_rec_ready is low from the cycle after row 30's last beat. The frames have 16, 18 and 30
+requests with a gap of 560 ns, then 16 requests with a gap of 580 ns, the longest that must lose
+nothing. The FIFO must keep room for every window record made in the gap. Readback requests made while it cannot
+drain may wait, and beyond the two that wait they may be dropped (RB_DROP). STATUS and DROP_COUNT
+are read back after each frame with af_rec_ready high, and DROP_COUNT must show no drop.
+"""),
+    "readback_after_gap": (run_readback_after_gap, (WINDOW,), """
+Two 2,048 by 48 frames with window records on and zone records off. af_rec_ready is low through
+row 31, so its window records fill the FIFO and some are dropped. It rises in the first cycle of the
+blanking after row 31, where 16 and then 30 readback requests follow 8 cycles apart while the last
+window records of the row are still made. No readback record may be lost. Window records may be
+missing, and DROP_COUNT and the frame-end records must count them.
+"""),
+    "readback_drain": (run_readback_drain, NO_DROPS, """
+Two 2,048 by 32 frames with window and zone records on and af_rec_ready high. In each vertical
+blanking 96 readback requests come 8 cycles apart while the zone drain keeps the FIFO at the 8
+free words that it leaves for a window and a readback record. No record may be lost.
+"""),
+    "readback_train": (run_readback_train, (GAP_READBACK,), """
+Three trains of 140 readback requests 8 cycles apart in vertical blanking with no frame, every
+register in turn, af_rec_ready high throughout. The FIFO holds readback records alone. The trains
+start 2,070 cycles apart, so that together they meet every phase of af_clk within 8 ps. No readback
+record may be missing, and no STATUS readback may show RB_DROP.
+"""),
+    "readback_gaps": (run_readback_gaps, (GAP_READBACK,), """
+127 trains of readback requests 8 cycles apart in vertical blanking with no frame, each through one
+ready gap: 8 requests with af_rec_ready high, a gap of 8 to 876 cycles in steps of 7, and of 440
+and 880 cycles, and 40 requests after the rise. The fall moves one cycle against the request grid
+every 8 trains, so that the fall and the rise meet every phase of it. The requests read the twelve
+configuration registers in turn, each written with a value of its own 4 cycles before. A readback
+record may be missing only where af_rec_ready was low at its request. After each train the FIFO
+empties, and STATUS is read back, where RB_DROP must show whether a record of the train is
+missing, and cleared.
+"""),
+    "readback_full_gap": (run_readback_full_gap, (WINDOW, GAP_READBACK), """
+Two 2,048 by 160 frames with window records on and zone records off. af_rec_ready is low through
+the last row of bands 1 to 8, so that each of these rows fills the FIFO with its window records and
+drops the rest. It rises 16 to 2,515 cycles after the row's last beat, chosen so that the 16 rises
+meet af_clk at phases 156 ps apart at rated clocks. Readback requests come 8 cycles apart in that
+horizontal blanking, 16 of them, the first 1 to 8 cycles before the rise, one cycle earlier for
+each band. Window records may be missing, and DROP_COUNT and the frame-end records must count
+them. A readback record may be missing only where af_rec_ready was low at its request, which is
+only the first request of each blanking.
+"""),
+    "zone_race": (run_zone_race, (ZONE,), """
+82 frames of 64 by 16 with zone records on and window records off, each sen_sof 4,097 cycles after
+the previous sen_eof. af_rec_ready is low from the start of each frame's last row and rises again
+1,370 to 1,450 cycles before the next sen_sof, one cycle more for each frame, so that the zone
+drain of the earlier frame is cut, ends in the cycle of the sen_sof, or ends before it. STATUS is
+read back and cleared in the third horizontal blanking of every frame. The model cannot tell which
+drains end in time, so rec.hex lists every zone record. Zone records may be missing where the
+STATUS readback that follows shows ZONE_OVERRUN, and only there.
+"""),
 }
 
 
@@ -776,11 +1291,12 @@
             yield (codes[kind] << 60) | command[1]
 
 
-def info_text(name, summary, allowed, model, records, sizes, shifts):
+def info_text(name, summary, allowed, model, records, sizes, shifts, requests):
     counts = {kind: sum(1 for r in records if r.kind == kind) for kind in ALL_TYPES}
     words = sum(len(r.words) for r in records)
+    design = "" if model.design == "dpfe" else f", design {model.design}"
     lines = [
-        f"Generated by model/gen_vectors.py from the reference model (SHIFTS {shifts}). Do not edit.",
+        f"Generated by model/gen_vectors.py from the reference model (SHIFTS {shifts}{design}). Do not edit.",
         "",
         f"Run {name}",
         "",
@@ -799,7 +1315,7 @@
         lines.append(f"  {file_name:19}{size} bytes")
     lines += ["", "Drops"]
     if allowed:
-        names = " ".join(RECORD_NAMES[kind].replace(" ", "-") for kind in allowed)
+        names = " ".join(ALLOWANCE_NAMES[kind].replace(" ", "-") for kind in allowed)
         lines += [
             f"allow-missing: {names}",
             "drop-dependent: frame-end payload [31:16]; STATUS bits "
@@ -808,13 +1324,68 @@
             "Records of the listed types may be missing, and the fields above may differ from rec.hex,",
             "which lists every record that the run makes when nothing is dropped.",
         ]
+        if GAP_READBACK in allowed:
+            lows = sum(1 for _, level in requests if not level)
+            lines += [
+                "",
+                f"gap-readback: {lows} of {len(requests)} readback requests are made with af_rec_ready low. Only their",
+                "records may be missing. The i-th readback request of stim.hex gives the i-th readback record.",
+            ]
     else:
         lines += ["allow-missing: none", "", "Every image beat and every record must arrive exactly as listed."]
+    if model.drains_open:
+        lines += [
+            "",
+            "open-drains: frames " + " ".join(str(frame) for frame in model.drains_open),
+            "",
+            "The zone drains of these frames may end before or after the next sen_sof. rec.hex lists all",
+            "their zone records and no ZONE_OVERRUN. A STATUS readback must show ZONE_OVERRUN exactly when",
+            "a zone record listed since the STATUS readback before it is missing.",
+        ]
     lines += ["", "Events of the model (pixel cycle, event)"]
     lines += [f"  {cycle:>9} {note}" for cycle, note in model.log if cycle >= 0]
     return "\n".join(lines) + "\n"
 
 
+# The model dates a readback record this many cycles after its request beat
+READBACK_DELAY = 3
+
+
+def readback_requests(commands):
+    # Cycle and af_rec_ready level of every readback request beat that is decoded, from the first
+    # beat taken after the opening reset. Runs with a later pixel reset are not covered.
+    requests = []
+    cycle = 0
+    ready = 0
+    taken = False
+    in_line = False
+    payload = 0
+    for command in commands:
+        kind = command[0]
+        if kind == "ready":
+            ready = command[1]
+        elif kind == "idle":
+            cycle += command[1]
+        elif kind == "pixel":
+            if command[1] == 0 and taken:
+                raise ValueError("readback requests are not mapped across a pixel reset")
+        elif kind == "beat":
+            _, data, sol, eol, _, _ = command
+            if not taken:
+                taken = bool(eol)
+            elif sol or in_line:
+                in_line = not eol
+                payload = 0
+            elif payload:
+                payload -= 1
+            elif data >> 36 & 0xF == OP_GRID:
+                payload = 4
+            elif data >> 36 & 0xF == OP_READBACK:
+                requests.append((cycle, ready))
+            cycle += 1
+    return requests
+
+
 def check_order(records):
     # Zone records follow their frame's last window record, and the frame-end record its last zone record
     position = {}
@@ -828,13 +1399,13 @@
             raise ValueError(f"frame {frame}: the frame-end record precedes a zone record")
 
 
-def generate(name, folder, shifts):
+def generate(name, folder, shifts, design):
     builder, allowed, summary = RUNS[name]
     started = time.time()
     print(f"{name}: building stimulus", flush=True)
     stimulus = builder(shifts)
-    print(f"{name}: running the model over {stimulus.cycle} cycles", flush=True)
-    model = Model(shifts)
+    print(f"{name}: running the model of {design} over {stimulus.cycle} cycles", flush=True)
+    model = Model(shifts, design, open_drains=name in OPEN_DRAINS)
     image, records = model.run(stimulus.commands)
     if READBACK not in allowed:
         requests = [record.made for record in records if record.kind == READBACK]
@@ -845,6 +1416,17 @@
 
     check_order(records)
 
+    # the i-th readback request must give the i-th readback record
+    requests = []
+    if GAP_READBACK in allowed:
+        requests = readback_requests(stimulus.commands)
+        made = [record.made - READBACK_DELAY for record in records if record.kind == READBACK]
+        cycles = [cycle for cycle, _ in requests]
+        if made != cycles:
+            first = next((i for i, pair in enumerate(zip(made, cycles)) if pair[0] != pair[1]), min(len(made), len(cycles)))
+            raise ValueError(f"{name}: readback request {first} of {len(cycles)} in the stimulus does not give "
+                             f"readback record {first} of {len(made)} of the model")
+
     os.makedirs(folder, exist_ok=True)
     stim_path = os.path.join(folder, "stim.hex")
     img_path = os.path.join(folder, "img.hex")
@@ -854,7 +1436,7 @@
     write_hex(rec_path, (word for record in records for word in record.words))
     sizes = [(os.path.basename(p), os.path.getsize(p)) for p in (stim_path, img_path, rec_path)]
     with open(os.path.join(folder, "info.txt"), "w") as handle:
-        handle.write(info_text(name, summary, allowed, model, records, sizes, shifts))
+        handle.write(info_text(name, summary, allowed, model, records, sizes, shifts, requests))
     total = sum(size for _, size in sizes)
     print(f"{name}: {model.stats['cycles']} cycles, {len(image)} image beats, {len(records)} records, "
           f"{total} bytes, {time.time() - started:.1f} s", flush=True)
@@ -866,6 +1448,8 @@
     parser.add_argument("folder", help="output folder, normally tests/cases")
     parser.add_argument("--only", action="append", metavar="NAME", help="generate only this run (repeatable)")
     parser.add_argument("--shifts", type=int, default=SHIFTS, help="SHIFTS of the design")
+    parser.add_argument("--design", choices=DESIGNS, default="dpfe_swap",
+                        help="netlist to model: dpfe (release 1.2, no SWAP) or dpfe_swap")
     parser.add_argument("--list", action="store_true", help="list the runs and exit")
     arguments = parser.parse_args()
     if arguments.list:
@@ -879,7 +1463,8 @@
     cycles = 0
     size = 0
     for name in names:
-        run_cycles, run_size = generate(name, os.path.join(arguments.folder, name), arguments.shifts)
+        run_cycles, run_size = generate(name, os.path.join(arguments.folder, name), arguments.shifts,
+                                        arguments.design)
         cycles += run_cycles
         size += run_size
     print(f"{len(names)} runs, {cycles} pixel cycles, {size} bytes")
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -28,8 +28,8 @@
     return stimulus, scene
 
 
-def run(stimulus):
-    model = dm.Model()
+def run(stimulus, design="dpfe_swap"):
+    model = dm.Model(design=design)
     image, records = model.run(stimulus.commands)
     return model, image, records
 
@@ -369,6 +369,157 @@
     raise AssertionError("abort inside the last row of a band was accepted")
 
 
+@test
+def drain_across_sof_is_refused_unless_open():
+    # af_rec_ready rises 1,400 cycles before the next sen_sof, so the drain may end on either side
+    stimulus, scene = small_stream()
+    stimulus.idle(100)
+    end = stimulus.frame(scene, before={(15, 0): lambda s: s.ready(0)})
+    stimulus.wait_until(end + 4097 - 1400)
+    stimulus.ready(1)
+    stimulus.wait_until(end + 4097)
+    stimulus.frame(scene, blanking={2: lambda s: s.readback(dm.REG_STATUS)})
+    try:
+        run(stimulus)
+    except dm.StimulusError:
+        pass
+    else:
+        raise AssertionError("a drain that may end after sen_sof was accepted")
+    model = dm.Model(open_drains=True)
+    _, records = model.run(stimulus.commands)
+    assert model.drains_open == [1]
+    assert sum(1 for r in records if r.kind == dm.ZONE) == 2 * dm.ZONES
+    assert readback_values(records) == [(dm.REG_STATUS, 0)]
+
+
+# Left and right exchange
+
+UNIT_LEFT_DOUBLE_RIGHT = sum((0x4000 if n < 4 else 0x8000) << (16 * n) for n in range(8))
+
+
+def exchange_stream(control):
+    # unit gains on the left, 2.0 on the right, no black level, no radial gain
+    scene = Scene(64, 16, 5)
+    stimulus = Stimulus()
+    stimulus.start()
+    stimulus.configure(scene.registers(zone=(2, 1)))
+    stimulus.configure([(dm.REG_BLACK_A, 0), (dm.REG_BLACK_B, 0), (dm.REG_RADIAL_K, 0), (dm.REG_CONTROL, control)])
+    stimulus.grid([UNIT_LEFT_DOUBLE_RIGHT] * dm.GRID_WORDS)
+    stimulus.idle(100)
+    return stimulus, scene
+
+
+@test
+def exchange_of_one_beat():
+    word = 100 | (300 << 10) | (50 << 20) | (20 << 30)
+    results = {}
+    for swap in (0, 1):
+        stimulus, scene = exchange_stream(0x03040000 | (swap << 26))
+        stimulus.frame(scene, patches={(y, k): word for y in range(16) for k in range(32)})
+        _, image, records = run(stimulus)
+        zones = [r.words for r in records if r.kind == dm.ZONE]
+        results[swap] = (image[0].data, zones[0])
+    # even 100 + 2 * 300 and odd 50 + 2 * 20, exchanged even 300 + 2 * 100 and odd 20 + 2 * 50
+    assert results[0][0] == 700 | (90 << 12), hex(results[0][0])
+    assert results[1][0] == 500 | (120 << 12), hex(results[1][0])
+    # zone 0 is two beats of row 0
+    assert results[0][1] == dm.zone_words(0, 2 * 150, 2 * 640), results[0][1]
+    assert results[1][1] == dm.zone_words(0, 2 * 320, 2 * 300), results[1][1]
+
+
+@test
+def swap_readback_by_design():
+    for design, expected in (("dpfe_swap", 0x070F1FFF), ("dpfe", 0x030F1FFF)):
+        stimulus, _ = small_stream()
+        stimulus.write(dm.REG_CONTROL, 0xFFFFFFFF)
+        stimulus.readback(dm.REG_CONTROL)
+        _, _, records = run(stimulus, design)
+        assert readback_values(records) == [(dm.REG_CONTROL, expected)], (design, readback_values(records))
+
+
+@test
+def swap_ignored_by_release_1_2():
+    word = 100 | (300 << 10) | (50 << 20) | (20 << 30)
+    stimulus, scene = exchange_stream(0x07040000)
+    stimulus.frame(scene, patches={(y, k): word for y in range(16) for k in range(32)})
+    _, image, _ = run(stimulus, "dpfe")
+    assert image[0].data == 700 | (90 << 12), hex(image[0].data)
+
+
+@test
+def swap_takes_effect_at_accepted_sof():
+    word = 100 | (300 << 10) | (50 << 20) | (20 << 30)
+    patches = {(y, k): word for y in range(16) for k in range(32)}
+    stimulus, scene = exchange_stream(0x03040000)
+    end = stimulus.frame(scene, patches=patches)
+
+    # written on the first beat after the frame, then cleared in horizontal blanking of the next
+    stimulus.write(dm.REG_CONTROL, 0x07040000)
+    stimulus.wait_until(end + 4097)
+    end = stimulus.frame(scene, patches=patches, blanking={3: lambda s: s.write(dm.REG_CONTROL, 0x03040000)})
+    stimulus.wait_until(end + 4097)
+    stimulus.frame(scene, patches=patches)
+    model, image, _ = run(stimulus)
+    assert model.stats["frames"] == 3
+    plain = image[0].data
+    assert [beat.data == plain for beat in image] == [True] * 512 + [False] * 512 + [True] * 512
+
+
+@test
+def dropped_frame_passes_swap_on():
+    word = 100 | (300 << 10) | (50 << 20) | (20 << 30)
+    patches = {(y, k): word for y in range(16) for k in range(32)}
+    stimulus, scene = exchange_stream(0x03040000)
+    stimulus.idle(100)
+    stimulus.write(dm.REG_CONTROL, 0x07040000)
+    stimulus.idle(9)
+    end = stimulus.frame(scene, patches=patches)
+    stimulus.wait_until(end + 200)
+    stimulus.frame(scene, patches=patches)
+    stimulus.idle(100)
+    stimulus.readback(dm.REG_STATUS)
+    model, image, records = run(stimulus)
+    assert model.stats["frames"] == 1 and len(image) == 512
+    assert image[0].data == 500 | (120 << 12), hex(image[0].data)
+    assert readback_values(records) == [(dm.REG_STATUS, dm.START_LATE)]
+
+
+@test
+def pixel_reset_clears_swap():
+    stimulus, _ = exchange_stream(0x07040000)
+    stimulus.readback(dm.REG_CONTROL)
+    stimulus.idle(100)
+    stimulus.pixel_reset(0)
+    stimulus.idle(120)
+    stimulus.pixel_reset(1)
+    stimulus.idle(2)
+    stimulus.beat(0, eol=1, eof=1)
+    stimulus.readback(dm.REG_CONTROL)
+    _, _, records = run(stimulus)
+    assert readback_values(records) == [(dm.REG_CONTROL, 0x07040000), (dm.REG_CONTROL, 0x03040000)]
+
+
+@test
+def swap_reverses_disparity():
+    # the same scene with only SWAP changed gives windows of the opposite disparity
+    disparities = {}
+    for swap in (0, 1):
+        scene = Scene(320, 32, 21, disparity=5.0, distinct=True)
+        stimulus = Stimulus()
+        stimulus.start()
+        stimulus.configure(scene.registers(zone=(10, 2)))
+        stimulus.write(dm.REG_CONTROL, dict(scene.registers())[dm.REG_CONTROL] | (swap << 26))
+        stimulus.grid(scene.grid_words())
+        stimulus.idle(100)
+        stimulus.frame(scene)
+        _, _, records = run(stimulus)
+        windows = [r.words[1] for r in records if r.kind == dm.WINDOW]
+        disparities[swap] = [((w >> 24) & 0x3F) - (((w >> 24) & 0x20) << 1) for w in windows]
+    assert len(disparities[0]) == 4
+    assert all(d == 5 for d in disparities[0]), disparities
+    assert all(d == -5 for d in disparities[1]), disparities
+
+
 def main():
     passed = 0
     failed = 0
diff -ruN a/model/stimulus.py b/model/stimulus.py
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -136,11 +136,13 @@
     """Dual-pixel view of a textured scene through a lens with falloff.
 
     The right half-photodiodes see the texture shifted by half the disparity one way and the left ones
-    the other way, so the right phase samples match the left ones displaced by the disparity.
+    the other way, so the right phase samples match the left ones displaced by the disparity. With
+    distinct set, the two sides of a photosite never carry the same value, so that exchanging them
+    always changes what the block sees.
     """
 
     def __init__(self, width, height, seed, regions=(), disparity=0.0, black=64, full=820,
-                 falloff=(0.45, 0.12), side_tilt=0.15, noise=0.35):
+                 falloff=(0.45, 0.12), side_tilt=0.15, noise=0.35, distinct=False):
         self.width = width
         self.height = height
         self.beats_per_row = width // 2
@@ -153,6 +155,7 @@
         self.falloff = falloff
         self.side_tilt = side_tilt
         self.noise = noise
+        self.distinct = distinct
         self.spacing = 1.6
         self.knot_count = int((2 * self.beats_per_row + 80) / self.spacing) + 4
         self.lines = {}
@@ -244,6 +247,10 @@
                     signal *= CHANNEL_RESPONSE[channel] * self.falloff_at(x, y, side) * self.tilt_at(x, side)
                     raw = round(black + signal + noise(0.0, math.sqrt(2.0 + self.noise * signal)))
                     samples.append(min(max(raw, 0), 1023))
+            if self.distinct:
+                for left in (0, 2):
+                    if samples[left] == samples[left + 1]:
+                        samples[left + 1] += 1 if samples[left + 1] < 1023 else -1
             words.append(beat_word(samples[0], samples[1], samples[2], samples[3]))
         self.cache = {y: words}
         return words
