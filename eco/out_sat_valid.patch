# -----------------------------------------------------------------------------
# out_sat_valid.patch  OUT_SAT set by valid samples only
# -----------------------------------------------------------------------------

diff --git a/designs/avezzano_dsc.json b/designs/avezzano_dsc.json
index 2702199..1ec4fba 100644
--- a/designs/avezzano_dsc.json
+++ b/designs/avezzano_dsc.json
@@ -81,7 +81,8 @@
       "+test=valid_gaps",
       "+test=registers",
       "+test=delay_sweep",
-      "+test=sticky_clear"
+      "+test=sticky_clear",
+      "+test=out_sat_valid"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/dsc_channel.json b/designs/dsc_channel.json
index da26e3a..b03849a 100644
--- a/designs/dsc_channel.json
+++ b/designs/dsc_channel.json
@@ -65,7 +65,8 @@
       "+test=valid_gaps",
       "+test=registers",
       "+test=delay_sweep",
-      "+test=sticky_clear"
+      "+test=sticky_clear",
+      "+test=out_sat_valid"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/doc/interface.rst b/doc/interface.rst
index d81dc93..37dc4da 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -150,11 +150,14 @@
 
 ``CONTROL``, ``STEP``, ``DELAY`` and ``SEED`` take effect at the next frame
 start and read back as written. ``COMMAND`` reads as zero. ``OVERRUN``,
-``OUT_SAT`` and ``COEF_SAT`` are cleared by writing 1 to them. ``OUT_SAT`` is
-set in every cycle in which a corrected sample is clamped, valid or not, and
-``COEF_SAT`` in every cycle in which an accumulator update is clamped. Ops 0,
-6 and 7 do nothing and set no bit. The accumulators read as they are in the
-cycle of the read, so a read is repeatable only while the loops are frozen.
+``OUT_SAT`` and ``COEF_SAT`` are cleared by writing 1 to them. From release
+1.1, ``OUT_SAT`` is set in every cycle in which a valid corrected sample is
+clamped, at the edge that registers that sample on ``ser_data`` with
+``ser_valid`` high. A clamped sample that arrived with ``adc_valid`` low does
+not set it, although release 1.0 sets it for such a sample too. ``COEF_SAT``
+is set in every cycle in which an accumulator update is clamped. Ops 0, 6 and
+7 do nothing and set no bit. The accumulators read as they are in the cycle
+of the read, so a read is repeatable only while the loops are frozen.
 
 5 Where requests meet
 =====================
@@ -174,9 +177,12 @@
 CLEAR and an update in one cycle    The CLEAR wins.
 LOAD or CLEAR and a clamped update  The LOAD or CLEAR wins, and ``COEF_SAT`` is
 in one cycle                        set.
-Write of 1 to ``OUT_SAT`` or        The clamp wins and the bit stays set. The
-``COEF_SAT`` in a cycle that        write clears it only in a cycle with no clamp.
-clamps
+Write of 1 to ``OUT_SAT`` in a      A clamp of a valid sample wins and the bit
+cycle that clamps a sample          stays set. From release 1.1 a clamp of a
+                                    sample with ``adc_valid`` low does not, and
+                                    the write clears the bit.
+Write of 1 to ``COEF_SAT`` in a     The clamp wins and the bit stays set. The
+cycle that clamps an update         write clears it only in a cycle with no clamp.
 Write of 1 to ``OVERRUN`` and a     Cannot meet. Both are writes on the channel
 dropped command                     register bus, which carries one request at a
                                     time, so they act in different cycles. The
diff --git a/model/dsc_model.py b/model/dsc_model.py
index a401b06..c130eef 100644
--- a/model/dsc_model.py
+++ b/model/dsc_model.py
@@ -428,7 +428,7 @@ class Channel:
         any_saturated = False
         for phase in range(PHASES):
             difference = 4 * r["x"][phase] - term[phase]
-            if saturated(difference, OUT_W):
+            if saturated(difference, OUT_W) and r["x_valid"]:
                 any_saturated = True
             new_y.append(saturate(difference, OUT_W))
         n["y"] = new_y
diff --git a/rtl/dsc_subtractor.sv b/rtl/dsc_subtractor.sv
index 6d917bf..201a3dc 100644
--- a/rtl/dsc_subtractor.sv
+++ b/rtl/dsc_subtractor.sv
@@ -66,6 +66,7 @@ module dsc_subtractor
     end
   end
 
-  assign saturated = |clipped;
+  // Clamps of valid samples only
+  assign saturated = valid & (|clipped);
 
 endmodule
diff --git a/signoff/dsc_channel.toml b/signoff/dsc_channel.toml
index adbd2a4..bf1b8f0 100644
--- a/signoff/dsc_channel.toml
+++ b/signoff/dsc_channel.toml
@@ -147,7 +147,7 @@ model = ["views/dsc_pll_model.sv"]
 [[extra_bench]]
 top       = "dsc_channel_tb"
 files     = ["tb/dsc_channel_tb.sv"]
-plusargs  = ["+test=frame_edges", "+test=port_traffic", "+test=sticky_edges"]
+plusargs  = ["+test=frame_edges", "+test=port_traffic", "+test=sticky_edges", "+test=out_sat_edges"]
 timescale = "1ns/1ps"
 
 [[coverage.exclude]]
diff --git a/tb/avezzano_dsc_tb.sv b/tb/avezzano_dsc_tb.sv
index a0385ac..e4eab50 100644
--- a/tb/avezzano_dsc_tb.sv
+++ b/tb/avezzano_dsc_tb.sv
@@ -135,7 +135,7 @@ module avezzano_dsc_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end
-    directory = {"build/vectors/", test_name, "/"};
+    directory = {"build/eco/vectors/", test_name, "/"};
     for (int index = 0; index < INFO_WORDS; index++) begin
       info[index] = '0;
     end
diff --git a/tb/dsc_channel_tb.sv b/tb/dsc_channel_tb.sv
index ff17156..3c1ef13 100644
--- a/tb/dsc_channel_tb.sv
+++ b/tb/dsc_channel_tb.sv
@@ -80,7 +80,7 @@ module dsc_channel_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end
-    directory = {"build/vectors/", test_name, "/"};
+    directory = {"build/eco/vectors/", test_name, "/"};
     for (int index = 0; index < INFO_WORDS; index++) begin
       info[index] = '0;
     end
diff --git a/tests/gen_vectors.py b/tests/gen_vectors.py
index 8c897e8..c1db4b4 100644
--- a/tests/gen_vectors.py
+++ b/tests/gen_vectors.py
@@ -188,6 +188,7 @@ class Source:
     quiet: bool = False
     impulses: tuple = ()
     constant: int = None
+    valid: int = 1
 
 
 @dataclasses.dataclass
@@ -234,7 +235,7 @@ def converter_samples(source, cycle, levels, rng):
     if source.quiet:
         return [0] * 4, 1
     if source.constant is not None:
-        return [source.constant] * 4, 1
+        return [source.constant] * 4, source.valid
     samples = []
     for phase in range(4):
         n = 4 * cycle + phase
@@ -1504,17 +1505,83 @@ def run_sticky_clear():
     return scenario
 
 
+# Frame positions of clamped samples on channels 0 and 1, in bursts of 1,
+# 2, 5 and 120 cycles between tone samples
+CLAMP_BURSTS = ((30, 31), (60, 62), (90, 95), (130, 250))
+
+
+def run_out_sat_valid():
+    """OUT_SAT from clamped samples with adc_valid low and high, in mid-traffic."""
+    scenario = Scenario("out_sat_valid", 151)
+    held = Source(constant=FULL_SCALE)
+    tone = Source(tones=((97, 900.0, 0.3),), noise=0.0)
+    for channel in range(2, CHANNELS):
+        scenario.source(channel, Source(tones=((211, 2500.0, 0.4 * channel),), noise=25.0))
+    scenario.source(0, held)
+    scenario.source(1, held)
+
+    # Channels 0 and 1 frozen at the top of the spur I range, as in the
+    # sticky_clear run, where a negative full-scale sample clamps and a tone
+    # sample does not
+    scenario.frame(1)
+    scenario.status_sequence()
+    for channel in (0, 1):
+        scenario.channel_write(channel, model.REG_STEP, step_word(31, 0))
+    for channel in (0, 1):
+        scenario.channel_write(channel, model.REG_CONTROL, CONTROL_SPUR)
+    scenario.frame(scenario.end_frame())
+    for channel in (0, 1):
+        scenario.channel_write(channel, model.REG_CONTROL, 0)
+    scenario.frame(scenario.end_frame())
+    for channel in (0, 1):
+        scenario.channel_write(channel, model.REG_STATUS, STICKY_ALL)
+    for channel in (0, 1):
+        scenario.status_outcome(channel, 0)
+
+    # The same clamped samples, with adc_valid low on channel 0 and high on channel 1
+    start = scenario.end_frame()
+    for channel, valid in ((0, 0), (1, 1)):
+        clamped = Source(constant=NEGATIVE_FULL, valid=valid)
+        for first, last in CLAMP_BURSTS:
+            scenario.source(channel, clamped, cycle=at(start, first))
+            scenario.source(channel, tone, cycle=at(start, last))
+    scenario.frame(start + 1)
+    scenario.status_outcome(0, 0)
+    scenario.status_outcome(1, CHANNEL_OUT_SAT)
+    scenario.channel_write(1, model.REG_STATUS, CHANNEL_OUT_SAT)
+    scenario.status_outcome(1, 0)
+
+    # Channel 0 set by a valid clamp after the last read of its frame
+    scenario.source(0, Source(constant=NEGATIVE_FULL), cycle=at(start + 1, 255))
+    scenario.source(0, tone, cycle=at(start + 1, 259))
+    scenario.frame(start + 2)
+    scenario.status_outcome(0, CHANNEL_OUT_SAT)
+
+    # Clears while clamps go on: invalid ones let the clear stick, valid ones win
+    for channel, valid in ((0, 0), (1, 1)):
+        scenario.source(channel, Source(constant=NEGATIVE_FULL, valid=valid), cycle=at(start + 2, 100))
+        scenario.source(channel, tone, start + 4)
+    scenario.frame(start + 3)
+    for channel in (0, 1):
+        scenario.channel_write(channel, model.REG_STATUS, CHANNEL_OUT_SAT)
+    scenario.status_outcome(0, 0)
+    scenario.status_outcome(1, CHANNEL_OUT_SAT)
+    scenario.finish(start + 5)
+    return scenario
+
+
 RUNS = {
-    "workload":     run_workload,
-    "plan_reload":  run_plan_reload,
-    "resets":       run_resets,
-    "lock_drop":    run_lock_drop,
-    "spur_list":    run_spur_list,
-    "relock":       run_relock,
-    "valid_gaps":   run_valid_gaps,
-    "registers":    run_registers,
-    "delay_sweep":  run_delay_sweep,
-    "sticky_clear": run_sticky_clear,
+    "workload":      run_workload,
+    "plan_reload":   run_plan_reload,
+    "resets":        run_resets,
+    "lock_drop":     run_lock_drop,
+    "spur_list":     run_spur_list,
+    "relock":        run_relock,
+    "valid_gaps":    run_valid_gaps,
+    "registers":     run_registers,
+    "delay_sweep":   run_delay_sweep,
+    "sticky_clear":  run_sticky_clear,
+    "out_sat_valid": run_out_sat_valid,
 }
 
 
@@ -1876,8 +1943,8 @@ def run_port_traffic():
     return scenario
 
 
-# Cycles from a port sample to the STATUS event that it causes: one to the
-# saturation check, five for a valid sample to its accumulator update
+# Cycles from a valid port sample to the STATUS event that it causes: one
+# to the saturation check, five to its accumulator update
 SATURATION_DELAY = 1
 UPDATE_DELAY     = 5
 
@@ -1932,10 +1999,84 @@ def run_sticky_edges():
     return scenario
 
 
+def run_out_sat_edges():
+    """OUT_SAT set by valid clamps alone, at its edge and against clears."""
+    scenario = PortScenario("out_sat_edges", 141)
+    clamped = Source(constant=NEGATIVE_FULL)
+    clamped_idle = Source(constant=NEGATIVE_FULL, valid=0)
+    zeros = Source(constant=0)
+    idle = Source(constant=0, valid=0)
+    scenario.reset(4)
+    scenario.references(0, (0,) * model.N_SPUR)
+    scenario.source(0, Source(constant=FULL_SCALE))
+
+    # Spur I accumulator at the top of its range and frozen, as in
+    # sticky_edges, so that only a negative full-scale sample clamps
+    scenario.cursor = 4
+    scenario.write(model.REG_STEP, step_word(31, 0))
+    scenario.write(model.REG_CONTROL, CONTROL_SPUR)
+    scenario.write(model.REG_CONTROL, 0, at(1, 100))
+    scenario.source(at(2, 0), zeros)
+    scenario.write(model.REG_STATUS, STICKY_ALL, at(2, 20))
+    scenario.read_outcome(model.REG_STATUS, 0)
+
+    # Invalid clamps between valid samples, read just after the edge that
+    # a valid one would set, then in bursts
+    single = at(3, 50)
+    scenario.source(single, clamped_idle)
+    scenario.source(single + 1, zeros)
+    scenario.cursor = single + SATURATION_DELAY
+    scenario.read_outcome(model.REG_STATUS, 0)
+    for first, last in ((at(3, 100), at(3, 102)), (at(3, 150), at(3, 240))):
+        scenario.source(first, clamped_idle)
+        scenario.source(last, zeros)
+    scenario.cursor = at(3, 250)
+    scenario.read_outcome(model.REG_STATUS, 0)
+
+    # The same clamp valid, between invalid samples. A read of the cycle
+    # before its set edge answers clear and one of the cycle after it set,
+    # and a write of 1 then clears the bit.
+    for frame, late, outcome in ((4, 0, 0), (5, 1, CHANNEL_OUT_SAT)):
+        single = at(frame, 50)
+        scenario.source(at(frame, 0), idle)
+        scenario.source(single, clamped)
+        scenario.source(single + 1, idle)
+        scenario.cursor = single + SATURATION_DELAY - 1 + late
+        scenario.read_outcome(model.REG_STATUS, outcome)
+        scenario.read_outcome(model.REG_STATUS, CHANNEL_OUT_SAT)
+        scenario.write(model.REG_STATUS, STICKY_ALL)
+        scenario.read_outcome(model.REG_STATUS, 0)
+
+    # A clear at the set edge of a valid clamp loses, one edge later it sticks
+    scenario.source(at(6, 20), clamped)
+    scenario.source(at(6, 21), idle)
+    for late, outcome in ((0, CHANNEL_OUT_SAT), (1, 0)):
+        single = at(6, 100 + 100 * late)
+        scenario.source(single, clamped)
+        scenario.source(single + 1, idle)
+        scenario.write_acting(0, single + SATURATION_DELAY + late, model.REG_STATUS, STICKY_ALL)
+        scenario.read_outcome(model.REG_STATUS, outcome)
+
+    # A clear at the edge of an invalid clamp between valid samples sticks
+    scenario.source(at(7, 0), zeros)
+    scenario.source(at(7, 20), clamped)
+    scenario.source(at(7, 21), zeros)
+    scenario.cursor = at(7, 40)
+    scenario.read_outcome(model.REG_STATUS, CHANNEL_OUT_SAT)
+    single = at(7, 100)
+    scenario.source(single, clamped_idle)
+    scenario.source(single + 1, zeros)
+    scenario.write_acting(0, single + SATURATION_DELAY, model.REG_STATUS, STICKY_ALL)
+    scenario.read_outcome(model.REG_STATUS, 0)
+    scenario.finish(at(8, 20))
+    return scenario
+
+
 PORT_RUNS = {
-    "frame_edges":  run_frame_edges,
-    "port_traffic": run_port_traffic,
-    "sticky_edges": run_sticky_edges,
+    "frame_edges":   run_frame_edges,
+    "port_traffic":  run_port_traffic,
+    "sticky_edges":  run_sticky_edges,
+    "out_sat_edges": run_out_sat_edges,
 }
 
 
