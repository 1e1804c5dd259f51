Verification
============

The top level is verified by one self-checking testbench, ``tb/pimc_tb.sv``, written from the
specification and the interface note. It drives ``pimc`` at its ports, feeds the ADC model
(``tb/quad_rx_adc_model.sv``) through its package, and compares every output in every cycle with an
expected stream. The expected stream comes from ``model/top.py``, which composes the unit models
``model/basis.py`` and ``model/branch.py`` cycle by cycle along the cycle timing table of the
specification. ``model/cases.py`` writes one case image per run into ``tests/cases``:

.. code-block:: text

   python3 model/cases.py            # all cases, about a minute
   python3 model/cases.py slots      # one case

Each run is selected with ``+test=NAME`` and reads ``tests/cases/NAME.hex``. It ends with
``BENCH PASS`` only if every check passed, and with ``BENCH FAIL`` otherwise. A watchdog stops a run
that has not reached its last cycle 4000 cycles after the expected end.

Bench structure
---------------

The bench counts rising edges of ``clk`` and names cycle k the cycle after edge k, as the
specification does. Inputs are driven on the falling edge and outputs are sampled on the falling
edge before anything is driven.

* Transmit words come from a 32-bit xorshift generator per path, optionally narrowed by two
  one-pole low-pass stages, so the case image holds only the segment parameters. ``model/top.py``
  repeats the generator bit for bit.
* ADC words are stored in the image, one per strobe. The bench sets ``next_dvalid`` and
  ``next_dout`` half a cycle before the launch edge t0, and the model gates the strobe with
  ``ctrl[0]`` as the ADC does. In every other cycle ``dout`` carries a new pseudo-random word,
  because the interface defines it only with ``dvalid``. A partition that used ``rx_data``
  outside its strobe would then adapt on noise.
* The register-port requester runs on ``reg_clk``. It raises ``reg_req`` only at an edge from
  which every access cycle that the interface note allows (2 or 3 ``clk`` edges after the start,
  then the access cycle) falls inside the window that the model was given, so the model knows the
  frame in which each write acts. Register writes that act on frames are placed in slots 9 to 14.
* Where a window still leaves two outcomes (the slot sweep), the model is run twice, with every
  access at the early and at the late end of its window. Frames whose words differ carry both
  variants, and the bench accepts either, as long as one variant holds for the whole stretch.
* Long stretches of regular frames may be stored as a CRC-32 of their words instead of the words.
  ``res_valid`` is still checked in every cycle, and a mismatch names the 128-frame block.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``res_valid``
     - high exactly in the cycles of the model's words, low in every other cycle
   * - ``res_branch``, ``res_data``
     - equal to the model's word while ``res_valid`` is high; while it is low, the last word, and
       zero after ``rst_n``
   * - ``res_valid``, ``res_data``, ``res_branch``
     - zero half a cycle after ``rst_n`` asserts, before any clock edge
   * - ADC ``ctrl`` (``ctrl_seen``)
     - equal to ``ADC_CTRL`` in every cycle; after a write, either value only in the one cycle that
       the crossing leaves open; zero from the cycle after ``rst_n`` asserts
   * - ``reg_ack``
     - low with no request and during ``reg_rst_n``; rises 3 to 4 ``reg_clk`` edges after the main
       acknowledge (access + 1, + 4 for readback, + 21 for ``LOAD<b>``); never from the assertion of
       ``rst_n`` until two ``reg_clk`` edges after its release; low at the first edge that sees
       ``reg_req`` low
   * - ``reg_rdata``
     - in every ``reg_clk`` cycle: zero during and after ``reg_rst_n``, the read value from the rise
       of ``reg_ack``, and the main read-data register (last read) after a write
   * - ``reg_ack``, ``reg_rdata``
     - zero a quarter ``reg_clk`` period after ``reg_rst_n`` asserts, before any clock edge

Read values come from the model. A readback word of an adapting branch may be from before or after
the frame's update, so the model gives both, and readbacks are placed in slots 6 to 11.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Covers
   * - ``workload``
     - 20 us of traffic on all four paths, all eight sources adapting, a strobe every 18 cycles;
       prints ``FIGURE residual_cycles`` and ``FIGURE latency_cycles``
     - review 7, throughput and latency goals, activity for power
   * - ``converge``
     - the four convergence cases of the specification, one per branch (true delays 100.37,
       16.02, 240.97 and 57.8 rising to 58.3), a band-limited basis of about 4096 rms, PIM of
       800 rms through the channel (1, 0.3j, -0.12), 4 rms noise; prints ``FIGURE cancellation_db``
       over frames 2000 to 4000 after the loads and fails below 29 dB, which is stricter than the
       specification's 24.5 dB because this run keeps the three-tap channel of the first plan
     - review 3, Convergence
   * - ``delay``
     - loads of D = 240 and 16 right after reset, true delays of 240.97 and 16.02 that later move
       back into the range, a borrow (99.7 from 100) and a carry (58.3 from 57); frozen delay
       readback at the end
     - review 1, 5 and 12
   * - ``register``
     - reset values, every register written and read back with all bits set, unlisted addresses,
       readback words while adapting and frozen, ``LOAD`` acknowledge timing, the access cycle
       seen on the ADC ``ctrl`` pins
     - Register map, Register port timing
   * - ``reset_main``
     - ``rst_n`` at its minimum length (2 cycles) in mid-traffic, cutting a group of words; a
       request raised during it and one raised as it ends; bring-up again; ``rst_n`` raised in each
       of 27 cycles of a read and of a write
     - review 10 and 14, Main reset
   * - ``reset_reg``
     - ``reg_rst_n`` at its minimum length (10 cycles) in mid-traffic, with the main stream checked
       throughout; a request in the first cycle after it; ``reg_rst_n`` in each of 10 ``reg_clk``
       cycles of a write, followed by a read that accepts the old or the new value
     - review 15, Register-port reset
   * - ``reset_both``
     - both resets at their minimum lengths at power-on and together in mid-traffic, a request as
       they end, then bring-up again
     - Both resets together
   * - ``idle``
     - path 1 sends zeros and path 3 is backed off to a basis near one LSB, both return; branch 2
       has both sources on one bank
     - review 2 and 13, shared bank
   * - ``slots``
     - a freeze, a load, and a load with a new binding, each written in every slot of a frame
       while the sources adapt, each followed by a load that brings both variants together
     - review 6 and 11
   * - ``resync``
     - strobes 3 and 9 cycles early, 5, 7 and 12 cycles late, 1 early and 1 late, and missing. A
       tail from cycle 5600 disables every source and sends pairs of strobes 4, 5, 6, 7, 8 and 20
       cycles apart, then four strobes 4 cycles apart
     - review 16, Frame kinds and refill, Residual bus

Every run starts with the power-on sequence below and judges nothing before it. The ten runs above
and ``restart`` and ``banks`` below are the top's main runs in ``design.json``, and the ten with
``banks`` and ``jitter`` are the partition's main runs in ``designs/pimc_branch.json``. In the sign-off bench
check from commit ad17d98 (signoff 1.6d) the top's twelve runs take 5.9 s of simulation together
and the partition's ten take 3.5 s (figure ``rtl_simulation_s``), well inside the bench budget of
40 s. The ten case images above take about 320 kB.

Extra runs
----------

Six short runs of the same bench aim at corners that the ten runs leave out. At the top,
``restart`` and ``banks`` are main runs and the other four are an ``[[extra_bench]]`` of the sign-off
configuration. In the partition ``banks`` and ``jitter`` are main runs and ``restart``, ``window``,
``small`` and ``live`` are an ``[[extra_bench]]``. Extra runs count for coverage
and mutants but not at a release. ``tests/bench/cases.py`` writes their case images with the builder
and the model of ``model/cases.py``:

.. code-block:: text

   python3 tests/bench/cases.py              # all six, about 10 s
   python3 tests/bench/cases.py jitter       # one case

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Cycles
   * - ``restart``
     - ``ADC_CTRL`` written with 0xFF, 0x5B, 0xA5 and 0x01, and loads of D = 0 to 9 and 241 to
       253, which the partitions clamp to 16 and 240. Then ``rst_n`` for 3 cycles, placed so that
       the slot counters restart off the strobe grid, and loads of every branch before the ADC is
       enabled again, so that the first strobe after the reset is a resynchronization of loaded
       sources.
     - 4,800
   * - ``banks``
     - every branch hears all four paths with delays of 132 to 140 words. From cycle 2780 each
       branch binds its two sources to two banks, and 30 frames later to the other two, so every
       bank of every branch is read at ages of 128 and more. A tail from cycle 5200 (the first
       5200 cycles are unchanged) adds: a pause of 50 frames in the transmit words while every
       delay rises by 10 samples with ``loop_kp`` 0; words every 8 cycles, path 0's moved through
       every slot of the frame, so that basis writes meet pending reads; a reload of branch 2 with
       delays of 20 and 22 in a frame that also takes a second strobe in slot 17; a power floor of
       24 written for two frames from eight slots; and branch 2 frozen while path 1 goes from
       0x3000 to 0x7FFF, which drives the replica of its source 1 past the 16-bit limit.
     - 11,000
   * - ``window``
     - a transmit word every 8 cycles, so one frame in four brings no basis word, while the true
       delays of all eight sources rise by 4.4 to 4.7 samples. A delay that crosses n + 1/2 in
       such a frame moves the window down by one word.
     - 5,600
   * - ``small``
     - a basis of about 28 rms and a PIM of 12 rms with ``pmin_log2`` 0, so the normalizations
       run on the lowest exponents, branch 3 with ``loop_ki`` 0, which drives its integrator into
       the limit, and a frozen readback of delay and integrator
     - 4,000
   * - ``live``
     - live fields with a new power floor (24), step sizes and loop gains written in each of the
       18 slots, a branch in turn, each probe followed by a load that brings both variants
       together
     - 6,384
   * - ``jitter``
     - ``loop_kp`` 0, so one update moves the delay by up to a sample, and a pause of 50 frames in
       the transmit words while the true delays rise by 10 samples, which moves the window down
       in consecutive frames
     - 3,600

Resets and random start
-----------------------

The power-on sequence pulses each reset twice. A simulator clears a flip-flop whose clock gate is
closed only at an edge of its reset, and with a random start a synchronizer may already be low at
the first pulse, so the second pulse is needed for a clean start in gate simulation. Outputs are
checked from the second assertion on. The bench has been run on the RTL from random and all-ones starts
(Verilator ``--x-initial unique`` with ``+verilator+rand+reset+2`` and ``+1``).

Outcomes that depend on where a reset falls in a transfer are decided by the bench from what it
sees at the ports. A transfer whose ``reg_ack`` rose before ``rst_n`` asserted must return the data
read before the reset, and a write then reads back its reset value. Any other transfer must be
served again after the reset on reset values. After ``reg_rst_n``, a write must read back its new
value if ``reg_ack`` had risen, and either value otherwise.

Four-state check
----------------

``tests/xcheck/run.sh`` elaborates the RTL with Yosys (``read_slang``, ``proc``) and simulates it with
Icarus in four states, with the kit's SRAM and clock-gate models. It asserts both resets at their
minimum lengths from an unknown start, runs transmit words, ADC strobes and a few register
transfers for 320 cycles, and fails if ``res_valid``, ``res_branch``, ``reg_ack`` or the ADC
``ctrl`` pins are unknown in any cycle after the reset. It takes under a minute. Icarus does not read
the RTL directly, because it lacks assignment patterns with ``default`` and unpacked array
parameters.

Start states
------------

The partition must give the same outputs from any power-up content of its flip-flops and SRAM
once reset is released (Design review, first review, row 1). ``tests/start_state/run.sh`` runs
one short partition case on the RTL and on a routed partition netlist, each from five start
states, and ``make check-start-state`` runs it on the eco netlist within ``make signoff``:

.. code-block:: text

   tests/start_state/run.sh NETLIST          # RTL and netlist, 3.2 minutes
   tests/start_state/run.sh --bad-input      # deliberate bugs on the RTL, 21 s
   python3 -m tests.start_state.make_case    # the case image, under a second

The case ``tests/cases/start_state`` (420 frames, 7,560 cycles) is written by
``tests/start_state/make_case.py`` from ``model/branch.py`` in the line format of the partition's
unit bench. In the first frame source 0 is loaded with D = 240 on path 1 and source 1 with D = 16 on
path 2, and both adapt at once with ``loop_kp`` 0, so one update can move a delay by up to a sample.
Path 2 sends no basis words from frame 21 to 59 while the delay of source 1 rises towards the
echo's, so its window moves down onto the address below the first write while the bank holds 21
words. Source 0 becomes active after 244 writes, just before its bank count saturates.

The bench ``tests/start_state/start_state_tb.sv`` makes the checks of the unit bench in every cycle
(``res_valid`` and ``res_data`` bit-exact, ``rb_data`` equal to one of the model's two readback
words) and prints a digest of the residual stream. The start states are set by Verilator
(``--x-initial unique``) for every variable without an initializer, flip-flops and SRAM arrays
alike:

.. list-table::
   :header-rows: 1

   * - Start
     - Run-time options
   * - zeros
     - ``+verilator+rand+reset+0``
   * - ones
     - ``+verilator+rand+reset+1``
   * - random 1 to 3
     - ``+verilator+rand+reset+2 +verilator+seed+N`` with N = 1, 2, 3

The script fails unless every start matches the model in every cycle and gives the digest of the
zeros start, and the netlist gives the digest of the RTL. The outputs 1 ns into the run, before
any clock edge, must read all zeros and all ones in those two starts and differ between two
random seeds, which shows that the start state reached the flops. Verilator has two states, so
unknown values cannot occur here. They are the subject of the four-state check.

Models and pitfalls:

* Verilator's module inlining turns the output ports of an inlined module into variables that
  start at zero whatever the start state. With the ones start the bank write counts then read 0,
  not 511. The RTL is therefore built with ``-fno-inline``. Any random-start run built with the
  default options covers only the state held inside modules.
* The kit's standard-cell Verilog models do not simulate in Verilator. In a test with one
  ``sg13g2_sdfrbpq_1``, Q followed neither the clock nor the reset. The netlist is simulated with cell
  models that Yosys writes from the functions of the kit's typical Liberty file, as in the scan
  shift simulation, and with the unit bench's stand-in for the clock gate. The script counts the
  flops of the netlist and fails unless each one is among the variables that the start state sets.
* The SRAM is the kit's model with ``FUNCTIONAL``. It has no initial block, so its array and its
  output register start from the start state like the flops (unknown in a four-state simulator).
* The bench drives ``scan_en`` and ``test_mode`` from variables. Tied to constants, they let
  Verilator fold the scan multiplexers and merge ``u_farrow/second_source`` with a flop that has the
  same functional input, so the two started equal.

.. list-table::
   :header-rows: 1

   * - Design
     - Result from each of the five starts
     - Residual digest
     - Build, five runs
   * - RTL at commit 1875d71 (logic of e8fff12)
     - 7,560 cycles, 420 residuals, 0 mismatches
     - ``19fb962d``
     - 10 s, 0.3 s
   * - routed netlist of run b15 (eco variant, 5,481 flops, all set by the start state)
     - 7,560 cycles, 420 residuals, 0 mismatches
     - ``19fb962d``
     - 176 s, 6.5 s

The bad-input mode applies two deliberate bugs to a copy of the RTL. It also runs the check on a
netlist that does not exist, which must fail.

.. list-table::
   :header-rows: 1

   * - Bug
     - zeros
     - ones
     - random 1, 2, 3
   * - ``count_reset.patch``: the bank write count keeps its power-up value through reset
     - passes
     - caught (9,753 mismatches from cycle 98)
     - caught (9,857, 9,365 and 9,850 mismatches)
   * - ``window_age.patch``: ``age < count`` changed to ``<=`` in the window
     - passes
     - passes
     - passes

The first bug must be caught from every start but zeros, or the test fails. The second is reported
only, because it changes no output. An age equal to the write count is the address just below the
first write (255 until the bank first wraps). The Farrow of a source reads ages up to D + 3, and a
source is active only while its bank holds at least D + 4 words, so that address never reaches an
active source. In this case the mutant's windows take it in at write counts 1, 13, 21 and 237. The
read at 21 lands at the bottom of the window of an active source 1, where no Farrow sample selects
it. A copy with the zero flag tied low, so that unwritten ages are not cleared at all, also passed
from the five starts when run once by hand. The outputs are thus protected by the rule for active
sources, and the clearing of unwritten ages has no effect at the ports.

Not checked
-----------

* ``scan_out``, which is not defined while ``scan_en`` is low, and ``test_mode`` high, which only the
  scan shift simulation will apply.
* Internal timing within a frame, such as the slot in which an update is written, is seen only
  through the bit-exact residuals of the following frames.
* Gate-level simulation is the sign-off's ``gatesim`` check (passed on runs b11 and t10, and on
  runs b13 and t12, and on runs b15 and t14, whose partition netlist was synthesized without
  yosys's generic ABC pass), and the scan shift simulation is ``scripts/scan_shift/run.sh`` (passed
  on runs b11 and t10, on runs b12 and t11, and on runs b15 and t14 in the clean-checkout ``make
  signoff``); neither is part of ``make test``.

Coverage
--------

The sign-off coverage check (signoff 1.6d) was run on both levels from commit ad17d98, whose RTL is
that of commit 63fa476, with the sixteen runs of this bench. Both levels reach the bar of 90% without
exclusions.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Main runs alone (lines, branches)
   * - top
     - 100% (1144 of 1144)
     - 97.9% (460 of 470)
     - 99.7%, 97.4%
   * - partition (``u_branch0``)
     - 100% (791 of 791)
     - 96.9% (311 of 321)
     - 99.5%, 96.0%

The whole sign-off runs of the third pass (partition run b11, top run t10, RTL of commit e8fff12)
give the same figures. Those of the fourth pass (partition run b13, top run t12, the same RTL) give
the figures of the design's own bench alone, which bind at a release: 99.5% of lines and 96.0% of
branches in the partition, 99.7% and 97.4% at the top. From the commit that declares the RTL freeze, ``make test`` runs the
coverage check on both levels with the bench checks, so CI fails if either level falls below the
bar.

The ten branch points left are all reachable, so none is excluded:

* The upper and lower limits of the residual (``pimc_branch``), of r, q and z
  (``pimc_branch_array``), of the Farrow difference d, and of the gain step and the gain
  (``pimc_branch_scalar``). They need a basis near full scale with taps or a gain far from their
  settled values, which no run has yet.
* The ``test_mode`` arm of the reset synchronizer, which the scan shift simulation will take.

Mutants
-------

The sign-off mutant draws (signoff 1.6d) were run on both levels from commit ad17d98, whose RTL is
that of commit 63fa476, with the function checks alone. The draws follow the expression text, and
their four survivors are those of the earlier draws on this RTL. The main runs are the top's twelve
and the partition's ten.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Main runs alone (all, control)
   * - top
     - 29 of 30 (96.7%, at least 85%)
     - 19 of 20 (95%, at least 70%)
     - 27 of 30 (90%), 19 of 20 (95%)
   * - partition
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 27 of 30 (90%), 17 of 20 (85%)

At a release only the main runs count, and both levels then pass, the top by one mutant over the 26
that the bar needs over all modules. Four of the top's 27 and two of its 19 are caught first by
``restart`` and ``banks``, so without these two main runs the top would have 23 of 30 and 17 of 20.
The partition's main runs catch its 27 and 17 without them. In the top's draws three mutants were
proved equivalent and two set aside by rule (one in each draw), and all five were replaced. In the
partition's draws one mutant of each was proved equivalent and replaced.

The sign-off command refuses ``--only`` together with ``--release``, because a release runs every
check, so the release bars were not applied to these checks alone. The main-run figures above are the
ones that the mutants check itself reports as binding at a release. A whole release run has not been
made.

The whole sign-off runs of the fourth pass (partition run b13, top run t12) gave the same main-run
figures: partition 90.0% of all draws and 85.0% in control, top 90.0% and 95.0%.

These survivors of the first draw are now caught:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Caught by
   * - top
     - ``reg_ack`` without its reset
     - the check of ``reg_ack`` right after ``reg_rst_n`` asserts (``reset_reg``)
   * - top
     - bit 7 of an SRAM address stuck at 0 in a bank of branch 3
     - ``banks``
   * - top
     - bit 3 of ``ADC_CTRL`` stuck at 0 at the ADC pin
     - ``restart``
   * - top
     - the window's bottom-kind select
     - ``window``, ``jitter``
   * - top
     - a bit of the exponent of the delay error normalization
     - ``small``
   * - top (control)
     - ``normal`` stuck at 1 at the error register
     - the noise on ``dout`` between strobes (``workload``)
   * - top (control)
     - the slot counter without its reset
     - ``restart``
   * - partition
     - the window's offset-0 select, an exponent bit of the gain power
     - ``window``, ``jitter``
   * - partition (control)
     - the live-field sampling edge
     - ``live``
   * - partition (control)
     - the window's bottom entry
     - ``jitter``

Four survivors remain. None changes an output, but the prover of the sign-off command did not
decide them within its time:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - top
     - the Farrow's lower limit compared with -32767 in place of -32768
     - the two compares differ only for -32768, which passes as -32768 either way
   * - top (control)
     - ``buffer_full`` of a bank never cleared after its write
     - the bank writes its newest word to its own address again in every cycle without a read,
       which leaves the SRAM content unchanged
   * - partition
     - bit 31 of the running average Pz stuck at 0
     - abs(z)^2 is at most 2^31, and Pz moves by the floor of a sixteenth of its distance to it,
       so Pz stays below 2^31
   * - partition (control)
     - the Farrow's Horner register also written in the final steps (slots 6 and 7)
     - the pre-add reloads it in slots 0 and 1, and a frame reaches slot 6 only through them

Three hand-made mutants also survive every run: ``age < count`` changed to ``<=`` in the window,
which changes no output and survives random and all-ones starts as well (see Start states); the
integrator hold test ``<= 0`` changed to ``< 0``, which changes no result; and a window cover of
D + 3 changed to D + 2, which no port sequence reaches.

The release draws of release 1.4 and the tests that answer them (the tail of ``banks``, and
``banks`` and ``jitter`` as main runs of the partition) are in the run record Mutant survivors of
release 1.4. Four of its survivors are proved equivalent by ``tests/mutants/prove.sh``.

Each mutant's run can be repeated from the sign-off output with ``mutants/runs/NUMBER.log.cmd``.
