diff --git a/doc/interface.rst b/doc/interface.rst
index 5c894b0..9863609 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -437,7 +437,8 @@ Readback words
 ``rb_sel`` selects one word of the partition. Words 0 to 15 belong to source 0 and words 16 to 31 to
 source 1, at the same offsets. The word is registered in the partition and then in the top, and the
 whole word is taken in one cycle from registers that change together, so each word is a consistent
-value from one frame. Reading several words as one set needs ``freeze``.
+value from one frame. Reading several words as one set needs ``freeze``. Bit 30 of word 0 is
+decoded from the same delay register as bits 23:16, so it always agrees with the D of its word.
 
 .. list-table::
    :header-rows: 1
@@ -445,7 +446,9 @@ value from one frame. Reading several words as one set needs ``freeze``.
    * - Offset
      - Content
    * - 0
-     - delay, D in bits 23:16 and the fraction mu in bits 15:0; bit 31 is set while the source is active
+     - delay, D in bits 23:16 and the fraction mu in bits 15:0. Bit 31 is set while the source is
+       active, and bit 30 (``at_limit``, added in release 1.6) while D is 16 or 240, whether the
+       source is active or not.
    * - 1
      - gain g, I in bits 31:16 and Q in bits 15:0 (bits 17:2 of each 18-bit component)
    * - 2 + k
diff --git a/doc/plan.rst b/doc/plan.rst
index e833c2e..c29c6dd 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -726,6 +726,12 @@ the cycle before, so both are the pin values two cycles before slot 0. A load or
 therefore never splits a frame. Readback word 0 shows a source as active for the frames in which it is
 active as far as slot 0 can tell (enabled, R zero and the bank count reached).
 
+From release 1.6, bit 30 of readback word 0 (``at_limit``) is set while the source's D is 16 or
+240, the first and the last sample of the range on which the delay saturates, and is clear
+otherwise, whether the source is active or not. It is decoded from the delay register that bits
+23:16 of the same word show, so it follows a load at the same slot 0 and a carry or borrow of the
+loop at the same update.
+
 Convergence
 ~~~~~~~~~~~
 
diff --git a/doc/verification.rst b/doc/verification.rst
index c90cf42..f66ddfa 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -142,16 +142,17 @@ and the partition's ten take 3.5 s (figure ``rtl_simulation_s``), well inside th
 Extra runs
 ----------
 
-Six short runs of the same bench aim at corners that the ten runs leave out. At the top,
-``restart`` and ``banks`` are main runs and the other four are an ``[[extra_bench]]`` of the sign-off
-configuration. In the partition ``banks`` and ``jitter`` are main runs and ``restart``, ``window``,
-``small`` and ``live`` are an ``[[extra_bench]]``. Extra runs count for coverage
-and mutants but not at a release. ``tests/bench/cases.py`` writes their case images with the builder
-and the model of ``model/cases.py``:
+Seven short runs of the same bench aim at corners that the ten runs leave out. At the top,
+``restart`` and ``banks`` are main runs, four others are an ``[[extra_bench]]`` of the sign-off
+configuration, and ``limits`` (release 1.6) is run by ``make eco-bench`` only. In the partition
+``banks`` and ``jitter`` are main runs and ``restart``, ``window``, ``small`` and ``live`` are an
+``[[extra_bench]]``. Extra runs count for coverage and mutants but not at a release.
+``tests/bench/cases.py`` writes their case images with the builder and the model of
+``model/cases.py``:
 
 .. code-block:: text
 
-   python3 tests/bench/cases.py              # all six, about 10 s
+   python3 tests/bench/cases.py              # all seven, about 30 s
    python3 tests/bench/cases.py jitter       # one case
 
 .. list-table::
@@ -198,6 +199,25 @@ and the model of ``model/cases.py``:
        the transmit words while the true delays rise by 10 samples, which moves the window down
        in consecutive frames
      - 3,600
+   * - ``limits``
+     - loads of D = 16, 17, 128, 239 and 240 and of the ten delays one bit away from 16 or 240
+       (18 to 224) into each source of every branch in turn, the branches in different orders,
+       each followed by reads of ``RB<b>_0`` and ``RB<b>_16``. Then every source starts at 16 or
+       240 and follows a true delay that ramps to 17.6 or 239.8, with reads every 100 frames, so
+       bit 30 is read set before the loop carries D off its limit and clear after it. The
+       generator stops if a loop is not read at its limit and then one or two samples off it. The
+       bench also checks bit 30 of every read of words 0 and 16 against the D of the same word.
+     - 41,130
+
+The partition's unit bench (``tests/branch/run.sh``) runs the same sweep on its own pins with the
+vectors of ``tests/cases/branch/limits``, written by
+``python3 -m tests.branch.make_vectors --scenario limits --out tests/cases/branch/limits``. It loads
+D = 16, 17, 128, 239 and 240, the ten delays one bit away from 16 or 240, and the fields 15 and 241
+that the load clamps, into each source in turn with the other source at 100, and alternates
+``rb_sel`` between words 0 and 16 every four cycles. From frame 206 both sources adapt from 16 and
+240 towards true delays that ramp to 17.6 and 239.4, and both loops carry D off their limit by
+frame 740. Like the top bench, it checks bit 30 of every read of words 0 and 16 against the D of
+the same word as well as against the model.
 
 Resets and random start
 -----------------------
