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
  ``ctrl[0]`` as the ADC does.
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
     - equal to the model's word while ``res_valid`` is high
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
       specification's 25 dB because this run keeps the three-tap channel of the first plan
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
     - strobes 3 and 9 cycles early, 5, 7 and 12 cycles late, 1 early and 1 late, and missing
     - review 16, Frame kinds and refill

Every run starts with the power-on sequence below and judges nothing before it. The ten runs take
about 8 s together on the RTL, of which ``converge`` (73,000 cycles) takes 3.5 s, and their case
images about 320 kB.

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

Not checked
-----------

* ``res_data`` and ``res_branch`` while ``res_valid`` is low. The interface note now says that they
  hold the last word, but the bench does not check it yet. ``scan_out`` is not defined while
  ``scan_en`` is low.
* Internal timing within a frame, such as the slot in which an update is written, is seen only
  through the bit-exact residuals of the following frames.
* Gate-level simulation, coverage and the scan shift simulation have not been run.

Mutants
-------

The sign-off command's mutant draw was run on both levels on commit e8fff12. The partition's draw
passes. The top's catches 24 of 30 over all modules (80%, at least 85%) and passes the control draw.
These survivors need sharper tests:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
   * - top
     - ``reg_ack`` without its reset (``pimc_reg_front``)
   * - top
     - bit 7 of an SRAM address stuck at 0 in branch 3 (the runs write fewer than 128 words to some
       banks)
   * - top
     - bit 3 of the ADC control stuck at 0 at the ADC pin
   * - top
     - the window's bottom-kind select and the Farrow's lower saturation constant
   * - top
     - a tap-exponent bit in the source state
   * - top (control)
     - ``normal`` stuck at 1 in the residual select, ``buffer_full`` stuck at 0 in a bank, the slot
       counter without its reset
   * - partition
     - the window's offset select, the power average's top bit, a tap-exponent constant
   * - partition (control)
     - the Farrow's final-step select, the live-field sampling edge, the window fill

Three hand-made mutants also survive every run: ``age < count`` changed to ``<=`` in the window,
which shows only with a randomly filled SRAM and so only in gate simulation; the integrator hold
test ``<= 0`` changed to ``< 0``, which changes no result; and a window cover of D + 3 changed to
D + 2, which no port sequence reaches.
