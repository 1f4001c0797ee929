diff --git a/model/gen_cases.py b/model/gen_cases.py
index df25e1d..6d46bda 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,6 +18,7 @@ REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_FOLDER = os.path.join(REPOSITORY, 'tests', 'cases')
 LINE_GAP = 32
 LATENCY_CHECKED = 1
+CUT_FRAME_GAP = 200
 COLOUR_GAIN = {'R': 0.75, 'G': 1.0, 'B': 0.55}
 
 
@@ -87,8 +88,7 @@ class Case:
         self.writes = []
         self.first_width = None
         self.first_height = None
-        self.second_part_beat = 0
-        self.second_part_expected = 0
+        self.reset_parts = []
         self.short_reset_beat = 0
         self.cycles = 0
         self.waits = 0
@@ -114,14 +114,19 @@ class Case:
             self.waits += gap if beat else max(0, gap - LINE_GAP)
         return first_index
 
-    def frame(self, rows, short_flags, line_gap=LINE_GAP, gap_source=None):
+    def frame(self, rows, short_flags, line_gap=LINE_GAP, gap_source=None, first_gap=None):
         first_index = len(self.beats)
         for y, row in enumerate(rows):
             gaps = gap_source(len(row) // 2) if gap_source else None
-            self.line(row, short_flags[y], start=(y == 0), line_gap=line_gap, gaps=gaps)
+            gap = first_gap if y == 0 and first_gap is not None else line_gap
+            self.line(row, short_flags[y], start=(y == 0), line_gap=gap, gaps=gaps)
         self.cycles += (len(rows) + 4) * (len(rows[0]) + 32)
         return first_index
 
+    def reset_part(self, first_beat, first_expected):
+        """Mark the part that the bench starts right after a reset."""
+        self.reset_parts.append((first_beat, first_expected))
+
 
 def random_gaps(rng, low, high):
     return lambda count: [rng.randint(low, high) for _ in range(count)]
@@ -232,12 +237,20 @@ def case_compute_reset():
     first = case.frame(render(rng, natural_scene(rng, width, 10), width, 10, flags, ratio),
                        flags)
 
-    # Set part 2's height early in part 1, long before the reset.
+    # Set the height of frames 2 to 4 early in frame 1, long before the first reset.
     case.writes.append(RegisterWrite(first + width // 2 + 10, FRAME_HEIGHT, 8))
-    flags = pair_pattern(8)
-    rows = render(rng, natural_scene(rng, width, 8), width, 8, flags, ratio)
-    case.second_part_beat = case.frame(rows, flags)
-    case.second_part_expected = 10 * width // 2
+    frame_beats = 8 * width // 2
+    expected = 10 * width // 2
+    for part in range(3):
+        flags = pair_pattern(8, first_short=part == 1)
+        rows = render(rng, natural_scene(rng, width, 8), width, 8, flags, ratio)
+        beat = case.frame(rows, flags)
+
+        # The bench resets in frame 1's output and at frame 3's last beat, so frames 2 and 4
+        # start right after a reset.
+        if part != 1:
+            case.reset_part(beat, expected)
+        expected += frame_beats
 
     # Twelve frames of 128 x 8 pixels at the reset values of RATIO and EPSILON for the short
     # resets. The bench cuts each even frame with a compute reset of one or two cycles and
@@ -260,22 +273,25 @@ def case_lite_reset():
     width, height = 256, 8
     case.configure(1, 0x300, 16, width, height)
     flags = pair_pattern(height)
-    first = case.frame(render(rng, natural_scene(rng, width, height), width, height, flags,
-                              0x300), flags)
-    case.writes.append(RegisterWrite(first + 3 * width // 2, LITE_RESET, 0))
 
-    # Frame 2 is captured with the reset values and dropped.
-    second = case.frame(render(rng, natural_scene(rng, width, height), width, height, flags,
-                               0x300), flags)
-    case.second_part_beat = second
+    def picture():
+        return render(rng, natural_scene(rng, width, height), width, height, flags, 0x300)
 
-    # Write frame 3's settings during the last line of frame 2. A write at frame 3's own
+    # The lite reset falls in frame 2, after frame 1 has set FRAME_DONE.
+    case.frame(picture(), flags)
+    second = case.frame(picture(), flags)
+    case.writes.append(RegisterWrite(second + 3 * width // 2, LITE_RESET, 0))
+
+    # Frame 3 is captured with the reset values and dropped.
+    third = case.frame(picture(), flags)
+    case.reset_part(third, 2 * height * width // 2)
+
+    # Write frame 4's settings during the last line of frame 3. A write at frame 4's own
     # first beat would race the start-of-frame capture.
-    case.configure(1, 0x240, 24, width, height, beat=second + (height - 1) * width // 2)
+    case.configure(1, 0x240, 24, width, height, beat=third + (height - 1) * width // 2)
     flags = pair_pattern(height, first_short=True)
     case.frame(render(rng, natural_scene(rng, width, height), width, height, flags, 0x240),
                flags)
-    case.second_part_expected = height * width // 2
     return case
 
 
@@ -329,6 +345,13 @@ def case_errors():
 
     # Frame D
     case.frame(picture(), flags)
+
+    # Frame E: cut after 5 lines by a start of frame that comes long after the latency
+    # tail of its last output row, then frame F
+    for y, row in enumerate(picture()[:5]):
+        case.line(row, flags[y], start=(y == 0))
+    case.cycles += 5 * (width + 32)
+    case.frame(picture(), flags, first_gap=LINE_GAP + CUT_FRAME_GAP)
     return case
 
 
@@ -393,14 +416,16 @@ def write_case(case, folder):
                 [beat.data | beat.user << 24 | beat.last << 26 | beat.gap << 32
                  for beat in case.beats], 12)
     write_lines(os.path.join(folder, 'expect.hex'),
-                [beat.data | beat.user << 96 | beat.last << 97 | beat.index << 100
-                 for beat in expected], 32)
+                [beat.data | beat.user << 96 | beat.last << 97 | beat.done << 98 |
+                 beat.index << 100 for beat in expected], 32)
     write_lines(os.path.join(folder, 'registers.hex'),
                 [write.data | write.address << 32 | write.beat << 40 for write in writes], 16)
     params = [len(case.beats), len(expected), len(writes), case.flags, case.first_width,
-              case.first_height, case.second_part_beat, case.second_part_expected,
-              case.short_reset_beat]
-    write_lines(os.path.join(folder, 'params.hex'), params + [0] * 7, 8)
+              case.first_height]
+    params += [word for part in case.reset_parts for word in part]
+    params += [0] * (10 - len(params)) + [case.short_reset_beat]
+    params += [0] * (16 - len(params))
+    write_lines(os.path.join(folder, 'params.hex'), params, 8)
 
     zero_denominators = sum(frame.result.green.zero_denominators +
                             frame.result.red.zero_denominators +
@@ -408,10 +433,10 @@ def write_case(case, folder):
     fused = sum(frame.result.fused for frame in stream.processed)
     saturated = sum(1 for frame in stream.processed for row in frame.result.V
                     for value in row if value == 65535)
-    return ('%5d beats in, %5d out, %d writes, %d frames, about %d cycles, '
+    return ('%5d beats in, %5d out, %d writes, %d frames, %d done, about %d cycles, '
             'den=0 %d, fused %d, saturated %d, line errors %d, frame errors %d'
             % (len(case.beats), len(expected), len(writes), len(stream.processed),
-               case.cycles + case.waits, zero_denominators,
+               stream.frames_done, case.cycles + case.waits, zero_denominators,
                fused, saturated, stream.line_errors, stream.frame_errors))
 
 
diff --git a/model/hdr_model.py b/model/hdr_model.py
index 3049c62..b60a8ca 100644
--- a/model/hdr_model.py
+++ b/model/hdr_model.py
@@ -294,6 +294,7 @@ def pack_pixels(red, green, blue, x):
 
 CTRL, STATUS, RATIO, EPSILON, STRIPE_WIDTH, FRAME_HEIGHT, CONFIG = range(0, 0x1C, 4)
 LITE_RESET = -1
+VERSION = 2
 RESET_VALUES = {CTRL: 0, STATUS: 0, RATIO: 0x080, EPSILON: 0x0010,
                 STRIPE_WIDTH: 1024, FRAME_HEIGHT: 1080}
 
@@ -333,7 +334,7 @@ class RegisterFile:
     def read(self, address):
         address &= 0xFC
         if address == CONFIG:
-            return self.lanes | 1 << 8
+            return self.lanes | VERSION << 8
         return self.values.get(address, 0)
 
     def snapshot(self):
@@ -344,7 +345,7 @@ class RegisterFile:
 # Stream model
 
 Beat = namedtuple('Beat', 'data user last gap', defaults=(0,))
-OutputBeat = namedtuple('OutputBeat', 'data user last index')
+OutputBeat = namedtuple('OutputBeat', 'data user last index done', defaults=(0,))
 RegisterWrite = namedtuple('RegisterWrite', 'beat address data strobe', defaults=(0xF,))
 NO_BEAT = 0xFFFFFF
 
@@ -379,6 +380,7 @@ class StreamModel:
         self.surplus = False
         self.line_errors = 0
         self.frame_errors = 0
+        self.frames_done = 0
         self.outputs = []
         self.processed = []
 
@@ -462,6 +464,11 @@ class StreamModel:
     def rows_output(complete, received, height):
         return height if complete else max(0, received - 4)
 
+    @staticmethod
+    def done_row(complete, rows_out, height):
+        """Output row whose last beat sets FRAME_DONE, or None for a frame not output whole."""
+        return height - 1 if complete else None
+
     def end_frame(self, complete):
         """Process the lines received. A frame cut short loses the four rows still in flight."""
         frame = self.frame
@@ -476,18 +483,23 @@ class StreamModel:
             return
         result = process_frame(rows, short_flags, config.ratio, config.epsilon)
         self.processed.append(ProcessedFrame(config, result, received, rows_out))
+        done_row = self.done_row(complete, rows_out, config.height)
+        if done_row is not None:
+            self.frames_done += 1
+        last_beat = config.width // 2 - 1
         for y in range(rows_out):
             for beat in range(config.width // 2):
                 self.outputs.append(OutputBeat(
                     pack_pixels(result.R[y], result.G[y], result.B[y], 2 * beat),
-                    int(y == 0 and beat == 0), int(beat == config.width // 2 - 1),
-                    frame.beat_indices[y][beat]))
+                    int(y == 0 and beat == 0), int(beat == last_beat),
+                    frame.beat_indices[y][beat], int(y == done_row and beat == last_beat)))
 
 
 def run_stream(beats, register_writes, lanes=1):
     """Output beats for a list of input beats (data, user, last[, gap]) and register writes
     (beat index, address, data[, strobe]). A write at beat k lands before beat k is taken.
-    An address of LITE_RESET stands for a register-file reset."""
+    An address of LITE_RESET stands for a register-file reset. A beat with done set is the
+    last beat of a frame output whole, whose acceptance sets STATUS.FRAME_DONE."""
     return StreamModel(lanes).run(beats, register_writes)
 
 
@@ -509,7 +521,7 @@ def read_case(folder):
     writes = [RegisterWrite(word >> 40, word >> 32 & 0xFF, word & 0xFFFFFFFF)
               for word in read_hex(os.path.join(folder, 'registers.hex'))]
     expected = [OutputBeat(word & (2 ** 96 - 1), word >> 96 & 1, word >> 97 & 1,
-                           word >> 100 & 0xFFFFFF)
+                           word >> 100 & 0xFFFFFF, word >> 98 & 1)
                 for word in read_hex(os.path.join(folder, 'expect.hex'))]
     params = read_hex(os.path.join(folder, 'params.hex'))
     return stimulus, writes, expected, params
@@ -547,7 +559,8 @@ def main():
     parser.add_argument('--lanes', type=int, default=1)
     parser.add_argument('--lite-reset', type=int, metavar='BEAT',
                         help='reset the register file before this beat '
-                             '(default for the lite_reset case: the first beat of its second part)')
+                             '(default for the lite_reset case: the first beat of the frame '
+                             'captured after its first lite reset)')
     arguments = parser.parse_args()
 
     stimulus, writes, expected, params = read_case(arguments.case)
@@ -561,7 +574,8 @@ def main():
     outputs = model.run(stimulus, writes)
     print('%d input beats, %d register writes, %d frames processed, %d output beats'
           % (len(stimulus), len(writes), len(model.processed), len(outputs)))
-    print('line errors %d, frame errors %d' % (model.line_errors, model.frame_errors))
+    print('line errors %d, frame errors %d, frames done %d'
+          % (model.line_errors, model.frame_errors, model.frames_done))
 
     # compare with the expected beats
     mismatches = [n for n, (got, want) in enumerate(zip(outputs, expected)) if got != want]
diff --git a/model/test_model.py b/model/test_model.py
index 6028802..015378b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -496,6 +496,66 @@ def stream_error_check_fails_when_cut_frame_is_flushed():
     expect_failures(check_stream_errors(FlushingModel), 'every received row of a cut frame')
 
 
+def check_frame_done(model_class=StreamModel):
+    """Only the last beat of a frame output whole may carry done: the tlast beat of row
+    FRAME_HEIGHT - 1, once a frame."""
+    rng = random.Random(29)
+    width, height = 128, 8
+    flags = [0, 0, 1, 1] * 3
+    frames = [random_frame(rng, width, height) for _ in range(6)]
+    writes = configuration(1, 0x200, 16, width, height)
+    failures = []
+
+    def run(beats, run_writes=writes):
+        outputs = model_class().run(beats, run_writes)
+        return outputs, [number for number, beat in enumerate(outputs) if beat.done]
+
+    # Back-to-back whole frames, one of them with a short line
+    beats = stream_frame(frames[0], flags) + stream_frame(frames[1], flags)
+    beats[100] = beats[100]._replace(last=1)
+    del beats[101:128]
+    outputs, done = run(beats)
+    frame_beats_out = height * width // 2
+    if done != [frame_beats_out - 1, 2 * frame_beats_out - 1]:
+        failures.append('whole frames: done on beats %s' % done)
+    for number in done:
+        if not outputs[number].last:
+            failures.append('done on beat %d without tlast' % number)
+
+    # A frame cut after six lines, then a whole one
+    beats = stream_frame(frames[2][:6], flags) + stream_frame(frames[3], flags)
+    outputs, done = run(beats)
+    if done != [len(outputs) - 1] or len(outputs) != 2 * width // 2 + frame_beats_out:
+        failures.append('cut frame: %d beats, done on beats %s' % (len(outputs), done))
+
+    # A disabled frame, then an enabled one
+    beats = stream_frame(frames[4], flags) + stream_frame(frames[5], flags)
+    disabled_writes = configuration(0, 0x200, 16, width, height) + [RegisterWrite(300, CTRL, 1)]
+    outputs, done = run(beats, disabled_writes)
+    if done != [frame_beats_out - 1]:
+        failures.append('disabled frame: done on beats %s' % done)
+
+    # A frame that the stimulus leaves unfinished
+    outputs, done = run(stream_frame(frames[0], flags) + stream_frame(frames[1][:7], flags))
+    if done != [frame_beats_out - 1]:
+        failures.append('unfinished frame: done on beats %s' % done)
+    return failures
+
+
+@test
+def frame_done_on_whole_frames_only():
+    report(check_frame_done())
+
+
+@test
+def frame_done_check_fails_when_cut_frames_set_it():
+    class CutFrameDone(StreamModel):
+        @staticmethod
+        def done_row(complete, rows_out, height):
+            return rows_out - 1 if rows_out else None
+    expect_failures(check_frame_done(CutFrameDone), 'done on the last row of a cut frame')
+
+
 def check_registers(register_class=RegisterFile):
     failures = []
     cases = [(STRIPE_WIDTH, 0x800, 1024), (STRIPE_WIDTH, 5, 128), (STRIPE_WIDTH, 131, 128),
@@ -521,7 +581,7 @@ def check_registers(register_class=RegisterFile):
     if registers.write(0x1C, 1) or not registers.write(0x05, 1):
         failures.append('wrong response for offsets 0x1C and 0x05')
     registers.reset()
-    if registers.read(RATIO) != 0x080 or registers.read(0x18) != 0x101:
+    if registers.read(RATIO) != 0x080 or registers.read(0x18) != 0x201:
         failures.append('reset or CONFIG value wrong')
     return failures
 
