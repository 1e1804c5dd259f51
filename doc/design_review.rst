Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and again later by
reading the plan against the requirements. Each row is a case that failed on the plan
as it then stood, the fix now in the specification, and the test or run that shows the fix. The bench
runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A source loaded with D = 240 right after reset reads ages up to 243 from banks with few or no
       writes. SRAM power-up content (X in simulation, random in gate simulation) enters the taps, gain
       and delay and never leaves.
     - high
     - Each bank counts its writes since reset, saturating at 256, and an unwritten age reads as zero.
       A source stays inactive until its bank holds D + 4 written samples.
     - bench run ``delay`` (loads of D = 240 and 16 right after reset); ``tests/start_state/run.sh``
       on the RTL and on the routed netlist of run b15 from zeros, ones and three random starts, all
       bit-exact to the model (see the verification plan, Start states)
   * - 2
     - The tap update divides by the basis power. After a clear P = 0, and an idle path gives a basis
       below one LSB, so one update drives the taps to full scale.
     - high
     - The update divides by max(P, P_min, delay-line energy) with a configured floor P_min, and a
       clear sets P to P_min.
     - bench run ``idle``
   * - 3
     - A clear that zeroes the taps and the gain leaves every gradient at zero, so nothing adapts. If
       the tap update leaves out g, the taps integrate open loop.
     - high
     - A clear sets g = 1 + 0j and the taps to zero. The tap update goes through the gain.
     - bench run ``converge`` and ``tests/branch/converge.py``, from a cleared state
   * - 4
     - The slot table needed each complex multiply to finish in one cycle, about 6.0 ns against 5.95 ns
       available at the slow corner.
     - high
     - Every multiply has two pipeline stages, the filter runs on gained taps recomputed once a
       frame, and the slot table keeps two spare slots.
     - placed slack of the partition at the slow corner in runs n2 (+0.02 ns) and b15 (0.00 ns), and
       b15's sign-off setup (+0.037 ns); the bit-exact residuals of every bench run, which differ from
       the model's as soon as an update lands after its source's next Farrow start
   * - 5
     - At D = 240 with mu near 1 a carry is dropped but mu wraps, so the delay sawtooths. The same
       happens at D = 16 with mu near 0.
     - medium
     - D and mu saturate as one number, and the loop integrator holds while clamped.
     - bench run ``delay``, true delays of 16.02 and 240.97 samples
   * - 6
     - A freeze, load or binding change written mid-frame splits the frame, and a binding or delay
       change leaves a window of wrong samples.
     - medium
     - ``cfg_param`` and ``cfg_load`` are taken only at slot 0. Binding and delay change only with a
       load, and a load starts a refill of four frames.
     - bench run ``slots``
   * - 7
     - The latency table left out the top's ``rx_data`` register, so branch 3 left at edge 8 with no
       margin.
     - medium
     - The ADC capture flops drive the partitions' ``rx_data`` directly. Branch 3 leaves at edge 7.
     - bench run ``workload``, ``FIGURE latency_cycles`` (7)
   * - 8
     - The ADC's 122 clock sinks along 1,000 um cannot share one leaf under the fanout limit of 8, and
       an ICG on the control flops adds 0.2 ns that a plain leaf does not.
     - medium
     - A balanced ADC sub-tree with about 16 leaves of at most 8 sinks, the ADC's ``clk`` pin at the
       same depth, and control flops held by an enable.
     - ``scripts/adc_clock_skew.tcl`` at both corners on the routed top of run t14 (0.032 ns slow,
       0.014 ns fast)
   * - 9
     - Without a full-adder cell a 16 x 16 multiplier is about 900 cells, so the partition may exceed
       18,000 cells even at K = 2.
     - medium
     - K is set at the first synthesis, and the planned size and outlines are corrected from the
       measured count, with no function cut or padded.
     - cell counts per unit of the first synthesis, in the run record First synthesis of the branch
       partition; K = 2
   * - 10
     - ``rst_n`` asserts one cycle after the main domain acknowledged a read, and ``reg_ack`` rises
       during the reset with cleared data.
     - medium
     - ``reg_ack`` rises only while the main domain is out of reset as seen in the ``reg_clk`` domain,
       and the read-data hold register is not cleared by ``rst_n``.
     - bench runs ``reset_main``, ``reset_reg`` and ``reset_both``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The register port is asynchronous to the frame, so a one-cycle ``cfg_load`` pulse lands in any
       slot, and the partition took it only at slot 0. In 17 of 18 alignments the load was lost after
       it had been acknowledged.
     - high
     - The partition sets a pending flag on the pulse and performs the load at the next slot 0. The
       ``LOAD`` write is acknowledged only after that, so ``cfg_param`` stays stable until then.
     - bench run ``slots``
   * - 12
     - With the integrator held whenever the delay is clamped, a loop that reached a limit with the
       integrator pointing outward stays there even after the error reverses.
     - medium
     - While clamped, only integrator updates that push further outward are blocked.
     - bench run ``delay``, true delays of 16.02 and 240.97 samples, then moved back into the range
   * - 13
     - P starts at P_min and decays there while a transmitter is quiet, so the first frames of a strong
       basis multiply the error by about -11, and the step also grows with abs(g)^2.
     - high
     - The step is divided by abs(g)^2 times the largest of P, P_min and the energy of the delay line.
     - bench runs ``idle`` and ``converge``
   * - 14
     - A main reset clears the main domain's handshake state while ``reg_req`` is still high after a
       completed read, so the request is served again and may complete the next access with the
       wrong data.
     - high
     - A done flag in the ``reg_clk`` domain, not cleared by ``rst_n``, withdraws the internal request
       and holds ``reg_ack`` until ``reg_req`` falls.
     - bench run ``reset_main``
   * - 15
     - ``reg_rst_n`` during a write clears the held address and data while the request is still in the
       main domain's synchronizer, so a wrong register can be written.
     - high
     - Held address, data and write enable are not reset by ``reg_rst_n``, and its minimum length
       covers the request's fall and the acknowledge's return.
     - bench run ``reset_reg``
   * - 16
     - The plan did not say what a resynchronization frame outputs, or whether windows and delay lines
       advance, so a model and an RTL could differ for every later frame.
     - medium
     - A resynchronization frame with a strobe gives ``rx`` with zero replicas, one without a strobe
       gives nothing, and a refill of four frames follows.
     - bench run ``resync``
   * - 17
     - The top's flow SDC gives the partitions' and the ADC's clock pins a larger hold uncertainty
       with ``set_clock_uncertainty -hold`` on those pins. A pin's uncertainty replaces the clock's on
       both sides, so the flow and the ECO timed setup into these pins with no uncertainty at all:
       the ECO read +0.300 ns at ``u_adc/ctrl[6]`` where sign-off, which reads the mode files, found
       -0.083 ns (run t8).
     - high
     - The flow SDC and the ECO's SDC give the setup uncertainty on those pins again (0.22 ns). The
       mode files, which sign-off reads, were not affected.
     - run t9 (ECO on the top with the fixed SDC)
   * - 18
     - The ADC's control pins have a window of about 1.3 ns at the pins between the sheet's 0.4 ns
       hold at the fast corner and its 4.7 ns setup at the slow corner. Hold repair put a 1 ns delay
       cell on a path shared with other loads, so one pin missed setup while another missed hold
       with no delay at all (run t8).
     - medium
     - The top's ECO tunes each control pin's path between both sides (flow/scripts/window.tcl):
       every buffer or delay cell on the path is tried in each size of the family, and a pin that
       shares its driver may get a buffer of its own.
     - the ADC interface check of run t9 (control pins +0.129 ns setup at slow, +0.117 ns hold at
       fast) and the sign-off slack check of run t10
   * - 19
     - Flat timing read the top's mode SDC with both levels' netlists, so the mean clock arrival that
       the top's port budgets count from took in the partitions' registers, which the tree clocks
       later than the top's (3.234 ns against 2.026 ns at slow, run t10 with the partition of run
       b8). Every budget of the top's ports moved by the difference, and the ports missed by up to
       0.39 ns against budgets that the top's sign-off never sets.
     - medium
     - The flat check first reads the top as sign-off does, with the partitions' timing views, and
       keeps the register that the SDC chose for each clock; the flat session gives the SDC that
       register as its reference pin (``port_reference``). The top's ports then keep the budgets
       of its sign-off, and both means stand in ``reference.rpt``.
     - flat timing of run t10 with the partition of run b8 (hold +0.171 ns at slow at the top's
       outputs); bad input ``broken_view``
   * - 20
     - Read with the reference pin given, the SDC measures no tree, and the flat session read both
       levels' SPEF twice with no timing update between. OpenSTA then added the second read to the
       first: the wire capacitance of ``u_branch0/slot[3]`` came out 0.19 pF against the SPEF's
       0.09 pF, and setup -4.445 ns.
     - high
     - The flat session reads the SDC first and the SPEF once after it.
     - flat timing of run t10 with the partition of run b8 (``report_net`` on that net read 0.09 pF
       with one read)
   * - 21
     - Flat timing read the kit's copy of the standard cell Liberty, while the flow, its ECO and
       sign-off read the copy of the flow's platform, which differs from it. Flat timing then read
       partition paths 0.3 ns slower than sign-off: -0.358 ns into ``u_array/slope_q[22]`` of run
       b8, where the platform's Liberty gives -0.059 ns, and a hold miss of 0.009 ns that sign-off
       does not have.
     - high
     - Flat timing reads the platform's standard cell Liberty, as the flow and sign-off do
       (``scripts/flat_timing/corner.tcl``).
     - flat timing of run t10 with the partition of run b8 (setup -0.078 ns, b8's own path; hold
       +0.051 ns)
   * - 22
     - The ECO repaired capacitance with ``repair_design``, which reads placement estimates there.
       Two drivers that the extracted wires put over their limits passed it: the input port
       ``tx_data[24]`` (644 fF, at most 600 fF) and a hold buffer (304 fF, at most 300 fF), both
       failed at sign-off (run t11).
     - medium
     - Before ``repair_design``, the ECO reads the violators of the extracted wires and gives each a
       buffer at its own location (``flow/scripts/cap_limit.tcl``).
     - run t12, sign-off electrical check of the top
   * - 23
     - The last ECO pass sizes to a margin and then routes again, and the route can take the margin
       back: after the sixth partition pass a clock gate's enable read +0.0025 ns in the ECO's own
       timing and -0.005 ns at sign-off (run b12); after the second top pass ``u_adc/ctrl[2]``
       read -0.003 ns (run t11).
     - medium
     - A seventh partition pass and a third top pass, each sizing with the margin again on the
       previous pass's extraction.
     - runs b13 and t12, sign-off slack checks
   * - 24
     - Yosys's ``synth`` command maps the logic once to generic gates (``abc -fast``) before the flow
       maps it to the Liberty, and that pass rebuilt the flow's Kogge-Stone adders as chains of
       about 30 NAND gates, which the Liberty mapping kept. The filter array's 40-bit adders, the
       gain update and the Farrow lanes missed at placement by up to 0.93 ns on 858 endpoints
       (run b5), and closed only after the clock tree by useful skew and six or seven ECO passes.
     - medium
     - The partition synthesizes with ``SYNTH_ARGS = -noabc`` (8% more cells), and the placement
       step repairs setup after its ``repair_design`` (``flow/scripts/place_repair.tcl``), taking
       out the rebuffer chains that setup repair strings on side paths (run p3: 50 in a row, 1.1 ns
       once legalized).
     - runs n1, n2 (placed slack +0.02 ns) and b15, in the run record Placed timing of the
       partition: synthesis and repair at placement
   * - 25
     - The top's tree balanced the partitions' ``clk`` pins with its own registers, while the
       partitions' registers sit about 2 ns (slow) inside those pins, so the top launched into and
       captured from the partitions about 1.3 ns before their reference: the partition budget check
       failed in 36 of 96 lines, by up to 1.428 ns (setup, ``u_branch3/rb_data[21]``) and 0.347 ns
       (hold, ``u_branch0/scan_in[3]``) on t18 with b18's views. The budgets' hold side was zero,
       which no tree meets at every port register.
     - high
     - The top's tree gives the partitions' ``clk`` pins the clock port's net and delays the rest of
       the top behind ``clk_core`` until its mean register arrival meets the partitions' reference
       (``flow/pimc/clock_align.tcl``); the partition's ports give 0.15 ns on the hold side; the
       top's ECO times the partitions' outputs at their outside share (``flow/scripts/eco_budgets.tcl``).
     - trial t19a (36 to 2 of 96 lines before the ECO, all 96 after it); run t21 (one line of 96
       over, setup -0.060 ns at ``u_branch3/rb_data[31]``, before the ECO's budget step); the
       budget check of runs t22 and t23 in ``make signoff``: 96 of 96 lines pass
   * - 26
     - The ECO repaired slew only in its first pass and from placement estimates there, so a clock
       gate's enable driven 790 um by an ``o21ai_1`` (2.88 ns against 2.51 ns) stayed through every
       pass (run b20); and the antenna repair's own global route marked guides congested, which
       the detailed router refused (``DRT-0352``, run t19).
     - medium
     - Every pass buffers, at the driver, each net over its slew or capacitance limit on the
       extracted wires (``limit_repair``), and keeps congested guides as plain guides before each
       detailed route, which must still end with no violations.
     - run b21 (one ECO pass, that net buffered, judge clean) and trial t19x (routed past the
       antenna repair of t19)
   * - 27
     - Each transmit input runs about 2.05 mm on Metal3 through the channel between the partitions,
       which has no rows, so nothing can buffer it, and its driver is the specification's
       ``sg13g2_buf_2`` (at most 600 fF). At minimum spacing the coupling alone spread the 35
       nets' loads from 259 to 607 fF, and sign-off found ``tx_data[23]`` at 614.6 fF (run t24),
       which six ECO passes did not mend.
     - high
     - The transmit input nets are routed at twice the minimum spacing
       (``flow/pimc/global_route_pre.tcl``).
     - runs t25 (172 to 290 fF) and t26 (175 to 309 fF), electrical items of sign-off pass
   * - 28
     - The top's flow sorted edge ports, the ADC's interface registers and the tree builder's clock
       nets with ``lsort`` on database handles, which hold addresses, so a rebuild of the same
       commit gave another pin order (t22, t23) or hung two capture flops on other ADC clock leaves
       (t25, t26), and the record could not be repeated.
     - medium
     - Every such list is sorted by name (commits db49eed and 5f39b45).
     - runs t24 to t26 (same floorplan and placement, sha256 1e1a84d9 and d3a30abf) and t27 (the
       clock tree and routed database of t25, sha256 40ea4d1a and 1ed974cd)
   * - 29
     - The hand-off's SDC files sourced the sign-off command's helper by an absolute path and the
       partition's common file by a relative one, so a chip session stopped at their first line. The
       top's Liberty held ``write_timing_model``'s clock tree paths, which belong to no register, and
       read in a chip wrapper it missed hold by 2.250 ns at slow (run t26). Its setup and hold values
       carry no derates, which a chip's derates do not reach.
     - high
     - The hand-off writes a stand-alone SDC per level, mode and corner, timing models per mode and
       corner with the reference register's arrival as clock tree paths and derated input checks,
       and a wrapper SDC for each model (``scripts/handoff/generate.sh``).
     - read-back of t28 with b28: SDC within 0.0 ps of the sign-off's reading, models within 3.1 ps
       (partition) and 16.7 ps (top) of the netlists, least wrapper slack +0.065 ns at the top
   * - 30
     - The sign-off feeds the top's supply straps over their whole length, and the drop along them
       was a hand estimate (about 1.0%).
     - medium
     - ``scripts/strap_drop/run.sh`` solves the grid with the straps fed only at their west and east
       ends, in ``make signoff``.
     - run t28: 0.809% on ``VDD`` and 0.833% on ``VSS``, against 1.5%
