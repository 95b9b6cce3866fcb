--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -65,13 +65,18 @@
         self.shadow = model.empty_registers()
         self.bands = []
 
-    def configure(self, registers):
+    def configure(self, registers, foreign=()):
+        """a configuration packet, each (select, address, field) of foreign after the own beat to its address"""
         for name, value in registers.items():
             if name in ("value", "slope"):
                 self.shadow[name] = list(value)
             else:
                 self.shadow[name] = value
-        self.beats.extend(model.config_beats(self.shadow))
+        for beat in model.config_beats(self.shadow):
+            self.beats.append(beat)
+            for select, address, field in foreign:
+                if address == beat[2] >> 48:
+                    self.foreign(select, address, field)
 
     def write(self, **fields):
         for name, value in fields.items():
@@ -80,22 +85,30 @@
             width = model.REGISTER_WIDTHS[name]
             self.beats.append(model.config_beat(address, value & ((1 << width) - 1)))
 
+    def foreign(self, select, address, field):
+        self.beats.append(model.config_beat(address, field, select))
+
     def view(self):
         samples = [[self.generator.randrange(65536) for _ in range(model.ROWS)]
                    for _ in range(model.CHANNELS)]
         return model.data_beats(samples)
 
-    def band(self, late=None, next_band=None, view_beats=model.BEATS_PER_VIEW):
+    def band(self, late=None, next_band=None, view_beats=model.BEATS_PER_VIEW, foreign=()):
         """one band at the shadow geometry
 
         Fields in late go in after the band's first data beat, those in next_band in the
         middle of its last view. Both apply to the band after. A view of fewer beats ends
-        early with TLAST and leaves the slot's other channels as they were."""
+        early with TLAST and leaves the slot's other channels as they were. Each entry
+        (view, beat, select, address, field) of foreign puts a configuration beat of another
+        unit before that data beat of that fan view."""
         registers = model.copy_registers(self.shadow)
         self.bands.append(registers)
         for index in range(registers["fan_views"]):
             beats = self.view()[:view_beats]
             beats[-1] = (0, 1, beats[-1][2])
+            for view, beat, select, address, field in sorted(foreign, reverse=True):
+                if view == index:
+                    beats.insert(beat, model.config_beat(address, field, select))
             if index == 0 and late:
                 self.beats.append(beats[0])
                 self.write(**late)
@@ -118,6 +131,10 @@
     return round(value * 4096)
 
 
+def knot_field(value, slope=0):
+    return (value & 0xFFFFF) | ((slope & 0xFFFF) << 20)
+
+
 def scaled_table(registers, factor):
     registers["value"] = [round(value * factor) for value in registers["value"]]
     registers["slope"] = [round((registers["value"][k + 1] - registers["value"][k]) / 4)
@@ -144,7 +161,7 @@
     registers = reference(fan_views=30, parallel_views=30, ratio=0, start=fixed(0.5))
     registers["value"] = [fixed(2 * knot - 32) for knot in range(model.KNOTS)]
     registers["slope"] = [fixed(0.5)] * (model.KNOTS - 1)
-    stream.configure(registers)
+    stream.configure(registers, foreign=[(0x01, 0x05, fixed(60.0))])
     stream.band()
     return stream
 
@@ -152,7 +169,8 @@
 def tready_drop():
     # one channel a ray, so every stage holds a ray that reads the banks
     stream = Stream(3)
-    stream.configure(reference(fan_views=30, parallel_views=30, ratio=0, start=fixed(0.5)))
+    stream.configure(reference(fan_views=30, parallel_views=30, ratio=0, start=fixed(0.5)),
+                     foreign=[(0x02, 0x28, knot_field(fixed(-28.0), fixed(0.75)))])
     stream.band()
     return stream
 
@@ -161,8 +179,9 @@
     # every lane on the same two or three views while the writer fills their groups
     stream = Stream(4)
     stream.configure(reference(fan_views=48, parallel_views=48, ratio=0, step=1024, start=fixed(0.5)))
-    stream.band()
+    stream.band(foreign=[(10, 40, 0x04, 0x05, fixed(62.0))])
     stream.write(fan_views=30, parallel_views=12, ratio=12288, step=4096, start=fixed(12.0))
+    stream.foreign(0x08, 0x03, fixed(1.5))
     stream.band()
     return stream
 
@@ -170,13 +189,15 @@
 def remainders():
     stream = Stream(5)
     stream.configure(reference(fan_views=14, parallel_views=7, ratio=4096, step=fixed(0.75), start=fixed(4.0)))
-    stream.band(next_band=dict(parallel_views=8, start=fixed(3.0) + 97 * 8))
+    stream.band(next_band=dict(parallel_views=8, start=fixed(3.0) + 97 * 8),
+                foreign=[(6, 12, 0x10, 0x04, 6144)])
     stream.band(next_band=dict(parallel_views=9, start=fixed(3.0) + 97 * 9))
     stream.band()
     for parallel in (10, 11, 12):
         stream.write(parallel_views=parallel, start=fixed(3.0) + 97 * parallel)
         stream.band()
     stream.write(fan_views=8, step=fixed(1.0), start=fixed(1.5))
+    stream.foreign(0x20, 0x3C, knot_field(fixed(40.0), fixed(2.0)))
     for parallel in (1, 2, 3, 4, 5):
         stream.write(parallel_views=parallel)
         stream.band()
@@ -190,14 +211,16 @@
     stream.configure(reference(fan_views=40, parallel_views=24, start=fixed(8.0)))
     stream.band()
     stream.configure(scaled_table(reference(fan_views=36, parallel_views=20, ratio=8192,
-                                            centre=fixed(60.0), step=fixed(1.25), start=fixed(5.5)), 0.8))
+                                            centre=fixed(60.0), step=fixed(1.25), start=fixed(5.5)), 0.8),
+                     foreign=[(0x40, 0x02, fixed(7.0))])
     stream.band()
 
     # band C's packet while the lanes finish B, and band D's after C's first data beat
     stream.configure(reference(fan_views=40, parallel_views=31, ratio=14336, centre=fixed(66.0),
                                step=fixed(0.5), start=fixed(10.25)))
-    stream.band(late=dict(fan_views=32, parallel_views=18, ratio=12288, step=fixed(1.125), start=fixed(3.0) + 100))
-    stream.band()
+    stream.band(late=dict(fan_views=32, parallel_views=18, ratio=12288, step=fixed(1.125), start=fixed(3.0) + 100),
+                foreign=[(20, 10, 0x80, 0x31, knot_field(fixed(20.0), fixed(1.5)))])
+    stream.band(foreign=[(5, 63, 0xFF, 0x04, 10240)])
     stream.band()
     return stream
 
@@ -227,12 +250,14 @@
 
     # views of one beat, so that the global view count passes 8192 and wraps before the last bands
     stream.configure(reference(fan_views=4095, parallel_views=1, ratio=0, start=0))
-    for _ in range(4):
-        stream.band(view_beats=1)
+    stream.band(view_beats=1)
+    stream.band(view_beats=1, foreign=[(100, 0, 0x01, 0x02, fixed(5.0))])
+    stream.band(view_beats=1)
+    stream.band(view_beats=1)
 
     # channels below 0 and above 127
     stream.configure(reference(fan_views=24, parallel_views=12, centre=fixed(58.0), start=fixed(6.0)))
-    stream.band()
+    stream.band(foreign=[(23, 20, 0x02, 0x3F, knot_field(fixed(50.0), fixed(0.5)))])
     stream.write(centre=fixed(69.75))
     stream.band()
     return stream
@@ -242,7 +267,7 @@
     stream = Stream(8)
     stream.configure(reference(fan_views=40, parallel_views=24, step=fixed(1.5), start=fixed(0.3),
                                centre=round(63.3 * 4096)))
-    stream.band()
+    stream.band(foreign=[(1, 0, 0x08, 0x04, 14336)])
     stream.write(step=fixed(2.25), start=fixed(1.7), parallel_views=12, centre=round(64.6 * 4096))
     stream.band()
 
@@ -252,21 +277,22 @@
                           centre=round(63.3 * 4096))
     registers["value"] = [-value for value in registers["value"]]
     registers["slope"] = [-slope for slope in registers["slope"]]
-    stream.configure(registers)
+    stream.configure(registers, foreign=[(0x40, 0x24, knot_field(fixed(10.0), fixed(-0.5)))])
     stream.band()
     return stream
 
 
 def out_of_step():
     stream = Stream(9)
-    stream.configure(reference(fan_views=48, parallel_views=42))
+    stream.configure(reference(fan_views=48, parallel_views=42), foreign=[(0x80, 0x03, fixed(1.25))])
     stream.band()
     return stream
 
 
 def ring_limit():
     stream = Stream(10)
-    stream.configure(reference(fan_views=64, parallel_views=64, ratio=RING_LIMIT_RATIO[LANES]))
+    stream.configure(reference(fan_views=64, parallel_views=64, ratio=RING_LIMIT_RATIO[LANES]),
+                     foreign=[(0x10, 0x40, knot_field(fixed(40.0)))])
     stream.band()
     return stream
 
@@ -288,11 +314,11 @@
     # and step up a view every few rays. The first band's rate is measured, and its larger view shift
     # moves the held words through ring positions above 128.
     stream = Stream(14)
-    for ratio in (12288, 6144):
+    for ratio, foreign in ((12288, ()), (6144, [(0x10, 0x03, fixed(0.75))])):
         registers = reference(fan_views=200, parallel_views=400, step=fixed(0.5), ratio=ratio)
         registers["value"] = [-value for value in registers["value"]]
         registers["slope"] = [-slope for slope in registers["slope"]]
-        stream.configure(registers)
+        stream.configure(registers, foreign)
         stream.band()
     return stream
 
@@ -300,7 +326,8 @@
 def reset_before():
     # a fine step keeps the lanes on shared banks, so some lane is usually stalled
     stream = Stream(12)
-    stream.configure(reference(fan_views=40, parallel_views=60, step=1365, start=fixed(4.0)))
+    stream.configure(reference(fan_views=40, parallel_views=60, step=1365, start=fixed(4.0)),
+                     foreign=[(0x20, 0x02, fixed(2.0))])
     stream.band()
     return stream
 
@@ -312,7 +339,7 @@
     registers = reference(fan_views=36, parallel_views=24, ratio=0, start=fixed(0.5))
     registers["value"] = [fixed(63 - 4 * knot) for knot in range(model.KNOTS)]
     registers["slope"] = [fixed(-1.0)] * (model.KNOTS - 1)
-    stream.configure(registers)
+    stream.configure(registers, foreign=[(0xFF, 0x05, fixed(61.0))])
     stream.band()
     return stream
 
--- a/model/rebinner_model.py
+++ b/model/rebinner_model.py
@@ -74,8 +74,8 @@
 
 # beats
 
-def config_beat(address, field):
-    return (1, 0, (address << 48) | (field & ((1 << 48) - 1)))
+def config_beat(address, field, select=0):
+    return (1, 0, (select << 56) | (address << 48) | (field & ((1 << 48) - 1)))
 
 
 def config_beats(registers):
@@ -287,7 +287,9 @@
 
     for user, last, data in beats:
         if user:
-            write_register(shadow, (data >> 48) & 0xFF, data & ((1 << 48) - 1))
+            # a beat with a unit select in bits 63:56 belongs to another unit and writes nothing
+            if (data >> 56) & 0xFF == 0:
+                write_register(shadow, (data >> 48) & 0xFF, data & ((1 << 48) - 1))
             continue
 
         if not bands or bands[-1].complete():
