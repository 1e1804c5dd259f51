diff --git a/tb/pimc_tb.sv b/tb/pimc_tb.sv
index 1ff58ea..834c6e5 100644
--- a/tb/pimc_tb.sv
+++ b/tb/pimc_tb.sv
@@ -594,6 +594,10 @@ module pimc_tb;
   int           reg_edges = 0;
   int           inject_reg_edge = -1;
   bit           reg_checks_on = 1'b0;
+  int           limit_reads = 0;    // reads of RB<b>_0 and RB<b>_16
+  int           limit_set = 0;
+  int           limit_left = 0;     // reads off a limit after one at it, per source
+  bit           last_limit [8] = '{default: 1'b0};
 
   function automatic int ack_wait(input logic [11:0] address, input bit write);
     if (address >= 12'h100 && address < 12'h180 && !write)
@@ -658,6 +662,17 @@ module pimc_tb;
       fail($sformatf("read of %03h returned %08h, expected %08h%s", access[27:16], value, exp0,
                      access[8 + ACC_EITHER] || access[8 + ACC_MAIN] || access[8 + ACC_DEPENDENT]
                      ? $sformatf(" or %08h", exp1) : ""));
+
+    // at_limit against the D of the same word
+    if (access[27:16] >= 12'h100 && access[27:16] < 12'h180 && access[19:16] == 4'd0) begin
+      limit_reads = limit_reads + 1;
+      limit_set = limit_set + int'(value[30]);
+      limit_left = limit_left + int'(last_limit[access[22:20]] && !value[30]);
+      last_limit[access[22:20]] = value[30];
+      if (value[30] != (value[23:16] == 8'd16 || value[23:16] == 8'd240))
+        fail($sformatf("read of %03h returned %08h, bit 30 does not match D = %0d", access[27:16],
+                       value, value[23:16]));
+    end
   endtask
 
   initial begin
@@ -877,6 +892,8 @@ module pimc_tb;
                        real'(measure_limit) / 10.0));
     end
 
+    $display("%0d reads of readback words 0 and 16, %0d of them at a delay limit, %0d off a limit after one at it",
+             limit_reads, limit_set, limit_left);
     $display("%0d residual words checked, %0d errors", words_checked, errors);
     if (errors == 0)
       $display("BENCH PASS");
diff --git a/tests/bench/cases.py b/tests/bench/cases.py
index c9c4402..add1eff 100644
--- a/tests/bench/cases.py
+++ b/tests/bench/cases.py
@@ -349,6 +349,87 @@ def case_jitter(directory):
     return save(b, directory)
 
 
+# DELAY LIMITS
+# Bit 30 of readback word 0 is set while D is 16 or 240. Each branch takes the delays in a
+# different order, so the top's select sees neighbouring branches disagree. Every source also
+# takes the ten delays one bit away from 16 or 240, which catch a decoder that misses a bit of D.
+LIMIT_LOADS = (16, 17, 128, 239, 240)
+LIMIT_NEIGHBOURS = (18, 20, 24, 48, 80, 112, 144, 176, 208, 224)
+
+
+def limit_plan(ramp_first, ramp_frames):
+    def ramp(low, high):
+        return lambda index: low + (high - low) * min(1.0, max(0, index - ramp_first) / ramp_frames)
+
+    return [[((branch + 1) % top.PATHS, ramp(16.3, 17.6), 0.1 + 0.2 * branch, 1.0, 16),
+             ((branch + 2) % top.PATHS, ramp(241.8, 239.8), 0.55 + 0.2 * branch, 0.8, 240)]
+            for branch in range(top.BRANCHES)]
+
+
+def case_limits(directory):
+    """Loads of D = 16, 17, 128, 239, 240 and their one-bit neighbours into each source, then loops
+    that carry D off 16 and 240."""
+    first = 150
+    steps = [[LIMIT_LOADS[(step + branch) % len(LIMIT_LOADS)] for branch in range(top.BRANCHES)]
+             for step in range(len(LIMIT_LOADS))]
+    steps += [[LIMIT_NEIGHBOURS[(step + branch) % len(LIMIT_NEIGHBOURS)]
+               for branch in range(top.BRANCHES)] for step in range(len(LIMIT_NEIGHBOURS))]
+    sweep = 2 * len(steps) * 750
+    ramp_from = 450 + sweep + 150 * top.FRAME
+    ramp_frames = 700
+    end = ramp_from + (ramp_frames + 160) * top.FRAME
+    b = Builder("limits", end)
+    power_on(b)
+    b.strobes(first, (end - 170) // top.FRAME)
+    b.bring_up(until=end, seed=107)
+
+    # Disabled sources keep their loaded delay, so the reads need no freeze.
+    for source in range(2):
+        for delays in steps:
+            for branch in range(top.BRANCHES):
+                fields = [source_field(100 + branch, branch, enable=0)] * 2
+                fields[source] = source_field(delays[branch], branch, enable=0)
+                b.write(top.ADDR_BRANCH + 4 * branch, load_word(*fields))
+                b.load(branch)
+            for branch in range(top.BRANCHES):
+                b.read(top.ADDR_RB + 32 * branch, frozen=True)
+                b.read(top.ADDR_RB + 32 * branch + 16, frozen=True)
+    assert b.now < 450 + sweep, b.now
+
+    # Both sources of every branch start at a limit and follow a true delay that leaves it.
+    plan = limit_plan((ramp_from - first) // top.FRAME, ramp_frames)
+    configure(b, plan, live=live_word(freeze=0, step_w=2, step_g=3, loop_kp=3, loop_ki=8))
+    loop_reads = {}
+    for cycle in range(ramp_from - 100 * top.FRAME, end - 1200, 100 * top.FRAME):
+        b.at(cycle)
+        for branch in range(top.BRANCHES):
+            for source in range(2):
+                b.read(top.ADDR_RB + 32 * branch + 16 * source)
+                loop_reads.setdefault((branch, source), []).append(len(b.scenario.accesses) - 1)
+    b.at(end - 800)
+    for branch in range(top.BRANCHES):
+        b.live(branch, live_word(freeze=1))
+    for branch in range(top.BRANCHES):
+        b.read(top.ADDR_RB + 32 * branch, frozen=True)
+        b.read(top.ADDR_RB + 32 * branch + 16, frozen=True)
+    assert b.now < end - 40, b.now
+    fill_pim(b, plan, seed=109, level=1000.0)
+    result = save(b, directory, signature_from=ramp_from)
+
+    # The loops start at a point of the traffic that moves with the sweep's length, and at some
+    # starts a loop at 240 loses its echo and drifts down (branch 1, source 1 to D = 135 with 780
+    # cycles a step). Each loop must be read at its limit and then one or two samples off it.
+    for (branch, source), indices in loop_reads.items():
+        limit = (16, 240)[source]
+        words = [sorted(result.reads[index]) for index in indices]
+        at = [n for n, values in enumerate(words) if all(value >> 30 & 1 for value in values)]
+        off = [n for n, values in enumerate(words) if at and n > at[0]
+               and all(0 < abs((value >> 16 & 0xFF) - limit) <= 2 for value in values)]
+        assert off, (f"limits: loop of branch {branch}, source {source} reads "
+                     + " ".join("/".join(f"{value:08x}" for value in values) for values in words))
+    return result
+
+
 CASES = {
     "restart": case_restart,
     "banks": case_banks,
@@ -356,6 +437,7 @@ CASES = {
     "small": case_small,
     "live": case_live,
     "jitter": case_jitter,
+    "limits": case_limits,
 }
 
 
diff --git a/tests/branch/make_vectors.py b/tests/branch/make_vectors.py
index 8cf5841..74c9ba3 100644
--- a/tests/branch/make_vectors.py
+++ b/tests/branch/make_vectors.py
@@ -7,7 +7,7 @@ import numpy as np
 from model.branch import Branch
 from model.fixedpoint import pack
 from tests.branch.scenario import (LIVE_DEFAULT, band_limited, fractional_delay, live_word,
-                                   load_word, quantize)
+                                   load_word, quantize, word)
 
 HEADER = "// generated by tests/branch/make_vectors.py from model/branch.py, do not edit"
 
@@ -81,15 +81,78 @@ def scenario(frames, seed):
     return pins
 
 
+# Integer delays loaded into each source in turn, the other source at 100. The delays one bit
+# away from 16 or 240 catch a decoder that misses a bit of D, and a field of 15 or 241 is clamped
+# to the nearest limit at the load.
+LIMIT_LOADS = (16, 17, 128, 239, 240, 18, 20, 24, 48, 80, 144, 112, 176, 208, 224, 15, 241)
+LIMIT_STEP = 6                          # frames from one load to the next
+LIMIT_ECHOES = ((16.3, 17.6), (240.7, 239.4))   # true delays, ramped so the loops carry D off
+LIMIT_RAMP = (400, 950)                 # frames of the ramp
+
+
+def limits_scenario(frames, seed):
+    # source 0 hears path 1 and source 1 path 2, each with one echo
+    rng = np.random.default_rng(seed)
+    basis = [quantize(band_limited(rng, frames, rms=3500.0), 16) for _ in range(2)]
+    ramp = np.clip((np.arange(frames) - LIMIT_RAMP[0]) / (LIMIT_RAMP[1] - LIMIT_RAMP[0]), 0.0, 1.0)
+    gains = (0.15 - 0.1j, -0.1 + 0.15j)
+    echoes = [gain * fractional_delay(real + 1j * imag, start + (end - start) * ramp + 1.0)
+              for (real, imag), (start, end), gain in zip(basis, LIMIT_ECHOES, gains)]
+    noise = 3.0 * (rng.standard_normal(frames) + 1j * rng.standard_normal(frames))
+    rx_i, rx_q = quantize(echoes[0] + echoes[1] + noise, 14)
+
+    # loads by frame: the sweep, then source 0 at 16 and source 1 at 240 with the loops running
+    load_at = {}
+    frame = 2
+    for source in range(2):
+        for delay in LIMIT_LOADS:
+            fields = [(100, 1, 0), (100, 1, 0)]
+            fields[source] = (delay, 1, 0)
+            load_at[frame] = load_word(*fields[0], *fields[1])
+            frame += LIMIT_STEP
+    adapt = frame
+    load_at[adapt] = load_word(16, 1, 1, 240, 2, 1)
+    live_at = {0: live_word(freeze=1), adapt: live_word(freeze=0)}
+
+    # Words 0 and 16 alternate every four cycles, so each is read in every frame.
+    pins = []
+    cfg = live_at[0] << 32
+    for frame in range(frames):
+        for slot in range(18):
+            pin = {"basis_data": 0, "basis_valid": 0, "basis_path": 0, "rx_data": 0,
+                   "rx_valid": 0, "cfg_param": cfg, "cfg_load": 0,
+                   "rb_sel": 16 * ((len(pins) >> 2) & 1)}
+            if frame in live_at and slot == 5:
+                cfg = (live_at[frame] << 32) | (cfg & 0xFFFFFFFF)
+            if frame in load_at and slot == 1:
+                cfg = (cfg & ~0xFFFFFFFF) | load_at[frame]
+            if frame in load_at and slot == 2:
+                pin["cfg_load"] = 1
+            pin["cfg_param"] = cfg
+            for path, basis_slot in ((1, 8), (2, 12)):
+                if slot == basis_slot:
+                    pin.update(basis_valid=1, basis_path=path,
+                               basis_data=word(*basis[path - 1], frame))
+            if slot == 9:
+                pin.update(rx_valid=1, rx_data=word(rx_i, rx_q, frame))
+            pins.append(pin)
+    return pins
+
+
+SCENARIOS = {"main": (scenario, 2400), "limits": (limits_scenario, 1100)}
+
+
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--frames", type=int, default=2400)
+    parser.add_argument("--scenario", choices=SCENARIOS, default="main")
+    parser.add_argument("--frames", type=int)
     parser.add_argument("--seed", type=int, default=5)
     parser.add_argument("--taps", type=int, default=2)
     parser.add_argument("--out", default="tests/cases/branch")
     args = parser.parse_args()
 
-    pins = scenario(args.frames, args.seed)
+    build, frames = SCENARIOS[args.scenario]
+    pins = build(args.frames or frames, args.seed)
     model = Branch(args.taps)
     outputs = [model.cycle(pin) for pin in pins]
 
diff --git a/tests/branch/pimc_branch_tb.sv b/tests/branch/pimc_branch_tb.sv
index e973fe2..d7ebb3f 100644
--- a/tests/branch/pimc_branch_tb.sv
+++ b/tests/branch/pimc_branch_tb.sv
@@ -70,13 +70,27 @@ module pimc_branch_tb;
   int errors;
   int residuals;
   int cycles;
+  int limit_reads;
+  int limit_set;
+  int limit_left;
+  logic last_limit [2];
+  string vectors;
+  logic [4:0] read_sel;
+  logic at_limit;
 
   initial begin
-    $readmemh("tests/cases/branch/stimulus.hex", stimulus);
-    $readmemh("tests/cases/branch/expected.hex", expected);
+    if (!$value$plusargs("vectors=%s", vectors)) begin
+      vectors = "tests/cases/branch";
+    end
+    $readmemh({vectors, "/stimulus.hex"}, stimulus);
+    $readmemh({vectors, "/expected.hex"}, expected);
     errors = 0;
     residuals = 0;
     cycles = 0;
+    limit_reads = 0;
+    limit_set = 0;
+    limit_left = 0;
+    last_limit = '{1'b0, 1'b0};
     apply('0);
 
     // Release first, so that the assertion below is an edge on every asynchronous reset.
@@ -105,12 +119,31 @@ module pimc_branch_tb;
                    expected[cycles][63:32]);
         end
       end
+
+      // Word 0 of a source holds at_limit in bit 30, checked against its own D as well as the model.
+      read_sel = cycles >= 2 ? stimulus[cycles - 2][10:6] : 5'd1;
+      if (expected[cycles][1] && read_sel[3:0] == 4'd0) begin
+        at_limit = rb_data[23:16] == 8'd16 || rb_data[23:16] == 8'd240;
+        limit_reads++;
+        limit_set += int'(at_limit);
+        limit_left += int'(last_limit[read_sel[4]] && !at_limit);
+        last_limit[read_sel[4]] = at_limit;
+        if (rb_data[30] !== at_limit) begin
+          errors++;
+          if (errors <= 10) begin
+            $display("cycle %0d: word %0d bit 30 is %b with D = %0d", cycles, read_sel, rb_data[30],
+                     rb_data[23:16]);
+          end
+        end
+      end
       residuals += int'(res_valid);
       cycles++;
       @(posedge clk);
     end
 
     $display("%0d cycles, %0d residuals, %0d mismatches", cycles, residuals, errors);
+    $display("%0d reads of words 0 and 16, %0d of them at a delay limit, %0d off a limit after one at it",
+             limit_reads, limit_set, limit_left);
     if (errors == 0 && cycles > 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tests/branch/run.sh b/tests/branch/run.sh
index e2fdf3f..163c9a8 100755
--- a/tests/branch/run.sh
+++ b/tests/branch/run.sh
@@ -13,5 +13,10 @@ verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
   tests/branch/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
   "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/branch/pimc_branch_tb.sv > "$out/build.log" 2>&1 \
   || { tail -30 "$out/build.log"; exit 1; }
-"$out/pimc_branch_tb" | tee "$out/run.log"
-grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
+status=0
+for vectors in tests/cases/branch tests/cases/branch/limits; do
+  log="$out/run_$(basename "$vectors").log"
+  "$out/pimc_branch_tb" +vectors="$vectors" | tee "$log"
+  grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || status=1
+done
+exit $status
