Release notes
=============

A release of Albula-PIMC is one commit of this repository together with the layouts of one partition
run (``pimc_branch``) and one top run (``pimc``). A release is signed off when ``signoff run
--release`` gives ``SIGNOFF PASS`` at both levels on those layouts and every project script passes
on the same databases. Runs are named as in the run table (Runs), and every figure below names the
run that made it. The newest release comes first.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts
     - ``signoff run --release``
     - Hand-off read-back
     - Signed off
   * - 1.7
     - aad1d9f (release 1.6 with the residual serializer mended, the top laid out again)
     - b37 with its ``at_limit`` variant e12, t37
     - ``SIGNOFF PASS`` on both ``at_limit`` configurations (31 and 31 checks)
     - 30 of 30 steps
     - yes
   * - 1.6
     - 17f6a98 (release 1.5 with the ECO ``at_limit``)
     - b36, t36 and their ``at_limit`` variants of run e11
     - ``SIGNOFF PASS`` on both ``at_limit`` configurations (31 and 32 checks)
     - 30 of 30 steps
     - yes
   * - 1.5
     - efb9c30 (design and flow of 775523e)
     - b36, t36
     - ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - 30 of 30 steps
     - yes
   * - 1.4
     - b1d466d (design and flow of cbfb1e2)
     - b31, t31
     - ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - 30 of 30 steps
     - yes
   * - 1.3
     - b4e8a8f
     - b28, t28
     - ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - 30 of 30 steps
     - yes
   * - 1.2
     - eeb66bf
     - b26, t26
     - ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - 18 of 18 steps
     - yes
   * - 1.1
     - 392abfe
     - b22, t22
     - ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - 18 of 18 steps
     - yes, but a rebuild did not repeat its top
   * - 1.0
     - 16f816e
     - b18, t18
     - ``SIGNOFF PASS`` at both levels (30 and 31 checks)
     - 14 of 18 steps
     - no, the partition budget check failed in 36 of 96 lines

The main figures of each release, from the sign-off command unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (b18, t18)
     - 1.1 (b22, t22)
     - 1.2 (b26, t26)
     - 1.3 (b28, t28)
     - 1.4 (b31, t31)
     - 1.5 (b36, t36)
     - 1.7 (e12, t37)
   * - partition setup, slow / hold, fast (ns)
     - +0.032 / +0.041
     - +0.030 / +0.037
     - +0.030 / +0.037
     - +0.030 / +0.037
     - +0.033 / +0.047
     - +0.061 / +0.049
     - +0.061 / +0.049
   * - top setup, slow / hold, fast (ns)
     - +0.049 / +0.055
     - +0.132 / +0.059
     - +0.129 / +0.051
     - +0.122 / +0.060
     - +0.135 / +0.039
     - +0.064 / +0.063
     - +0.105 / +0.059
   * - partition logic cells
     - 75,857
     - 75,857
     - 75,857
     - 75,857
     - 58,983
     - 58,983
     - 58,813 (the patched synthesis)
   * - top logic cells
     - 34,706
     - 34,706
     - 34,706
     - 34,706
     - 40,254
     - 40,254
     - 40,185
   * - partition outline (um)
     - 1876.80 x 1251.18
     - 1876.80 x 1251.18
     - 1876.80 x 1251.18
     - 1876.80 x 1251.18
     - 1769.28 x 1179.36
     - 1780.32 x 1186.92
     - 1780.32 x 1186.92
   * - top outline (um)
     - 5171.04 x 2585.52
     - 5171.04 x 2585.52
     - 5171.04 x 2585.52
     - 5171.04 x 2585.52
     - 4883.76 x 2441.88
     - 4914.00 x 2457.00
     - 4914.00 x 2457.00
   * - partition power at the workload, typical (mW)
     - not given
     - not given
     - 85.11
     - 85.11
     - 62.55
     - 62.67
     - 62.67
   * - top power at the workload, typical (mW)
     - not given
     - not given
     - not given
     - 404.22
     - 315.22
     - 315.79
     - 314.86
   * - placed slack, partition / top (ns, flow report)
     - -0.11 / -0.43 (t17)
     - -0.11 / -0.47
     - -0.11 / -0.95
     - -0.11 / -0.95
     - -0.03 / +0.21
     - -0.21 / +0.14
     - -0.30 / +0.42
   * - ECO passes to clean, partition / top
     - 1 / 1 (on t17's routed top)
     - 1 / 3
     - 1 / 3
     - 1 / 2
     - 2 / 2
     - 2 / 1
     - 2 / 1
   * - partition budget lines within their share
     - 60 of 96
     - 96 of 96
     - 96 of 96
     - 96 of 96
     - 96 of 96
     - 96 of 96
     - 96 of 96

After release 1.7
-----------------

Main after release 1.7 adds antenna diodes to both levels (runs b38, e13, t38,
``runs/antenna.rst``). Release 1.7's GDS broke the antenna rule at the hardened blocks' edges, on
one partition net at an SRAM's address pin and on 69 top nets at the partitions' inputs, which the
flow's ``check_antennas`` and the sign-off command's antenna check passed, since the SRAMs' LEF and
the blocks' abstracts hold no gate or wire figures. An ``sg13g2_antennanp`` now stands beside each
input of the SRAMs, partitions and ADC and beside each gate that they drive, and
``scripts/antenna/run.sh`` checks each GDS layer by layer under a ``tool:`` row of the pending list.
The three configurations of ``make signoff`` give ``SIGNOFF PASS``: partition +0.018 / +0.048 ns,
62.691 mW; top +0.211 / +0.061 ns, 314.93 mW. No release was cut.

The documents changed as follows.
Main after release 1.7 changes documents only. The specification's convergence conditions name
their basis (complex white Gaussian noise through a 129-tap Kaiser-windowed sinc low-pass, beta 8,
6 dB down at +-0.293 of the sample rate) and complex gain, and cover true delays from 16 to 240.5
with D at the nearest integer. The limit for any noise realization of them is 24.5 dB, 0.45 dB
below the lowest realization measured (run c3: 24.95 dB at 84.54; 6000 realizations at each of
100.55 and 215.55 with a mean of 26.32 dB and a standard deviation of 0.40 dB). True delays from
240.5 to 241 are stated apart, where the acquisition slip leaves 0.25% of realizations at 240.97
below 24.5 dB (run c3). An echo more than half a sample below the lower limit runs the delay to
the upper limit until a load (run c3). A basis that is flat up to +-0.293 has more power near the
band edge and is outside the conditions (run c2: 24.74 to 27.60 dB over 420 realizations).

Release 1.7
-----------

Release 1.7 is commit aad1d9f, release 1.6 with the top's residual serializer mended and the top
laid out again (t37), with the sign-off record of f19a451. With ADC strobes exactly 4 cycles apart, the serializer lost branch 3's word of the first
frame, because it sent nothing in the cycle in which the next frame's residuals reached the
collection registers. It now sends whenever a sequence is under way, and a new frame still
restarts at branch 0. The ``resync`` case holds strobes 4 to 20 cycles apart and fails on the RTL
before the mend.

- The partition is release 1.6's: b37 repeats b36 exactly, and its ``at_limit`` variant e12 gives
  every figure of release 1.6's record again.
- The top's ECO stage reads the ``at_limit`` partition's views and GDS, so the top needs no ECO of
  its own. ``eco/at_limit/top.py`` (``make top-at-limit`` at 17f6a98) stays in the tree outside
  the build. ``signoff/pimc_at_limit.toml`` judges the top's eco variant and has no ``[frozen]``
  table.
- Top setup +0.105 ns and hold +0.059 ns, 314.86 mW. The top's synthesis has 49,377 cells against
  t36's 80,894. Nearly all of the difference is in ABC's buffers, which the floorplan removes, and
  the logic cells are 40,185 against 40,254.
- The specification gives the convergence worst case as measured in run c1, the clipping of the
  mixer and decimator inside the unit circle, and six facts that it left to the reader.
- ``make signoff`` of aad1d9f passes its 18 checks on the build. Its lanes now run the top's
  sign-off after the partition's ``at_limit`` run, whose report the top's DRC, LVS and power read.
- The runs are in the run record of release 1.7.

Release 1.6
-----------

Release 1.6 is release 1.5 with the metal-only ECO ``at_limit`` of the partition, which adds
readback bit 30 (``eco/README.rst``). The RTL and test change is a set of patches that make applies
to a copy, and the physical change moves the inputs of 25 spare cells of five clusters from their
ties and routes 55 nets on Metal2 and Metal3 with every other wire held. Release 1.5's RTL, flow
and layouts are unchanged, and its configurations still pass on the same build (run e10). The
floorplan check takes a list of used spares, and the hand-off a changed set of folders and a
line in its manifest, which leave release 1.5's runs as they were.

- ``[frozen]`` of the partition against release 1.5's final database: no cell added, removed,
  moved or resized, base layers, placement, clock tree, ports, pins, pin order and outline kept,
  every layer from Via3 up unchanged, 55 nets rerouted. The top's layout is release 1.5's on every
  layer.
- Partition setup +0.061 ns and hold +0.049 ns, the release's paths; the new cone into
  ``rb_data[30]`` has +0.503 ns of setup and +0.435 ns of hold. The partition draws 62.671 mW.
- The flag is tested on the patched RTL and on the ECO netlists of both levels, and the same
  benches fail on release 1.5.
- ``make signoff`` was run on the build of release 1.5, not from a clean checkout.
- The runs e1 to e11, their faults and fixes are in the run record of release 1.6.

Release 1.5
-----------

Release 1.5 is commit efb9c30, with the design and flow of 775523e and the layouts of b36 and t36,
the clean-checkout ``make -j2 signoff`` of 775523e at 8 threads. It adds spare clusters at both
levels for metal-only changes (integration notes, section Spare cells), with the spare flops
clocked through a clock gate whose enable is tied low, and answers the findings of release 1.4:
the surviving mutants, the flat timing test's miss, the ECO's budget step at the fast corner and
the length of the README.

- The outlines grow with the clusters: the partition to 1780.32 x 1186.92 um (52.7% at the
  floorplan), the top to 4914.00 x 2457.00 um. Every standard cell lies within 149.0 um of a
  cluster in the partition and 143.8 um at the top.
- The partition draws 62.67 mW. With the spare flops on the main tree (b34) it drew 64.40 mW.
- Every pass of the partition's ECO sizes with the setup margin of 0.05 ns, and the partition was
  clean in two passes, the top in one.
- ``signoff run --release`` gives ``SIGNOFF PASS`` at both levels (30 and 31 checks) after the
  record was renewed from b36 and t36 (efb9c30).
- The trial and candidate runs b32 to b35, the faults that they found and their fixes are in the
  run record of release 1.5.

The targets of release 1.5, with the figures of b36 and t36 from ``signoff run`` on their eco
variants and from the project's own checks on their final databases:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - spare clusters, partition
     - about 1% of logic area, every cell within 150 um
     - 64 grid and 2 gap clusters (12,231 um2 with the clock gate, 1.4%), farthest cell 149.0 um
     - b36, floorplan check
   * - spare clusters, top
     - every cell of the centre column within 150 um
     - 68 grid and 4 gap clusters, farthest cell 143.8 um
     - t36, floorplan check
   * - partition die
     - at most 2,150,000 um2, 53%
     - 1780.32 x 1186.92 um (2,113,097 um2), 52.7% with the spares
     - b36
   * - top die
     - at most 12,300,000 um2, channels at most 40 um
     - 4914.00 x 2457.00 um (12,073,698 um2), channels 37.80 um
     - t36
   * - partition power at the workload, typical
     - at most 64 mW
     - 62.67 mW (clock network 22.45 mW)
     - b36
   * - ECO passes to clean
     - at most 2 each level
     - partition 2, top 1
     - b36, t36
   * - main clock
     - slack not negative
     - partition setup +0.061 ns, hold +0.049 ns; top +0.064 ns, +0.063 ns
     - b36, t36
   * - logic cells
     - partition at most 64,000, spares left out
     - 58,983; top 40,254
     - b36, t36
   * - function
     - bench and cases of 1.4 all pass, model bit-exact
     - pass at both levels, 18 cycles, latency 7, 32.4 dB
     - b36, t36
   * - coverage, main runs alone
     - 90% lines and branches
     - partition 99.5% and 97.1%, top 99.7% and 98.3%
     - b36, t36
   * - mutants, main runs alone
     - 85% of 30, 70% of 20 in control
     - 93.3% and 100% at both levels; the four survivors are proved equivalent
     - b36, t36, ``tests/mutants/prove.sh``
   * - own-check-tests
     - every case passes
     - every case passes, 29 expectations in six scripts, none missed
     - b36, t36, ``make own-check-tests``
   * - sign-off
     - ``SIGNOFF PASS`` both levels, ``--release``
     - ``SIGNOFF PASS``, 30 and 31 checks
     - b36, t36

Release 1.4
-----------

Release 1.4 makes the partition smaller and lower in power and gives the top positive slack at
placement. It is commit b1d466d, whose design and flow files are those of cbfb1e2, with the layouts
of runs b31 (partition) and t31 (top). One ``make -j2 signoff`` at the default of 12 threads in a
fresh clone of cbfb1e2 with an empty build folder rebuilt both levels from synthesis to GDS with
their ECO stages in 2 hours 15 minutes. The partition's sign-off passed every check but the record,
whose figures this release moves, and the top's failed only on the record and on the partition's
report (its level check). ``signoff run --record`` on the same databases renewed
``runs/signoff.csv`` (b1d466d), and ``signoff run --release`` then gave ``SIGNOFF PASS`` at both
levels (30 and 31 checks). Every project script passed on the same databases, and
``make handoff-run`` on that build wrote and read back every hand-off view (30 of 30 steps). The
design is signed off.

The release had these targets:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 (b26, t26)
     - Target
     - 1.4 (b31, t31)
   * - partition logic cells (sign-off)
     - 75,857
     - at most 64,000
     - 58,983
   * - partition power at the workload, typical (sign-off)
     - 85.11 mW, of which the clock network 33.81 mW (39.7%)
     - at most 72 mW
     - 62.55 mW, of which the clock network 22.98 mW (36.7%)
   * - top placed slack, slow
     - -0.95 ns
     - within 0.36 ns of met
     - +0.21 ns, TNS 0 (flow report)
   * - ECO passes to clean, each level
     - 1 and 3
     - at most 2
     - 2 and 2
   * - function
     - locked bench and cases
     - unchanged, model bit-exact, cancellation figures not lower
     - locked bench and cases pass at both levels, 32.4 dB at the top as before, residual period 18
       and latency 7 as before
   * - sign-off
     - ``SIGNOFF PASS`` at both levels
     - ``SIGNOFF PASS`` at both levels, ``--release``
     - ``SIGNOFF PASS`` at both levels with ``--release``

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The causes and trials behind each change are recorded in Area and power of the partition, first
measurements (runs a1 to a10), in The top's cube stage at placement (branch basis-timing) and in
Release 1.4: the partition's area and power, and the top's margin (runs s1, u1 to u3, b29, b30,
t30).

* Partition RTL. The products in the filter array and the Farrow lanes are narrower, one step
  normalization serves both sources, the delay lines hold TAPS - 1 entries, and the SRAMs' read
  enable is low while deselected. 32 more clock gates sit on the array's partials, tail results and
  gradients, the scalar block's results, the Farrow coefficients, Horner registers and replicas,
  the banks' write buffers, counts and read capture, and the delay loop's stages. Every change was
  run on the locked vectors and on vectors of four more seeds, and the arithmetic ones against
  their previous version on random inputs.
* Partition synthesis. The modules above 3,500 NAND2 equivalents are kept and the rest flattened
  into them, without yosys's generic ABC pass (which maps adders as ripple carries) and with yosys's
  own Brent-Kung carry map. The outline is sized from the new area, 1769.28 x 1179.36 um at 52.7%
  (b31).
* Top. The cube stage forms its low-part carry a stage earlier and adds in carry-select form (same
  latency, proven equal by a SAT miter), and the top is synthesized without the generic ABC pass
  too. Its outline follows the partition's, 4883.76 x 2441.88 um (t31).
* The top's ECO holds the partitions' inputs that come within 0.15 ns of their outside share as
  well as their outputs (f27bbeb), and the partition's tree gets the clock fanout split that the
  top had (cbfb1e2).

Two clean-checkout runs came before the release run. b29 (46df45a) stopped with ``EST-0104`` in a
hook after the partition's global route, which 375a3e8 takes out. b30 and t30 (375a3e8) failed
sign-off. b30 had one clock buffer over the fanout limit (``clkbuf_0_u_scalar/correlation_clock``,
16 loads against at most 8), and in t30 the partition budget check had 1 line over
(``u_branch0/scan_in[1]``). The two fixes are f27bbeb and cbfb1e2 above.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6298a94, from which every run of release 1.4 was built. It merges the
partition's area and power changes (1e1be0b), whose reasons are the measurements in Area and power
of the partition, first measurements, and the top's cube stage (4552031), whose reason is the placed
timing report of t28 (The top's cube stage at placement). A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its commit. Releases 1.0 to 1.3 were built from
RTL frozen at commit e8fff12.

Results
~~~~~~~

Figures are from the sign-off command on runs b31 and t31 (the clean-checkout ``make signoff`` of
commit cbfb1e2, the layouts of release 1.4) unless the run column names a script or another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - main clock, partition
     - 7.2338 ns at slow, OCV 5%
     - setup +0.033 ns, hold +0.047 ns (fast)
     - b31
   * - main clock, top
     - 7.2338 ns at slow, OCV 5%
     - setup +0.135 ns, hold +0.039 ns (fast)
     - t31
   * - slack before the ECO
     - the ECO cleans up
     - partition two passes, -0.564 then +0.030 ns; top two passes, -0.377 then +0.129 ns (judge)
     - b31, t31, ``flow/scripts/eco_judge.sh``
   * - placed slack, partition
     - within about 0.36 ns (5%)
     - -0.03 ns
     - b31, flow report
   * - placed slack, top
     - within about 0.36 ns (5%)
     - +0.21 ns
     - t31, flow report (t28: -0.95 ns)
   * - residual period
     - at most 18 cycles
     - 18 cycles
     - bench ``workload``
   * - latency, ADC pins to east edge
     - at most 8 edges
     - 7 edges
     - bench ``workload``
   * - cancellation (specification, K = 2)
     - at least 25 dB
     - 27.3 dB in the worst of the specification's four cases (model); the RTL of 6298a94 is
       bit-exact to the model on the locked vectors and four more seeds
     - ``tests/branch/converge.py`` (e8fff12), Area and power of the partition, first measurements
   * - cancellation at the top, narrowed transmit data
     - at least 29 dB (bench)
     - 32.4 dB worst branch
     - bench ``converge``, t31
   * - coverage, lines and branches
     - 90%
     - partition 100% and 96.8%, top 100% and 97.8%; by the main runs alone (release) partition
       99.5% and 95.5%, top 99.7% and 97.2%
     - b31, t31
   * - mutants
     - 85% of 30, 70% of 20 in control
     - partition 93.3% and 95.0%, top 90.0% and 95.0%; by the main runs alone (release) partition
       90.0% and 85.0%, top 86.7% and 95.0%
     - b31, t31
   * - partition size
     - 80,000 cells planned, 120,000 allowed
     - 58,983 logic cells
     - b31
   * - top size
     - 32,000 cells planned, 48,000 allowed
     - 40,254 logic cells
     - t31
   * - partition power at the workload
     - 
     - 62.55 mW at typical, clock network 22.98 mW
     - b31
   * - top power at the workload
     - 
     - 315.22 mW at typical, the four partitions included
     - t31
   * - partition outline
     - 3:2 at 53%, die at most 2,350,000 um2
     - 1769.28 x 1179.36 um (2,086,618 um2), 52.7% at floorplan
     - b31, ``scripts/check_floorplan_branch.tcl``
   * - top outline
     - 2:1, channels at most 40 um, die at most 13,400,000 um2
     - 4883.76 x 2441.88 um (11,925,556 um2), 37.80 um channels
     - t31, ``scripts/check_floorplan_top.tcl``
   * - DRC, LVS
     - clean
     - clean at both levels
     - b31, t31
   * - antennas
     - clean
     - the flow's and the sign-off command's checks clean at both levels; neither sees the nets at
       the hardened blocks' edges, and the GDS was not checked layer by layer (release 1.7's broke
       the rule there, ``runs/antenna.rst``)
     - b31, t31
   * - electrical (slew, capacitance, fanout)
     - Liberty and SDC limits
     - pass at both levels
     - b31, t31 (b30: one clock buffer over the fanout limit)
   * - static IR drop
     - 1.5% per level
     - partition 0.223%, top 0.128%
     - b31, t31
   * - static drop along the top's straps, fed at their ends
     - 1.5% per level
     - 0.719% ``VDD``, 0.701% ``VSS``
     - t31, ``scripts/strap_drop/run.sh``
   * - ADC clock skew
     - at most 0.5 ns
     - 0.039 ns slow, 0.016 ns fast
     - t31, ``scripts/adc_clock_skew.tcl``
   * - ADC interface at 65%
     - slack not negative
     - control setup +0.129 ns (slow), hold +0.067 ns (fast), and +0.025 ns and +0.006 ns before
       the ECO; data setup +1.624 ns (slow), hold +1.182 ns (fast)
     - t31, ``scripts/adc_clock_skew.tcl``
   * - AVDD static drop
     - at most 2%
     - 0.121% at each pin, strap current density 16% of the DC limit
     - t31, ``scripts/avdd_drop.tcl``
   * - scan shift through every chain
     - every chain as stitched
     - pass at both levels
     - b31, t31 with b31, ``scripts/scan_shift/run.sh``
   * - flat timing across both levels
     - slack not negative
     - setup +0.029 ns (``func``, slow), hold +0.042 ns (fast); ``shift`` passes
     - t31 with b31, ``scripts/flat_timing/run.sh``
   * - start states
     - outputs equal from any start
     - RTL and routed netlist equal to the model from zeros, ones and three random starts
     - b31, ``tests/start_state/run.sh``
   * - partition budgets at the top
     - within the 60% outside share, 0.15 ns hold share
     - 96 of 96 lines; setup at least +0.176 ns (``u_branch0/scan_in[1]``, slow), hold at least
       +0.130 ns (``u_branch1/cfg_param[4]``, fast)
     - t31 with b31, ``scripts/budgets/run.sh`` (t30: 1 line over)

Closed and open at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed, with the figures of b31 and t31:

* Both levels are routed to GDS at full size, the partition in an outline re-derived from its new
  cell area at the specification's 53% (1769.28 x 1179.36 um) and the top in the outline that
  follows from it with channels of at most 40 um (4883.76 x 2441.88 um). One clean-checkout
  ``make signoff`` (runs b31, t31) passes every sign-off check but the record, and every project
  script, and ``--release`` passes at both levels after the record was renewed from that run.
* Area and power. The partition holds 58,983 logic cells and takes 62.55 mW at the workload (b31),
  against 75,857 and 85.11 mW in release 1.2 (b26).
* The top places at +0.21 ns (t31), and each level's ECO is judged clean after two passes.
* The ECO's budget step holds the partitions' outputs and, where they come within 0.15 ns of their
  outside share, their inputs at the slow corner, so the partition budget check passes in all 96
  lines (t31).
* The flow repeats at a fixed thread count. The placed partitions of b30 and b31 are the same file
  byte for byte. ``make`` defaults to the 12 threads of the runs of record.
* The hand-off stands alone. Its SDC reads no other file and matches the sign-off's own reading,
  and its timing models read correctly in a chip wrapper, as recorded in Hand-off views that read
  alone (runs b28, t28).
* CI starts from an empty build folder and passes 10 of 10 checks in 21.2 minutes (dry run of
  cbfb1e2, whose files are those of release 1.4 but for documents and the record, beside the
  release runs).

Open:

* The partition's repair after global routing can string rebuffer cells in series (11 in chains of
  four or more in s1). A hook that bypassed them and repaired again stopped with ``EST-0104`` in s1
  and b29 and was taken out. The ECO bypasses chains in its own passes. The top's step is as it
  was.
* The ECO's budget step holds the partitions' inputs and outputs at the slow corner only. The fast
  corner is held by the budget check alone.
* The hand-off's timing models take their input checks from the netlist at the operating point of
  their wrapper SDC, as scalars. In the wrappers the resets carry no timing (Integration notes,
  section Hand-off views).
* The drop along the top's straps (``scripts/strap_drop/run.sh``) takes the strap ends as ideal
  sources and each partition copy as one current sink over its pins.
* ``make own-check-tests`` on b31 and t31 misses one case. The flat timing check rejects the SPEF
  with three nets dropped, but reports 34 drivers without full parasitics (the 12 expected and 22
  partly annotated) where the test expects exactly 12 (Release 1.4: the partition's area and power,
  and the top's margin, section The release run (b31, t31)).
* Seven mutants (three of the partition, four of the top) survive the locked bench. The bench is
  locked in this release, and they are listed with the mutant in the same record, section Coverage
  and mutants.

The records of this release are Release 1.4: the partition's area and power, and the top's margin,
Area and power of the partition, first measurements, and The top's cube stage at placement. Those
of the releases before are Hand-off views that read alone and Closure toward sign-off (runs b17 to
b23, t16 to t23). The run table is Runs.

Build and commands
~~~~~~~~~~~~~~~~~~

The project needs the tools of this machine kind: OpenROAD and OpenROAD-flow-scripts, Yosys with
``read_slang``, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, the IHP SG13G2 kit and
the sign-off command ``signoff``.

``make -j2 signoff ORFS="make -j1 --no-print-directory -f $FLOW_HOME/Makefile"`` rebuilds both
levels from synthesis and runs every check at the default of 12 threads (b31 and t31 took 2 hours
15 minutes). ``-j2`` runs the top's flow beside the partition's ECO, and the ``ORFS`` setting keeps
each flow call to one job. The results repeat exactly only at a fixed thread count. ``make test``
(the command that CI calls) passed all 10 checks in 21.2 minutes from an empty ``build/``, in a dry
run of commit cbfb1e2 in a fresh clone with an empty home, beside the release's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does at release 1.4
   * - ``make test``
     - unit benches, the four-state check and ``signoff run --only
       lock,design,bench,coverage,mutants`` on both levels, held to 4 processors, beside the
       partition through placement on 6 threads, which is followed by the floorplan check and
       ``signoff run --early`` on both levels
   * - ``make branch-place``, ``make top-place``
     - a level through detailed placement, each stage redone only when the content of its inputs
       changed
   * - ``make branch-final``, ``make top-final``
     - a level to GDS
   * - ``make branch-views``, ``make top-views``
     - abstract LEF, netlist, Liberty for slow, typical and fast (each corner in a session of its
       own), SPEF and SDC, and for the top also its GDS
   * - ``make signoff``
     - both levels to GDS with their views and through the ECO stage, then ``signoff run`` on each
       level's eco variant and the project's own scripts on the eco databases
   * - ``make branch-eco``, ``make top-eco``
     - the ECO stage on a routed level (``flow/scripts/eco.tcl``), in passes, written as the flow
       variant ``eco`` with its views
   * - ``make handoff``
     - every view of both levels and the ADC's from the eco variant in ``build/handoff/`` (GDS,
       abstract LEF, netlist, SPEF per corner, the partition's views of the top's sign-off), and,
       written from them, a stand-alone SDC, a timing model and the model's wrapper SDC for each
       level, mode and corner, with a ``MANIFEST`` of sizes, checksums, commit and ``RUN_NAME``.
       Each view is read back by OpenROAD, OpenSTA or KLayout, the SDC against the sign-off's own
       reading and the models against the netlists (30 steps).
   * - ``make handoff-run``, ``make handoff-tests``
     - the same as ``make handoff`` for an existing build, and bad views fed to the read-back
   * - ``make own-check-tests``
     - the bad-input runs of the scan shift, flat timing, start state, partition budget and strap
       drop scripts

The repository holds:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface note, verification plan, design review table, integration notes and
       these release notes
   * - ``rtl/``
     - SystemVerilog of both levels, one module per file, and the ADC's port stub
   * - ``model/``
     - bit-exact reference model, and the generator of the test cases in ``tests/cases/``
   * - ``tb/``
     - top-level testbench and the ADC's simulation model
   * - ``tests/``
     - unit benches of the partition and the basis generator, the four-state check, view checks
   * - ``views/adc/``
     - the ADC's LEF and Liberty, written from its pin sheet
   * - ``constraints/``
     - SDC of both levels by mode (``func``, ``shift``) and for the flow
   * - ``flow/``
     - OpenROAD-flow-scripts configuration and hooks of both levels
   * - ``scripts/``
     - the project's own checks (floorplan, ADC clock skew, AVDD drop, drop along the top's straps,
       scan shift, flat timing, partition budgets), the hand-off collection, generation and
       read-back, and the integration figures
   * - ``signoff/``
     - sign-off configurations, locked limits and the pending list
   * - ``runs/``
     - run table, run records and layout pictures

``runs/img/pimc_routed.png`` shows the routed top of t31.

Release 1.3
-----------

Release 1.3 is commit b4e8a8f with the layouts of runs b28 (partition) and t28 (top). One ``make -j2
signoff`` at the default of 12 threads in a fresh clone of b4e8a8f with an empty build folder
rebuilt both levels from synthesis to GDS with their ECO stages and gave ``SIGNOFF PASS`` at both
levels, and every project script passed on the same databases (2 hours 34 minutes, beside other
runs). ``make handoff`` on that build wrote and read back every hand-off view (30 of 30 steps), and
``make handoff-tests`` rejected all 14 bad views. ``signoff run --release`` on b28 and t28 gave
``SIGNOFF PASS`` at both levels (partition 30 checks, top 31). The release stays buildable from its
commit.

* Partition b28. Setup +0.030 ns, hold +0.037 ns, 75,857 logic cells, die 2,348,215 um2, 85.11 mW at
  the workload. Its netlists are byte for byte those of b26.
* Top t28. Setup +0.122 ns, hold +0.060 ns, 34,706 logic cells, die 13,369,827 um2, 404.22 mW at the
  workload. Its clock tree, routed database and ECO netlist are byte for byte those of t27 and t25,
  and its ECO was judged clean after two passes (-0.242 ns, then +0.117 ns).
* Project scripts on t28 with b28. Both floorplan checks pass. The ADC clock skew is 0.037 ns at
  slow, and the ADC interface at 65% holds ``ctrl`` setup +0.117 ns (slow) and hold +0.070 ns
  (fast). The AVDD drop is 0.121% at each pin, the drop along the top's straps 0.809% on ``VDD``
  and 0.833% on ``VSS``. Scan shift passes at both levels, flat timing in both modes at both
  corners (setup +0.054 ns at slow in ``func``, hold +0.043 ns at fast), and the start states
  match. The partition budgets pass in 96 of 96 lines, with setup at least +0.274 ns
  (``u_branch0/scan_in[0]``, slow) and hold at least +0.182 ns (``u_branch3/cfg_param[16]``,
  fast).
* Coverage of lines and branches (b28, t28). Partition 100% and 96.9%, top 100% and 97.9%, and by
  the main runs alone partition 99.5% and 96.0%, top 99.7% and 97.4%. Mutants were caught at
  96.7% and 95.0% at both levels, and by the main runs alone 90.0% and 85.0% in the partition and
  90.0% and 95.0% at the top.

What changed since release 1.2 is the hand-off and one check. The layouts are those that the
commits after 1.2 (5de9226, the default of 12 threads, and 5f39b45, the ADC's interface registers
and clock nets in name order) built in t27.

* Every SDC of the hand-off stands alone. For each level, mode and corner it holds the constraints
  as the level's sign-off reads them, with the port budgets on the register nearest the mean clock
  arrival at that corner. It sources nothing and names no file. The read-back compares every port's
  times in it with the level's own mode SDC read with the sign-off's helper and finds them equal
  (largest difference 0.0 ps against the 1 ps allowed, b28 and t28).
* The hand-off carries a timing model for each level, mode and corner. Its clock pins hold the
  insertion delay that the port budgets count from, as clock tree paths, and its input checks carry
  the 5% derates. A wrapper SDC states the chip's side of each model. In that wrapper every port of
  the top meets setup and hold at slow and fast in both modes (least slack +0.065 ns), and the
  models agree with the netlists within 3.1 ps (partition) and 16.7 ps (top) where 20 ps is allowed
  (b28, t28). The top's Liberty of release 1.2, read this way, missed hold by 2.250 ns.
* ``scripts/strap_drop/run.sh`` solves the top's supply grid with the TopMetal2 straps fed only at
  their west and east ends, where the SoC's grid must meet them. It gives 0.809% on ``VDD`` and
  0.833% on ``VSS`` (t28) against 1.5%, where the hand estimate was about 1.0%.

CI passed 10 of 10 checks from an empty build folder in 15.3 minutes (dry run of 4fbbbf3, whose
files are those of release 1.3 but for documents, beside the end of the release run).

Open at this release were the top's placed slack of -0.95 ns (t28) against about -0.36 ns, with the
basis generator's cube stage binding and the ECO closing it in two passes, the ECO's budget step
holding the partitions' outputs at the slow corner only, the rebuffer chains of the top's repair
after global routing, the models' scalar input checks and the strap drop's ideal feeds. Release
1.4 closes the first and holds the inputs as well. The records are Hand-off views that read alone
(runs b28, t28), sections The run of b4e8a8f (runs b28, t28) and Release 1.3.

Release 1.2
-----------

Release 1.2 is commit eeb66bf with the layouts of runs b26 (partition) and t26 (top). One ``make -j2
signoff NUM_CORES=12`` in a fresh clone of eeb66bf with an empty build folder rebuilt both levels
from synthesis to GDS with their ECO stages and gave ``SIGNOFF PASS`` at both levels, and every
project script passed on the same databases (2 hours 59 minutes, beside other runs). It was the
first release signed off by one clean-checkout run. ``signoff run --release`` on b26 and t26 gave
``SIGNOFF PASS`` at both levels (partition 30 checks, top 31), and the hand-off views read back in
all 18 steps (``make handoff-run``, 203 s).

* Partition b26. Setup +0.030 ns, hold +0.037 ns, 75,857 logic cells, die 2,348,215 um2. It is
  byte for byte the partition of b22 and b24.
* Top t26. Setup +0.129 ns, hold +0.051 ns, 34,706 logic cells, die 13,369,827 um2. Its ECO was
  judged clean after three passes (-0.242, -0.125 and +0.124 ns).
* Project scripts on t26 with b26. The ADC interface at 65% holds control setup +0.124 ns (slow)
  and hold +0.048 ns (fast), flat timing gives +0.054 ns of setup (``func``, slow) and +0.043 ns of
  hold (fast), and the partition budgets pass in 96 of 96 lines (least setup +0.269 ns at
  ``u_branch0/scan_in[0]``, least hold +0.187 ns at ``u_branch3/cfg_param[16]``). Both floorplan
  checks, the ADC clock skew, the AVDD drop and strap current density, scan shift at both levels
  and the start states pass.

Two changes since release 1.1 made the run repeatable and clean. The top's floorplan sorted each
edge's ports by their handles, which hold addresses, so the top's layout changed from run to run,
and db49eed sorts them by name. The transmit inputs each run 2.05 mm through the channel between the
partitions, where no buffer can stand, and their extracted load reached 614.6 fF against the 600 fF
that the specification's driver allows (t24). They are now routed at twice the minimum spacing,
which keeps them at 175 to 309 fF (1b0a01f, t26).

Two commits followed the release. 5de9226 makes 12 threads the default, and 5f39b45 sorts the ADC's
interface registers by name, since their address order hung two capture flops on other leaves of
the ADC's clock in t26 than in t25. The top of 5f39b45 (t27) repeated t25's clock tree and routed
database byte for byte. CI passed 10 of 10 checks in 20.5 minutes (dry run of 5de9226 beside a
``make signoff``). The records are Closure toward sign-off (runs b17 to b23, t16 to t23), sections
The run of eeb66bf (runs b26, t26) and Release 1.2.

Release 1.1
-----------

Release 1.1 is commit 392abfe with the layouts of runs b22 (partition) and t22 (top), and ``signoff
run --release`` on them gave ``SIGNOFF PASS`` at both levels (partition 30 checks, top 31). The
layouts come from one uninterrupted ``make -j2 signoff NUM_CORES=12`` in a fresh clone of 88ddef2
with an empty build folder (1 hour 58 minutes). 392abfe differs from 88ddef2 only in its pending
list, which that run showed to be stale. Every project script passed on the same databases.

* Partition b22. Setup +0.030 ns, hold +0.037 ns, 75,857 logic cells, die 2,348,215 um2.
* Top t22. Setup +0.132 ns, hold +0.059 ns, 34,706 logic cells, die 13,369,827 um2. The top's ECO
  now times the partitions' outputs at their budget's share (88ddef2), and it was clean after three
  passes.
* Project scripts. Both floorplan checks, the ADC clock skew and the ADC interface at 65% both ways,
  the AVDD drop and strap current density, scan shift at both levels, flat timing in both modes at
  both corners, the start states and the partition budgets (96 of 96 lines) all pass.
* The hand-off views of b22 and t22 read back in all 18 steps (``make handoff-run``, 202 s).

The release was not signed off by a single clean-checkout ``make signoff``. The run of 88ddef2
failed the top on the stale pending row alone. The run of 392abfe (b23, t23) failed the top on its
record alone, because its wire length was 2.5% over the recorded figure (2.5429e+06 against
2.4813e+06 um). The top's floorplan sorted each edge's ports by their handles, which hold addresses,
so the top's pin order and layout changed from run to run, and a rebuild of 392abfe does not give
t22 again. Commit db49eed sorts them by name (release 1.2). CI passed 10 of 10 checks in 14.1
minutes (dry run of 88ddef2). The records are Closure toward sign-off (runs b17 to b23, t16 to t23),
sections The run of 88ddef2 (runs b22, t22), The run of 392abfe (runs b23, t23) and Release 1.1.

Release 1.0
-----------

Release 1.0 is commit 16f816e with the layouts of runs b18 (partition) and t18 (top), from one
``make -j2 signoff NUM_CORES=8`` in a fresh clone with an empty build folder, first at 3db55fe and
resumed twice in that build after fixes to the ECO stage (eb8629a, 16f816e). The sign-off command
gave ``SIGNOFF PASS`` at both levels, also with ``--release`` (partition 30 checks, top 31), once
the top's record was renewed with ``--record`` from the same databases. Release 1.0 was not signed
off as a whole, because the project's partition budget check failed on the same run and stood in
``signoff/pending``. Every other project script passed.

* Partition b18. Setup +0.032 ns, hold +0.041 ns, 75,857 logic cells against 80,000 planned, outline
  1876.80 x 1251.18 um. The ECO was clean after one pass, from -0.244 ns before it.
* Top t18. Setup +0.049 ns, hold +0.055 ns, 34,706 logic cells against 32,000 planned, outline
  5171.04 x 2585.52 um. The first ECO pass of t16 stopped on ``GRT-0116``, t17 missed after three
  passes (-0.027 ns) behind rebuffer chains, and t18 bypassed the chains of four or more and was
  clean after one pass on t17's routed database. The top placed at -0.43 ns (t17).
* Partition budgets (t18 with b18). 36 of 96 lines over the outside share, by up to 1.428 ns
  (setup, ``u_branch3/rb_data[21]``) and 0.347 ns (hold, ``u_branch0/scan_in[3]``), both at slow.
  The top's clock tree balanced the partitions' ``clk`` pins with its own registers, and the
  partitions' registers sit 1.8 ns inside those pins.
* Other project scripts on t18 with b18. The ADC clock skew is 0.041 ns at slow and 0.015 ns at
  fast, the ADC interface at 65% holds control setup +0.084 ns and hold +0.052 ns, the AVDD drop is
  0.121% at each pin, flat timing gives setup +0.024 ns (slow) and hold +0.042 ns (fast), and scan
  shift and the start states pass.
* The hand-off views of b18 and t18 read back in 14 of 18 steps. The four that failed read the
  top's timing model in a generated chip wrapper with the top's SDC.

CI passed 10 of 10 checks from an empty build folder in 16.4 minutes (dry run of 3db55fe on a shared
machine). The record is Closure toward sign-off (runs b17 to b23, t16 to t23), section The release
run.
