diff --git a/model/check_model.py b/model/check_model.py
index cf30cf4..af47b33 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -307,9 +307,9 @@ def check_sequencing(model):
                 for strobe in result.strobes)
     expected = (sum(result.increments[601 - 10:]) // base["step"])
     ok &= report("plain sweep", (result.start, result.sync, result.end) == (10, 600, 5899)
-                 and legal and abs(result.T - expected) <= 1,
+                 and legal and abs(result.T - expected) <= 1 and result.done,
                  f"a {result.start}, s {result.sync}, e {result.end}, {result.T} strobes "
-                 f"(accumulated phase gives {expected})")
+                 f"(accumulated phase gives {expected}), DONE {result.done}")
     ok &= report("frames", list(result.frames) == list(range((result.T - 1024) // 256 + 1))
                  and result.incomplete_frames == list(range(len(result.frames), (result.T - 1) // 256 + 1)),
                  f"{len(result.frames)} complete, incomplete {result.incomplete_frames}")
@@ -318,19 +318,20 @@ def check_sequencing(model):
     enable = np.zeros(6000, dtype=np.int64)
     enable[200:] = 1
     result = model.simulate_sweep(model.Config(**base), *stimulus, enable=enable)
-    ok &= report("enable low at the rise", result.start is None, "no sweep starts")
+    ok &= report("enable low at the rise", result.start is None and not result.done,
+                 f"no sweep starts, DONE {result.done}")
 
     # End the sweep where the enable falls
     enable = np.ones(6000, dtype=np.int64)
     enable[3000:] = 0
     result = model.simulate_sweep(model.Config(**base), *stimulus, enable=enable)
-    ok &= report("enable falls", result.end == 2999 and result.strobes[-1].n <= 2999,
-                 f"e {result.end}, last strobe at sample {result.strobes[-1].n}")
+    ok &= report("enable falls", result.end == 2999 and result.strobes[-1].n <= 2999 and result.done,
+                 f"e {result.end}, last strobe at sample {result.strobes[-1].n}, DONE {result.done}")
 
     # Ignore the sync pulses while the step is zero
     result = model.simulate_sweep(model.Config(**dict(base, step=0)), *stimulus)
-    ok &= report("zero step", result.zero_step and result.sync is None and result.T == 0,
-                 f"ZERO_STEP {result.zero_step}, {result.T} strobes")
+    ok &= report("zero step", result.zero_step and result.sync is None and result.T == 0 and result.done,
+                 f"ZERO_STEP {result.zero_step}, {result.T} strobes, DONE {result.done}")
 
     # Clamp an increment above the step and a negative one
     result = model.simulate_sweep(model.Config(**dict(base, step=int(0.04 * 2 ** 32))), *stimulus)
diff --git a/model/chios_model.py b/model/chios_model.py
index 4895a64..1fd564f 100644
--- a/model/chios_model.py
+++ b/model/chios_model.py
@@ -388,6 +388,8 @@ class SweepResult:
     clamp_high: bool = False
     clamp_low: bool = False
     zero_step: bool = False
+    # Release 1.4.1: STATUS.DONE, set when the busy register falls, however the sweep ended
+    done: bool = False
     frames: dict = field(default_factory=dict)
     incomplete_frames: list = field(default_factory=list)
     limited_frames: list = field(default_factory=list)
@@ -479,6 +481,7 @@ def simulate_sweep(cfg, adc_x, adc_y, adc_i, adc_q, sweep_active, sweep_sync, en
     end = _find_end(sweep_active, enable, start)
     result.start = start
     result.end = end
+    result.done = True
 
     # Take the phase of every sample of the sweep
     span = slice(start, end + 1)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 245cb28..c2cdd63 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -99,7 +99,8 @@ def tracking_config(increment, aux_offset=(0, 0), aux_gain=(1.0, 1.0), kp=2, ki=
 
 
 def flags_of(result):
-    return int(result.clamp_high) | int(result.clamp_low) << 1 | int(result.zero_step) << 2
+    return (int(result.clamp_high) | int(result.clamp_low) << 1 | int(result.zero_step) << 2
+            | int(result.done) << 5)
 
 
 def strobes_before(result, sample):
@@ -154,7 +155,7 @@ class Case:
         assert len(row) == FIELDS
         self.rows.append(row)
         print(f"{self.name}: sweep {len(self.rows) - 1}: {len(signals['sweep_active'])} cycles, "
-              f"strobes {strobes[0]} to {strobes[1]}, {frames} frames from {first}, flags {flags_of(result):03b}"
+              f"strobes {strobes[0]} to {strobes[1]}, {frames} frames from {first}, flags {flags_of(result):06b}"
               + (f", {note}" if note else ""))
         return result
 
