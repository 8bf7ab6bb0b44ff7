diff --git a/model/erding_model.py b/model/erding_model.py
index 967515e..50dab95 100644
--- a/model/erding_model.py
+++ b/model/erding_model.py
@@ -48,6 +48,7 @@ STATUS_WINDOW_CLEAR = 1 << 3
 STATUS_COLUMN_TRUNCATED = 1 << 4
 STATUS_ROW_TRUNCATED = 1 << 5
 STATUS_STREAM_ERROR = 1 << 6
+STATUS_SATURATED = 1 << 7
 
 CONTROL_DIRECTION = 1 << 0
 CONTROL_LOAD = 1 << 1
@@ -301,6 +302,7 @@ class ErdingSfp:
             self.shadow[ROW_AMPLITUDE_BASE + 4 * row] = 0
         self.pending = deque()
         self.active = None
+        self.core_in_reset = False
         self.core_reset()
         self.statistics = {
             "clears": 0, "voxels": 0, "voxels_in_window": 0, "dropped_beats": 0,
@@ -315,6 +317,24 @@ class ErdingSfp:
         self.column_truncations = 0
         self.row_truncations = 0
         self.status_sticky = 0
+        self.view_running = False
+        self.running_flag = False
+        self.saturated = False
+        self.clips = []
+        self.pending.clear()
+
+    # Hold the core in reset and release it
+    def set_core_reset(self, asserted):
+        if asserted:
+            self.core_reset()
+        self.core_in_reset = asserted
+
+    # Reset the configuration domain alone
+    # The model takes a commit when its view is run, so a commit still queued here has not been taken by the core
+    # and is withdrawn. The core domain, the running flag and SATURATED included, is untouched.
+    def cfg_reset(self):
+        for address in self.shadow:
+            self.shadow[address] = 0
         self.pending.clear()
 
     # Access registers
@@ -346,8 +366,16 @@ class ErdingSfp:
 
     def status(self):
         value = self.status_sticky
+        if self.view_running:
+            value |= STATUS_VIEW_BUSY
+        if self.pending:
+            value |= STATUS_COMMIT_PENDING
+        if self.core_in_reset:
+            value |= STATUS_CORE_IN_RESET
         if self.window_clear:
             value |= STATUS_WINDOW_CLEAR
+        if self.saturated:
+            value |= STATUS_SATURATED
         return value
 
     # Copy the shadow at commit
@@ -379,15 +407,34 @@ class ErdingSfp:
             beats.append(beat)
         return beats
 
-    # Run one committed view
-    def run_view(self, load_beats, vin_beats):
+    # Start the view of the oldest pending commit
+    def start_view(self):
         if not self.pending:
             raise SpecificationGap("view without a commit")
+        if self.view_running:
+            raise SpecificationGap("a commit takes effect only when no view is running")
         regs = self.pending.popleft()
         self.active = regs
         self.column_truncations = 0
         self.row_truncations = 0
         self.status_sticky = 0
+        self.running_flag = False
+        self.clips = []
+        self.view_running = True
+        return regs
+
+    # Count the view and load SATURATED from the running flag
+    def complete_view(self):
+        if not self.view_running:
+            raise SpecificationGap("completion without a running view")
+        self.view_count = (self.view_count + 1) & 0xFFFF
+        self.saturated = self.running_flag
+        self.view_running = False
+
+    # Run one committed view
+    # With complete False the view stays running after its drain, as when a stream holds it open.
+    def run_view(self, load_beats, vin_beats, complete=True):
+        regs = self.start_view()
         control = regs["VIEW_CONTROL"]
         direction = control & CONTROL_DIRECTION
 
@@ -428,7 +475,8 @@ class ErdingSfp:
                             bank[index] = 0
                 self.window_clear = True
 
-        self.view_count = (self.view_count + 1) & 0xFFFF
+        if complete:
+            self.complete_view()
         return vout_beats, drain_beats
 
     def voxel_pass(self, regs, direction, vin_beats):
@@ -438,6 +486,7 @@ class ErdingSfp:
         remaining = 0
         column = integration = None
         n = 0
+        voxel_number = 0
         ended = False
 
         for position, (tuser, tlast, tdata) in enumerate(vin_beats):
@@ -480,14 +529,15 @@ class ErdingSfp:
             # Update the banks
             cells_before = self.statistics["cells_in_window"]
             if direction == FORWARD:
-                self.forward_voxel(step, signed(tdata, 16))
+                self.forward_voxel(step, signed(tdata, 16), voxel_number)
             else:
-                total = self.backprojection_voxel(step, signed(tdata, 32))
+                total = self.backprojection_voxel(step, signed(tdata, 32), voxel_number)
                 vout_beats.append((tlast, total & 0xFFFFFFFF))
             if self.statistics["cells_in_window"] > cells_before:
                 self.statistics["voxels_in_window"] += 1
 
             n += 1
+            voxel_number += 1
             remaining -= 1
             ended = bool(tlast)
 
@@ -495,7 +545,7 @@ class ErdingSfp:
             raise SpecificationGap("voxel pass without a tlast beat")
         return vout_beats
 
-    def forward_voxel(self, step, voxel):
+    def forward_voxel(self, step, voxel, voxel_number):
         F = self.F
         for k in range(F):
             for p in range(2):
@@ -508,10 +558,10 @@ class ErdingSfp:
                 if accumulator is None:
                     raise SpecificationGap("update of an unknown accumulator")
                 total = accumulator + product(voxel, cell["weight"])
-                self.count_saturation(total)
+                self.count_saturation(total, voxel_number, cell["bank"])
                 self.banks[cell["bank"]][cell["index"]] = sat32(total)
 
-    def backprojection_voxel(self, step, running):
+    def backprojection_voxel(self, step, running, voxel_number):
         F = self.F
         products = 0
         for k in range(F):
@@ -526,14 +576,21 @@ class ErdingSfp:
                     raise SpecificationGap("sample read of an unknown accumulator")
                 products += product(signed(accumulator, 16), cell["weight"])
         total = running + products
-        self.count_saturation(total)
+        self.count_saturation(total, voxel_number, None)
         return sat32(total)
 
-    def count_saturation(self, total):
+    # Count a clip and set the running flag
+    # A clip is an add whose exact result lies outside 32 bits. A result of exactly 2^31 - 1 or -2^31 is not one.
+    def count_saturation(self, total, voxel_number, bank):
         if total > INT32_MAX:
             self.statistics["saturated_high"] += 1
+            self.clips.append((voxel_number, bank, "high"))
         elif total < INT32_MIN:
             self.statistics["saturated_low"] += 1
+            self.clips.append((voxel_number, bank, "low"))
+        else:
+            return
+        self.running_flag = True
 
 
 # Floating-point form
diff --git a/model/generate_cases.py b/model/generate_cases.py
index a78db78..0f4d62c 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -10,9 +10,10 @@ sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from erding_model import (
     BACKPROJECTION, COLUMN_TRUNCATIONS, COMMAND, CONTROL_DRAIN, CONTROL_DRAIN_CLEAR, CONTROL_LOAD,
-    FORWARD, ROW_AMPLITUDE_BASE, ROW_TRUNCATIONS, STATUS, STATUS_STREAM_ERROR, VIEW_COUNT, VIEW_REGISTERS,
-    WINDOW_BEATS, WINDOW_ROWS, ErdingSfp, column_geometry, encode_header, float_geometry, integrate,
-    register_address, voxel_step,
+    FORWARD, INT32_MAX, INT32_MIN, ROW_AMPLITUDE_BASE, ROW_TRUNCATIONS, STATUS, STATUS_COMMIT_PENDING,
+    STATUS_CORE_IN_RESET, STATUS_STREAM_ERROR, VIEW_COUNT, VIEW_REGISTERS, WINDOW_BEATS, WINDOW_ROWS, ErdingSfp,
+    column_geometry, decode_header, encode_header, float_geometry, integrate, lane, product, register_address,
+    voxel_step,
 )
 
 GENERATOR = "model/generate_cases.py"
@@ -25,17 +26,20 @@ SOURCE_DISTANCE = 512.0
 
 class Case:
 
-    def __init__(self, name, title, F, output):
+    def __init__(self, name, title, F, output, release=None):
         self.name = name
         self.folder = output / name
         self.model = ErdingSfp(F)
         self.script = [f"# generated by {GENERATOR}", f"# {title}"]
+        if release:
+            self.script.append(f"release {release}")
         self.notes = [f"{name}: {title}", f"FOOTPRINT_COLUMNS = {F}", ""]
         self.vin = []
         self.vout = []
         self.wload = []
         self.wdrain = []
         self.views = 0
+        self.open_note = None
 
     # Register commands
     def write(self, address, data):
@@ -63,6 +67,53 @@ class Case:
     def window_miss(self):
         self.script.append("window_miss")
 
+    # Stream and reset commands of the release 1.1 cases
+    def hold(self, stream, beat=None):
+        self.script.append(f"hold {stream}" if beat is None else f"hold {stream} {beat}")
+
+    def resume(self, stream):
+        self.script.append(f"resume {stream}")
+
+    def toggle(self, stream):
+        self.script.append(f"toggle {stream}")
+
+    def wait_beats(self, stream, count):
+        self.script.append(f"wait_beats {stream} {count}")
+
+    def wait_cycles(self, cycles):
+        self.script.append(f"wait_cycles {cycles}")
+
+    def wait_count(self, count):
+        self.script.append(f"wait_count {count:08x}")
+
+    def read_status_by_count(self, mask=0xFFFFFFFF):
+        expected = self.model.status() & mask
+        self.script.append(f"read_status_by_count {self.model.view_count:08x} {expected:08x} {mask:08x}")
+
+    def core_reset(self):
+        self.script.append("core_reset")
+        self.model.set_core_reset(True)
+        if self.open_note is not None:
+            self.notes[self.open_note] += "abandoned by a core reset"
+            self.open_note = None
+
+    def core_reset_end(self):
+        self.script.append("core_reset_end")
+        self.model.set_core_reset(False)
+
+    def cfg_reset(self):
+        self.script.append("cfg_reset")
+        self.model.cfg_reset()
+
+    def cfg_reset_end(self):
+        self.script.append("cfg_reset_end")
+
+    def complete_view(self):
+        self.model.complete_view()
+        if self.open_note is not None:
+            self.notes[self.open_note] += f"STATUS {self.model.status() & ~STATUS_COMMIT_PENDING:02x}"
+            self.open_note = None
+
     def set_view(self, registers):
         for name, (address, _) in VIEW_REGISTERS.items():
             self.write(address, registers[name])
@@ -78,11 +129,11 @@ class Case:
                 self.write(ROW_AMPLITUDE_BASE + 4 * row, amplitude)
 
     # Run one view in the model and queue its beats
-    def view(self, direction, vin_beats, load_beats=(), load_tlast=None):
+    def view(self, direction, vin_beats, load_beats=(), load_tlast=None, complete=True):
         statistics_before = dict(self.model.statistics)
         tlast_beats = (WINDOW_BEATS - 1,) if load_tlast is None else load_tlast
         loads = [(beat, k in tlast_beats) for k, beat in enumerate(load_beats)]
-        vout_beats, drain_beats = self.model.run_view(loads, vin_beats)
+        vout_beats, drain_beats = self.model.run_view(loads, vin_beats, complete)
         if load_tlast is not None:
             self.script.append(" ".join(["load_tlast_at"] + [str(k) for k in load_tlast]))
         self.script.append(f"view {self.views} {direction} {len(load_beats)} {len(vin_beats)} "
@@ -101,7 +152,9 @@ class Case:
             f"{statistics['dropped_beats']} dropped beats, "
             f"{statistics['saturated_high']} saturations high, {statistics['saturated_low']} low, "
             f"column truncations {self.model.column_truncations}, row truncations {self.model.row_truncations}, "
-            f"STATUS {self.model.status():02x}")
+            + (f"STATUS {self.model.status():02x}" if complete else ""))
+        if not complete:
+            self.open_note = len(self.notes) - 1
         self.views += 1
         return statistics
 
@@ -274,6 +327,11 @@ def block_columns(x0, y0, width, depth, first_z, count):
 
 
 # Cases
+def release_name(name, release):
+    # Put the release 1.1 copy of a release case beside the saturation status cases
+    return f"saturation_status/{name}" if release else name
+
+
 def case_forward_basic(F, output, rng):
     case = Case("forward_basic", "one forward view with clear and drain, register read-back", F, output)
 
@@ -331,8 +389,9 @@ def case_forward_basic(F, output, rng):
     case.save()
 
 
-def case_backprojection_basic(F, output, rng):
-    case = Case("backprojection_basic", "one backprojection view with load and no drain", F, output)
+def case_backprojection_basic(F, output, rng, release=None):
+    case = Case(release_name("backprojection_basic", release), "one backprojection view with load and no drain", F,
+                output, release)
     columns = block_columns(262, 247, 6, 4, 260, 12)
     registers = view_registers(125, 1.8, 0.9, CONTROL_LOAD | BACKPROJECTION, rng)
     centre_window(registers, columns)
@@ -373,8 +432,9 @@ def case_row_step(F, output, rng, name, rows_per_voxel):
     case.save()
 
 
-def case_saturation(F, output, rng):
-    case = Case("saturation", "accumulators and running sums pushed past both ends", F, output)
+def case_saturation(F, output, rng, release=None):
+    case = Case(release_name("saturation", release), "accumulators and running sums pushed past both ends", F, output,
+                release)
     columns = block_columns(254, 254, 5, 3, 240, 40)
 
     # Push accumulators past both ends
@@ -416,8 +476,9 @@ def case_saturation(F, output, rng):
     case.save()
 
 
-def case_truncation(F, output, rng):
-    case = Case("truncation", "footprints wider than F columns and taller than two rows", F, output)
+def case_truncation(F, output, rng, release=None):
+    case = Case(release_name("truncation", release), "footprints wider than F columns and taller than two rows", F,
+                output, release)
 
     # Spread columns along s so magnification runs from about 2 to 5
     source_distance = 200.0
@@ -581,9 +642,9 @@ def case_stream_errors(F, output, rng):
     case.save()
 
 
-def case_window_edges(F, output, rng):
-    case = Case("window_edges", "footprints across all four window edges and clamped first column and row",
-                F, output)
+def case_window_edges(F, output, rng, release=None):
+    case = Case(release_name("window_edges", release),
+                "footprints across all four window edges and clamped first column and row", F, output, release)
 
     # Line the columns up across the window and run their voxels past the lower and upper edges
     columns = []
@@ -710,6 +771,610 @@ def case_back_to_back(F, output, rng):
     case.save()
 
 
+# Saturation status cases
+# While a view is held open, only VIEW_BUSY, COMMIT_PENDING, CORE_IN_RESET and SATURATED are fixed, because the
+# clear, truncation and error bits depend on how far the view has got. CORE_IN_RESET may still read 1 in the first
+# cycles after a core reset ends.
+STATUS_HELD_MASK = 0x87
+STATUS_AFTER_CORE_RESET_MASK = 0xFF & ~STATUS_CORE_IN_RESET
+
+
+def voxel_cells(registers, beats, F):
+    # List the in-window cells of nonzero weight of every announced voxel, in stream order
+    voxels = []
+    column = integration = None
+    n = 0
+    for tuser, _, tdata in beats:
+        if tuser:
+            column = column_geometry(registers, decode_header(tdata))
+            integration = integrate(column, F)
+            n = 0
+            continue
+        step, _ = voxel_step(column, integration, n, registers["ROW_AMPLITUDE"])
+        cells = [lane(k, p, step, F) for k in range(F) for p in range(2)]
+        voxels.append([cell for cell in cells if cell["in_window"] and cell["weight"]])
+        n += 1
+    return voxels
+
+
+def columns_truncated(registers, columns, F):
+    return any(integrate(column_geometry(registers, {"column_x": x, "column_y": y, "first_z": z}), F)["truncated"]
+               for x, y, z, _ in columns)
+
+
+def stream_beats(columns, values):
+    beats = []
+    voxel = 0
+    for column_x, column_y, first_z, count in columns:
+        beats.append((1, 0, encode_header(column_x, column_y, first_z, count)))
+        for _ in range(count):
+            beats.append((0, 0, values[voxel] & 0xFFFFFFFF))
+            voxel += 1
+    tuser, _, tdata = beats[-1]
+    beats[-1] = (tuser, 1, tdata)
+    return beats
+
+
+def trial_clips(registers, F, vin_beats, load_beats):
+    # Run the view on a scratch model and return its clips
+    model = ErdingSfp(F)
+    for name, (address, _) in VIEW_REGISTERS.items():
+        model.write(address, registers[name])
+    for row, amplitude in enumerate(registers["ROW_AMPLITUDE"]):
+        model.write(ROW_AMPLITUDE_BASE + 4 * row, amplitude)
+    model.commit()
+    loads = [(beat, k == WINDOW_BEATS - 1) for k, beat in enumerate(load_beats)]
+    model.run_view(loads, vin_beats)
+    return sorted(model.clips, key=str)
+
+
+def candidate_windows(count, columns):
+    # Move the window by fractions of a pitch, so that the footprints fall differently on the banks
+    candidate = [(250 + i, 256, 240, count) for i in range(columns)]
+    for v_shift in (0.0, 0.35, 0.7, -0.35, -0.7, 0.15, -0.15, 0.5):
+        for u_shift in (0.0, 0.3, 0.6, 0.9, -0.3, -0.6, 0.45, 0.15):
+            yield candidate, u_shift, v_shift
+
+
+def absolute_targets(targets, voxels):
+    return {(voxel % voxels, bank): kind for (voxel, bank), kind in targets.items()}
+
+
+def forward_load(registers, beats, values, targets, F, rng):
+    # Place each targeted cell so that exactly its targeted add leaves 32 bits, or meets the limit exactly
+    contributions = {}
+    for number, cells in enumerate(voxel_cells(registers, beats, F)):
+        for cell in cells:
+            contributions.setdefault((cell["column"], cell["row"]), []).append(
+                (number, cell["bank"], product(values[number], cell["weight"])))
+
+    accumulators = {}
+    for position, terms in contributions.items():
+        hits = [index for index, (number, bank, _) in enumerate(terms) if (number, bank) in targets]
+        if not hits:
+            accumulators[position] = rng.randrange(-(1 << 24), 1 << 24)
+            continue
+        index = hits[0]
+        kind = targets[(terms[index][0], terms[index][1])]
+        sums = [0]
+        for _, _, value in terms:
+            sums.append(sums[-1] + value)
+        before = sums[:index + 1]
+        at = sums[index + 1]
+        if kind == "high":
+            low, high = INT32_MAX - at + 1, INT32_MAX - max(before)
+        elif kind == "low":
+            low, high = INT32_MIN - min(before), INT32_MIN - at - 1
+        elif kind == "exact high":
+            low = high = INT32_MAX - at
+        else:
+            low = high = INT32_MIN - at
+        if low > high or not INT32_MIN <= low <= INT32_MAX:
+            return None
+        accumulators[position] = (low + high) // 2
+
+    # Load the limits into cells that no voxel reaches, since a load never sets SATURATED
+    def cell_value(column, row):
+        if (column, row) in accumulators:
+            return accumulators[(column, row)]
+        return (INT32_MAX, INT32_MIN, rng.randrange(-(1 << 20), 1 << 20))[(column + row) % 3]
+
+    return window_load(cell_value)
+
+
+def forward_clip_view(F, rng, control, targets, filler_sign=1, count=4, columns=2, magnification=2.2, beta=45):
+    base = view_registers(beta, magnification, 0.95, control | FORWARD, rng)
+    for candidate, u_shift, v_shift in candidate_windows(count, columns):
+        registers = dict(base)
+        centre_window(registers, candidate, u_shift, v_shift)
+        if columns_truncated(registers, candidate, F):
+            continue
+        voxels = count * columns
+        wanted = absolute_targets(targets, voxels)
+        cells = voxel_cells(registers, stream_beats(candidate, [0] * voxels), F)
+        if any(bank not in [cell["bank"] for cell in cells[number]] for number, bank in wanted):
+            continue
+
+        # Drive the targeted voxels hard, and every other voxel gently
+        values = []
+        for number in range(voxels):
+            kinds = {kind for (voxel, _), kind in wanted.items() if voxel == number}
+            if kinds & {"high", "exact high"}:
+                values.append(rng.randrange(24000, 32768))
+            elif kinds & {"low", "exact low"}:
+                values.append(-rng.randrange(24000, 32769))
+            else:
+                values.append(filler_sign * rng.randrange(200, 3000))
+        beats = stream_beats(candidate, values)
+        load = forward_load(registers, beats, values, wanted, F, rng)
+        if load is None:
+            continue
+        expected = sorted(((number, bank, kind) for (number, bank), kind in wanted.items()
+                           if not kind.startswith("exact")), key=str)
+        if trial_clips(registers, F, beats, load) == expected:
+            return registers, beats, load
+    raise RuntimeError(f"no geometry clips exactly at {targets}")
+
+
+def clean_forward_view(F, rng, control, count=4, columns=2):
+    registers = view_registers(45, 2.2, 0.95, control | FORWARD, rng)
+    candidate = [(250 + i, 256, 240, count) for i in range(columns)]
+    centre_window(registers, candidate)
+    beats = stream_beats(candidate, [rng.randrange(-3000, 3000) for _ in range(count * columns)])
+    return registers, beats
+
+
+def backprojection_clip_view(F, rng, control, targets, count=4, magnification=2.2, beta=45):
+    # Targets map a voxel number to the result of its running-sum add
+    base = view_registers(beta, magnification, 0.95, control | BACKPROJECTION, rng)
+    for candidate, u_shift, v_shift in candidate_windows(count, 1):
+        registers = dict(base)
+        centre_window(registers, candidate, u_shift, v_shift)
+        if columns_truncated(registers, candidate, F):
+            continue
+        voxels = count
+        wanted = {number % voxels: kind for number, kind in targets.items()}
+        cells = voxel_cells(registers, stream_beats(candidate, [0] * voxels), F)
+        rows = sorted({cell["row"] for voxel in cells for cell in voxel})
+
+        # Split positive and negative samples by row, so that a voxel can get a sum of either sign
+        for split in rows + [rows[-1] + 1]:
+            samples = {}
+
+            def cell_value(column, row):
+                magnitude = rng.randrange(8000, 32768)
+                sample = magnitude if row < split else -magnitude
+                samples[(column, row)] = sample
+                return sample & 0xFFFFFFFF
+
+            load = window_load(cell_value)
+            sums = [sum(product(samples[(cell["column"], cell["row"])], cell["weight"]) for cell in voxel)
+                    for voxel in cells]
+            running = []
+            for number, total in enumerate(sums):
+                kind = wanted.get(number)
+                if kind == "high" and total > 1:
+                    running.append(INT32_MAX - total + 1 + rng.randrange(0, total - 1))
+                elif kind == "low" and total < -1:
+                    running.append(INT32_MIN - total - 1 - rng.randrange(0, -total - 1))
+                elif kind == "exact high" and total > 0:
+                    running.append(INT32_MAX - total)
+                elif kind == "exact low" and total < 0:
+                    running.append(INT32_MIN - total)
+                elif kind is None:
+                    running.append(rng.randrange(-(1 << 22), 1 << 22))
+                else:
+                    break
+            if len(running) < voxels:
+                continue
+            beats = stream_beats(candidate, running)
+            expected = sorted(((number, None, kind) for number, kind in wanted.items()
+                               if not kind.startswith("exact")), key=str)
+            if trial_clips(registers, F, beats, load) == expected:
+                return registers, beats, load
+    raise RuntimeError(f"no geometry clips exactly at {targets}")
+
+
+def note_clips(case):
+    clips = case.model.clips
+    if not clips:
+        case.notes.append("  no clip")
+    for number, bank, kind in clips:
+        where = "running sum" if bank is None else f"bank {bank}"
+        case.notes.append(f"  clip {kind} at voxel {number}, {where}")
+
+
+def run_view(case, direction, registers, beats, load=(), complete=True):
+    case.set_view(registers)
+    case.commit()
+    case.view(direction, beats, load, complete=complete)
+    note_clips(case)
+
+
+def check_saturated(case):
+    case.wait_idle()
+    case.read(STATUS)
+    case.read(VIEW_COUNT)
+
+
+def case_forward_drain(F, output, rng):
+    case = Case("saturation_status/forward_drain", "clips in the last voxels of a forward view with a drain",
+                F, output, release="1.1")
+
+    # Clip in the last two voxels
+    case.comment("forward view with load and drain, clips low and high in its last two voxels")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN, {(-2, 1): "low", (-1, 6): "high"})
+    run_view(case, FORWARD, registers, beats, load)
+    check_saturated(case)
+
+    # Meet both limits exactly without a clip
+    case.comment("the same cells brought exactly to both limits, with no clip")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN | CONTROL_DRAIN_CLEAR,
+                                               {(-2, 1): "exact low", (-1, 6): "exact high"})
+    run_view(case, FORWARD, registers, beats, load)
+    check_saturated(case)
+    case.save()
+
+
+def case_forward_no_drain(F, output, rng):
+    case = Case("saturation_status/forward_no_drain", "clips in the last voxel of forward views without a drain",
+                F, output, release="1.1")
+    plans = (
+        ("east bank 7 clips high in the last voxel", {(-1, 7): "high"}),
+        ("west bank 0 clips low in the last voxel", {(-1, 0): "low"}),
+    )
+    for title, targets in plans:
+        case.comment(title)
+        registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, targets)
+        run_view(case, FORWARD, registers, beats, load)
+        check_saturated(case)
+
+        case.comment("clean forward view with a clear")
+        registers, beats = clean_forward_view(F, rng, 0)
+        run_view(case, FORWARD, registers, beats)
+        check_saturated(case)
+    case.save()
+
+
+def case_drain_back_pressure(F, output, rng):
+    case = Case("saturation_status/drain_back_pressure",
+                "a clip in the last voxel of a forward view whose drain is held and then toggled", F, output,
+                release="1.1")
+
+    # Hold the drain, then toggle it and hold it again
+    case.comment("wdrain_tready held low from the start of the view")
+    case.hold("wdrain")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN, {(-1, 5): "high"})
+    run_view(case, FORWARD, registers, beats, load, complete=False)
+    case.wait_beats("wload", len(case.wload))
+    case.wait_beats("vin", len(case.vin))
+    case.wait_cycles(400)
+    case.read_status_by_count()
+    case.toggle("wdrain")
+    case.wait_beats("wdrain", len(case.wdrain) - 300)
+    case.hold("wdrain")
+    case.wait_cycles(300)
+    case.read_status_by_count()
+    case.resume("wdrain")
+    case.complete_view()
+    check_saturated(case)
+
+    # Run a clean view with the drain toggled
+    case.comment("clean forward view with clear and a drain with clear under toggled wdrain_tready")
+    case.toggle("wdrain")
+    registers, beats = clean_forward_view(F, rng, CONTROL_DRAIN | CONTROL_DRAIN_CLEAR)
+    run_view(case, FORWARD, registers, beats)
+    check_saturated(case)
+    case.resume("wdrain")
+    case.save()
+
+
+def case_vout_held(F, output, rng):
+    case = Case("saturation_status/vout_held",
+                "clips in the last backprojection voxel with vout_tready held low", F, output, release="1.1")
+    plans = (
+        ("the last running sum clips high", {-1: "high"}),
+        ("running sums meet both limits exactly", {-2: "exact high", -1: "exact low"}),
+        ("the last running sum clips low", {-1: "low"}),
+    )
+    for title, targets in plans:
+        case.comment(f"{title}, and the view completes with its results held in the output FIFO")
+        case.hold("vout")
+        registers, beats, load = backprojection_clip_view(F, rng, CONTROL_LOAD, targets, count=3)
+        run_view(case, BACKPROJECTION, registers, beats, load)
+        case.wait_count(case.model.view_count)
+        case.read_status_by_count()
+        case.resume("vout")
+        check_saturated(case)
+    case.save()
+
+
+def case_held_commit(F, output, rng):
+    case = Case("saturation_status/held_commit",
+                "commits held behind the running view, with SATURATED read by count while the next view runs",
+                F, output, release="1.1")
+    plans = (
+        ("view 0 clips in its last voxel", CONTROL_LOAD, {(-1, 4): "high"}, 1),
+        ("view 1 is clean", 0, None, 1),
+        ("view 2 clips in its first voxel only", CONTROL_LOAD, {(0, 3): "high"}, -1),
+        ("view 3 is clean", 0, None, 1),
+    )
+    views = []
+    for title, control, targets, filler_sign in plans:
+        if targets:
+            views.append((title,) + forward_clip_view(F, rng, control, targets, filler_sign=filler_sign))
+        else:
+            views.append((title,) + clean_forward_view(F, rng, control) + ((),))
+
+    # Start view 0 and hold it before its last voxel beat
+    title, registers, beats, load = views[0]
+    case.comment(title)
+    case.set_view(registers)
+    case.commit()
+    case.hold("vin", len(case.vin) + len(beats) - 1)
+    case.view(FORWARD, beats, load, complete=False)
+    note_clips(case)
+    settle(case)
+
+    # Commit each view while the one before is held, then let that one end
+    for number in range(1, len(views)):
+        title, registers, beats, load = views[number]
+        case.comment(f"{title}, written and committed while view {number - 1} is held")
+        case.update_view(registers)
+        case.commit()
+        case.read(STATUS, STATUS_HELD_MASK)
+        case.hold("vin", len(case.vin) + len(beats) - 1)
+        case.complete_view()
+        case.view(FORWARD, beats, load, complete=False)
+        note_clips(case)
+        case.wait_count(number)
+        settle(case)
+        case.read_status_by_count(STATUS_HELD_MASK)
+
+    # Let the last view end
+    case.resume("vin")
+    case.complete_view()
+    check_saturated(case)
+    case.save()
+
+
+def settle(case, cycles=200):
+    # Wait until the running view holds only its last voxel beat back
+    case.wait_beats("wload", len(case.wload))
+    case.wait_beats("vin", len(case.vin) - 1)
+    case.wait_cycles(cycles)
+
+
+def case_same_cycle(F, output, rng):
+    case = Case("saturation_status/same_cycle", "clips in several banks from the same voxel", F, output,
+                release="1.1")
+    plans = (
+        ("banks 6 and 7 of one group clip high in the last voxel", {(-1, 6): "high", (-1, 7): "high"}),
+        ("banks 1, 2, 4 and 7 clip high in the last voxel, two in each half",
+         {(-1, 1): "high", (-1, 2): "high", (-1, 4): "high", (-1, 7): "high"}),
+        ("banks 3 and 5 clip low in the last voxel, one in each half", {(-1, 3): "low", (-1, 5): "low"}),
+    )
+    for title, targets in plans:
+        case.comment(title)
+        registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, targets)
+        run_view(case, FORWARD, registers, beats, load)
+        check_saturated(case)
+
+        case.comment("clean forward view with a clear")
+        registers, beats = clean_forward_view(F, rng, 0)
+        run_view(case, FORWARD, registers, beats)
+        check_saturated(case)
+    case.save()
+
+
+def case_consecutive_cycles(F, output, rng):
+    case = Case("saturation_status/consecutive_cycles", "clips in two banks from the last two voxels of a column",
+                F, output, release="1.1")
+    plans = (
+        ("west bank 2 clips in the voxel before the last and east bank 5 in the last",
+         {(-2, 2): "high", (-1, 5): "high"}),
+        ("east bank 7 clips in the voxel before the last and west bank 0 in the last, so that both flags reach "
+         "the running flag together", {(-2, 7): "low", (-1, 0): "low"}),
+    )
+    for title, targets in plans:
+        case.comment(title)
+        registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, targets)
+        run_view(case, FORWARD, registers, beats, load)
+        check_saturated(case)
+
+        case.comment("clean forward view with a clear")
+        registers, beats = clean_forward_view(F, rng, 0)
+        run_view(case, FORWARD, registers, beats)
+        check_saturated(case)
+    case.save()
+
+
+def case_edge_lanes(F, output, rng):
+    case = Case("saturation_status/edge_lanes",
+                "footprints across the window edges with every cell beyond the voxels' reach at a limit", F, output,
+                release="1.1")
+
+    # Pick a column on each side edge, both running past the lower and upper edges, and one far outside
+    columns = [(236 + i, 250, 216, 80) for i in range(32)]
+    for sign, limit in ((1, INT32_MAX), (-1, INT32_MIN)):
+        case.comment(f"{'positive' if sign > 0 else 'negative'} voxels, cells that no voxel reaches at {limit}")
+        registers = view_registers(30, 1.7, 0.9, CONTROL_LOAD | CONTROL_DRAIN | FORWARD, rng)
+        centre_window(registers, columns, u_shift=-0.4, v_shift=0.3)
+        left = next(column for column in columns if edge_coverage(registers, [column], F)["left"])
+        right = next(column for column in reversed(columns) if edge_coverage(registers, [column], F)["right"])
+        edges = [left, right, (196, 250, 216, 24)]
+        values = [sign * rng.randrange(1000, 30000) for _ in range(sum(count for *_, count in edges))]
+        beats = stream_beats(edges, values)
+        reached = {(cell["column"], cell["row"]) for voxel in voxel_cells(registers, beats, F) for cell in voxel}
+
+        # Keep the reached cells far from the limits, so that only a lane outside the window could clip
+        def cell_value(column, row):
+            return rng.randrange(-(1 << 20), 1 << 20) if (column, row) in reached else limit
+
+        coverage = edge_coverage(registers, edges, F)
+        assert all(coverage.values()), coverage
+        run_view(case, FORWARD, registers, beats, window_load(cell_value))
+        assert not case.model.clips
+        case.notes.append("  voxels straddling each edge, columns and voxels clamped: "
+                          + ", ".join(f"{name} {value}" for name, value in coverage.items()))
+        check_saturated(case)
+    case.save()
+
+
+def read_in_core_reset(case):
+    case.read(STATUS)
+    case.read(VIEW_COUNT)
+    case.core_reset_end()
+    case.read(STATUS, STATUS_AFTER_CORE_RESET_MASK)
+    case.read(VIEW_COUNT)
+
+
+def case_core_reset_mid_view(F, output, rng):
+    case = Case("saturation_status/core_reset_mid_view",
+                "a core reset in the voxel pass of a view that has clipped, after a view that clipped", F, output,
+                release="1.1")
+
+    # Set SATURATED
+    case.comment("view 0 clips in its last voxel")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, {(-1, 7): "high"})
+    run_view(case, FORWARD, registers, beats, load)
+    check_saturated(case)
+
+    # Reset the core in the pass of a view that clipped in its first voxel
+    case.comment("view 1 clips in its first voxel and is reset while its last voxel beat is held")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN, {(0, 2): "high"},
+                                               filler_sign=-1)
+    case.hold("vin", len(case.vin) + len(beats) - 1)
+    run_view(case, FORWARD, registers, beats, load, complete=False)
+    settle(case)
+    case.core_reset()
+    read_in_core_reset(case)
+
+    # Run a clean view after the reset
+    case.comment("clean forward view after the core reset")
+    registers, beats = clean_forward_view(F, rng, 0)
+    run_view(case, FORWARD, registers, beats)
+    check_saturated(case)
+    case.save()
+
+
+def case_core_reset_after_clip(F, output, rng):
+    case = Case("saturation_status/core_reset_after_clip", "core resets in the cycle after a clip is seen",
+                F, output, release="1.1")
+
+    case.comment("view 0 clips in its last voxel")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, {(-1, 7): "high"})
+    run_view(case, FORWARD, registers, beats, load)
+    check_saturated(case)
+
+    # Reset in the cycle after the clipped running sum leaves on vout_
+    case.comment("the last running sum of view 1 clips, and core_rst_n falls in the cycle after its vout_ beat")
+    registers, beats, load = backprojection_clip_view(F, rng, CONTROL_LOAD, {-1: "high"})
+    run_view(case, BACKPROJECTION, registers, beats, load)
+    case.wait_beats("vout", len(case.vout))
+    case.core_reset()
+    read_in_core_reset(case)
+
+    case.comment("view 0 after the reset clips in its last voxel")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, {(-1, 1): "low"})
+    run_view(case, FORWARD, registers, beats, load)
+    check_saturated(case)
+
+    # Reset in the cycle after the first drain beat of a view that clipped in its last voxel
+    case.comment("view 1 clips in its last voxel, and core_rst_n falls in the cycle after its first drain beat")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN, {(-1, 6): "high"})
+    drain_start = len(case.wdrain)
+    run_view(case, FORWARD, registers, beats, load, complete=False)
+    case.wait_beats("wdrain", drain_start + 1)
+    case.core_reset()
+    read_in_core_reset(case)
+
+    case.comment("clean forward view after the core reset")
+    registers, beats = clean_forward_view(F, rng, 0)
+    run_view(case, FORWARD, registers, beats)
+    check_saturated(case)
+    case.save()
+
+
+def read_after_cfg_reset(case, mask):
+    case.cfg_reset_end()
+    case.read(STATUS, mask)
+    case.read(register_address("VIEW_CONTROL"))
+
+
+def case_cfg_reset_mid_view(F, output, rng):
+    case = Case("saturation_status/cfg_reset_mid_view",
+                "configuration resets in the voxel pass of views that clip, SATURATED and the running flag kept",
+                F, output, release="1.1")
+
+    case.comment("view 0 clips in its last voxel")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, {(-1, 3): "high"})
+    run_view(case, FORWARD, registers, beats, load)
+    check_saturated(case)
+
+    # Reset the configuration side after the clip of view 1
+    case.comment("view 1 clips in its first voxel, then a configuration reset while its last voxel beat is held")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN, {(0, 6): "high"},
+                                               filler_sign=-1)
+    case.hold("vin", len(case.vin) + len(beats) - 1)
+    run_view(case, FORWARD, registers, beats, load, complete=False)
+    settle(case)
+    case.cfg_reset()
+    read_after_cfg_reset(case, STATUS_HELD_MASK)
+    case.resume("vin")
+    case.complete_view()
+    check_saturated(case)
+
+    case.comment("clean forward view, with every register written again")
+    registers, beats = clean_forward_view(F, rng, 0)
+    run_view(case, FORWARD, registers, beats)
+    check_saturated(case)
+
+    # Clip while the configuration side is in reset
+    case.comment("view 3 clips in its last voxel, which is let through while cfg_rst_n is low")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD, {(-1, 4): "high"})
+    case.hold("vin", len(case.vin) + len(beats) - 1)
+    run_view(case, FORWARD, registers, beats, load, complete=False)
+    settle(case)
+    case.cfg_reset()
+    case.resume("vin")
+    case.wait_cycles(600)
+    case.complete_view()
+    read_after_cfg_reset(case, 0xFF)
+    check_saturated(case)
+    case.save()
+
+
+def case_cfg_reset_after_clip(F, output, rng):
+    case = Case("saturation_status/cfg_reset_after_clip", "a configuration reset in the cycle after a clip is seen",
+                F, output, release="1.1")
+
+    case.comment("the last running sum clips, and cfg_rst_n falls in the cycle after its vout_ beat")
+    registers, beats, load = backprojection_clip_view(F, rng, CONTROL_LOAD, {-1: "high"})
+    run_view(case, BACKPROJECTION, registers, beats, load)
+    case.wait_beats("vout", len(case.vout))
+    case.cfg_reset()
+    read_after_cfg_reset(case, 0xFF)
+    check_saturated(case)
+
+    # Reset in the cycle after the first drain beat, while view 0's bit is still shown
+    case.comment("view 1 clips in its last voxel, and cfg_rst_n falls in the cycle after the first drain beat")
+    registers, beats, load = forward_clip_view(F, rng, CONTROL_LOAD | CONTROL_DRAIN, {(-1, 2): "high"})
+    drain_start = len(case.wdrain)
+    run_view(case, FORWARD, registers, beats, load, complete=False)
+    case.wait_beats("wdrain", drain_start + 1)
+    case.cfg_reset()
+    read_after_cfg_reset(case, STATUS_HELD_MASK)
+    case.complete_view()
+    check_saturated(case)
+
+    case.comment("clean forward view, with every register written again")
+    registers, beats = clean_forward_view(F, rng, 0)
+    run_view(case, FORWARD, registers, beats)
+    check_saturated(case)
+    case.save()
+
+
 CASES = {
     "forward_basic": case_forward_basic,
     "backprojection_basic": case_backprojection_basic,
@@ -721,6 +1386,22 @@ CASES = {
     "window_edges": case_window_edges,
     "workload": case_workload,
     "back_to_back": case_back_to_back,
+    "saturation_status/forward_drain": case_forward_drain,
+    "saturation_status/forward_no_drain": case_forward_no_drain,
+    "saturation_status/drain_back_pressure": case_drain_back_pressure,
+    "saturation_status/vout_held": case_vout_held,
+    "saturation_status/held_commit": case_held_commit,
+    "saturation_status/same_cycle": case_same_cycle,
+    "saturation_status/consecutive_cycles": case_consecutive_cycles,
+    "saturation_status/edge_lanes": case_edge_lanes,
+    "saturation_status/core_reset_mid_view": case_core_reset_mid_view,
+    "saturation_status/core_reset_after_clip": case_core_reset_after_clip,
+    "saturation_status/cfg_reset_mid_view": case_cfg_reset_mid_view,
+    "saturation_status/cfg_reset_after_clip": case_cfg_reset_after_clip,
+    "saturation_status/backprojection_basic": lambda F, output, rng: case_backprojection_basic(F, output, rng, "1.1"),
+    "saturation_status/saturation": lambda F, output, rng: case_saturation(F, output, rng, "1.1"),
+    "saturation_status/truncation": lambda F, output, rng: case_truncation(F, output, rng, "1.1"),
+    "saturation_status/window_edges": lambda F, output, rng: case_window_edges(F, output, rng, "1.1"),
 }
 
 
@@ -732,9 +1413,16 @@ def main():
     parser.add_argument("cases", nargs="*", default=list(CASES))
     arguments = parser.parse_args()
 
-    print(f"writing {len(arguments.cases)} cases for FOOTPRINT_COLUMNS = {arguments.footprint_columns}")
+    # Expand a folder name to the cases inside it
+    names = []
     for name in arguments.cases:
-        rng = random.Random(f"{arguments.seed}:{name}")
+        inside = [case for case in CASES if case.startswith(name + "/")]
+        names += inside if inside else [name]
+
+    print(f"writing {len(names)} cases for FOOTPRINT_COLUMNS = {arguments.footprint_columns}")
+    # Seed by the name within the folder, so that the release 1.1 copy of a release case draws the same numbers
+    for name in names:
+        rng = random.Random(f"{arguments.seed}:{name.split('/')[-1]}")
         CASES[name](arguments.footprint_columns, arguments.output, rng)
     print("done")
     return 0
