Release 1.6: the metal-only ECO at_limit on release 1.5 (runs e1 to e11)
========================================================================

Release 1.6 is release 1.5 with one readback bit more. Bit 30 of readback word 0 of each source
is ``at_limit``, 1 while that source's integer delay D is 16 or 240 (``eco/README.rst``). The
change is made as the requirements' section on sign-off asks for an ECO: release 1.5's RTL and
flow stay as they are, the RTL and test change is a set of patches in ``eco/patches`` that make
applies to a copy, and the physical change is a set of scripts in ``eco/at_limit`` that make runs
on release 1.5's routed partition (the eco variant of runs b36/t36), written as the flow variant
``at_limit``. No cell is added, removed, moved or resized. The top's layout does not change.

Every run was made on the build of b36/t36, in a checkout of the same path, whose stages make
found unchanged by content. e10 is ``make signoff`` of a2f3e14 on that build, and e11 the ECO
stages and the ``at_limit`` checks again after the fixes that e10 called for (e11 below). The
commit messages of this work call e6 to e9 a6 to a9.

Patches
-------

The patches of ``eco/`` were brought from 76fef5a to release 1.5: only the bench patch moved past
the new tail of the ``banks`` case, and the documents' patch was written again for the partition's
main runs. The case images that the patched generators give differ from the release's in
``delay``, ``register``, ``restart``, the partition's main vectors and the start state, and the
``limits`` cases are new. ``banks`` reads neither word 0 nor word 16 and is unchanged. The top's
``limits`` case now loads every one of the ten delays one bit away from 16 or 240 into every
source, and its generator stops unless every loop is read at its limit and then off it. Patch
0006 lets the bench take its case folder from ``+cases=``, so that the sign-off configurations of
``at_limit`` run the patched cases from ``build/eco/src``. The benches, run on one processor each:

.. list-table::
   :header-rows: 1

   * - Bench
     - Design
     - Result
   * - patched, partition (main, ``limits``)
     - patched RTL
     - pass; 774 and 9,669 reads of words 0 and 16 at a limit
   * - patched, top (17 cases)
     - patched RTL
     - pass; ``limits`` 320 reads, 52 at a limit, 18 off a limit after one at it
   * - patched, partition and top
     - released RTL
     - fail: 1,548 and 19,338 mismatches; top ``limits`` 104 errors, ``restart`` 16, ``delay``
       and ``register`` 4
   * - ``eco-mutants`` (twelve decoder and select mutants)
     - patched RTL
     - every mutant fails at both levels

The gate list
-------------

The 22-cell list of the first plan needed ten nor2 and four xor2, at least five clusters of two
nor2 and one xor2 each. The new list uses what a cluster holds: an a21oi with both A inputs
joined serves as a nor2, a nand2 with both inputs joined as an inverter, a nor2 and an a21oi
make an xor2, a mux2 with A0 left on its tie is an AND, and the select decode that the release
already has is used as it stands (``_18592_``, 1 for words 0 and 16, and ``hold33064``, a delayed
copy of ``rb_sel_reg[4]``). Each decoder is ten cells. The select gates input A of ``_18492_``,
whose output is ``word[30]``: that gate gives 0 for words 0 and 16 in the release, so both of its
inputs are 1 there, and gating A with ``!(word0 & at_limit)`` puts ``at_limit`` on ``word[30]``
for those words alone. So ``rb_data[30]`` and the net ``word[30]`` are not touched. The list, with
every net, is in ``eco/README.rst`` (section Decoders); in short:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - source 0, D[5] to D[7] (``delay[21..23]``, beside ``spare_r06c12``)
     - ``spare_r06c12``: buf (D[6]), nor0 and aoi (D[5] xor D[6]), inv0, mux (D[6] xor D[7]),
       nor1 (D[0], D[2]), oai
   * - source 0, the rest
     - ``spare_r05c13``: nor0 (buffered D[1], D[3]), nand0, nor1 (base), nand1, inv1
   * - source 1
     - ``spare_r07c13``: nor1, nand0, inv0, oai, nand1; ``spare_g01``: nor0, xor, mux, nand0 (as an
       inverter); ``spare_r05c13``: aoi (as a nor2), xor, inv0, mux
   * - select
     - ``spare_g01``: mux (source by ``rb_sel_reg[4]``), nand1 (with ``word0``);
       ``spare_r08c12``: mux (the AND on A of ``_18492_``)

That is 25 cells of five clusters; ``spare_r05c13`` keeps only its buffer and flop. The gate-level
bench of the patched design passes on the netlist of e7 (below) and on that of e11.

Runs e1 to e9
-------------

Every run starts from the eco variant of b36 and routes on Metal2 and Metal3 (``route.py``).

- **e1**, the first mapping (one cluster for each decoder and one for the select, nets that
  change routed whole): the router ended with 10 violations, all at outputs of spare cells. An
  output that was never connected has no access point in the release, and the router's new one
  lay under a held wire: ``spare_r06c12_inv1/Y`` under ``net29095``, ``spare_r06c12_xor/X`` under
  the clock net ``skew_net_358``, ``spare_r05c13_oai/Y`` under the spare flops' clock. **e2** with
  Metal1 allowed left 8. A script of access points (before routing) now finds exactly these.
- **e3** let the router move the nets near the used outputs, and converged after freeing three
  more (0 violations). But the router routes such a net again whole, and so do the nets that gain
  a pin: 67 nets changed, on Metal2 to Metal5 and Via1 to Via4. Dropped.
- **e4**: a net that only gains pins keeps its wire, held on a special net of its own, and the
  router draws a branch from its pin nearest to the new ones; nets that lose a pin (ties,
  ``_04109_``) are routed whole. Same-net special wires were tried first, and the router then
  routed those nets not at all. A tie net with a Metal4 wire (``spare_g01_tie1_lo``) still moved
  Metal4, so no used cell may sit on such a tie.
- **e5**: Metal2, Metal3, Via1 and Via2 only. A database read from the DEF loses the release's
  hierarchy, and 8,213 drivers were read in pieces by the timer (names with ``/``), so
  ``final.py`` writes the wiring into ``connect.tcl``'s database instead. Then the ECO's own
  timing failed: ``delay[22]`` of source 0 at -0.183 ns (+0.244 ns in the release) and
  ``delay[21]`` at its 0.300 pF limit. Those X1 flops drive long nets already, and three taps
  some 200 um away slowed their outputs from 1.36 to 1.77 ns.
- **e6** took source 0's upper bits in the cluster beside their flops, D[6] through that
  cluster's buffer, and D[1] and D[3] from the release's own buffers. One spacing violation was
  left at an a21oi's input of the select (``u_array/net23776``).
- **e7** made the select's AND a mux2 with A0 on its tie: no violation. The timer read three
  branches apart from their nets (partly annotated), where a branch met its net at a via that the
  net already had, so ``final.py`` orders a branch's paths from the net's own points and leaves out
  such duplicate vias. The judge was then clean. Sign-off's electrical check failed: the buffers
  of source 1's D[5] and D[6] drove 9 and 11 loads (limit 8).
- **e8** took those two bits from their flops. The judge was clean, and sign-off failed three
  ways: ``[frozen]`` listed the changed layers, where the command holds the listed layers
  unchanged; the top's database was a copy of the release's file, which the command refuses to
  compare with itself; and routing found 25 Metal2 spacing violations and one Metal3 short, which
  LVS showed as ``_04609_`` joined to ``net33063``. The joining shape is a Metal3 patch of
  ``_04609_`` (1754.31 to 1754.88 um by 924.32 to 924.52 um) under the new Metal3 of
  ``net33063``: the held wires had their segments and vias but not the wires' 117,904 patch
  rectangles, which the path iterator does not give.
- **e9** holds the patches and every via's rectangles, and checks each new wire against the part
  of a branch net's wire that is left out at its anchor pin. The first attempt put ``_04218_``
  next to the left-out via of ``delay[40]``, and the second, which takes another anchor for that
  net, was clean.

The make signoff run e10
------------------------

e10 is ``make signoff`` of a2f3e14 (8 threads) on the same build. Release 1.5's lane passed 12
of 12 again: ``SIGNOFF PASS`` for ``pimc_branch`` (30 checks, setup +0.061 ns, hold +0.049 ns,
62.667 mW) and for ``pimc`` (31 checks, +0.064 ns, +0.063 ns, 315.79 mW), both floorplans, the ADC
clock, AVDD, strap drop, both scan shifts, flat timing, start state and the budgets. The
``at_limit`` partition failed three checks:

.. code-block:: text

   FAIL  frozen   fail layer/Metal1: 40 changes: _00006_ (Via1_YY new at 1753.92 799.68), ...
   FAIL  routing  fail rules/Metal_Spacing/Metal2: 1 in .../violations.txt: delay[18] at 1721.760 792.330 um
   FAIL  drc      fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1721.76, 792.33)

Sign-off counts the bottom plate of a Via1 as a change on Metal1, so Metal1 cannot be held: the
configuration now holds every layer from Via3 up. The one M2.b is a notch of ``delay[18]`` itself,
between the via of its new branch at the anchor pin and the via of its old wire 0.13 um away,
which the router did not see. ``route.py`` now fills such a notch across the gap (three nets in
e11). The top failed ``[frozen]`` on its core area, which a DEF does not carry, and its LVS asked
for the partition to be signed off first; its database now takes the release's core and the
release's marks of sequential cells, without which the top's floorplan check found no ADC capture
flop.

The run e11
-----------

e11 is ``make top-at-limit`` of 1ea4b73 on the same build (the partition's ECO stage again, then
the top's), ``signoff run --record`` and ``--release`` on both ``at_limit`` configurations, the
``at_limit`` lane of checks, and ``make handoff-run``. The route was clean in its second attempt
(``_04218_`` again took another anchor than ``delay[40]``'s), with three notches filled.

``signoff run --record`` and then ``--release`` passed on both ``at_limit`` configurations:

.. code-block:: text

   pimc_branch_at_limit, --release               pimc_at_limit, --release
   PASS  equiv   6 of 6 items passed, 165 s        PASS  frozen  21 of 21 items passed, 261 s
   PASS  frozen  15 of 15 items passed, 400 s      PASS  lvs     10 of 10 items passed, 917 s
   PASS  lvs     10 of 10 items passed, 956 s      PASS  drc      3 of 3 items passed, 938 s
   PASS  drc      3 of 3 items passed, 1006 s      PASS  levels   1 of 1 items passed, 0 s
   PASS  record  18 of 18 items passed, 0 s        PASS  record  18 of 18 items passed, 0 s
   SIGNOFF PASS pimc_branch_at_limit: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pimc_at_limit: 32 passed; not applicable: rebuilt, faults

The partition's ``[frozen]`` figures are ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=55``. The partition's mutant survivors are those of release 1.5
(16 and 18, proved equivalent), and the top's survivor 29 too.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (b36, t36)
     - at_limit (e11)
   * - partition cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (``[frozen]``)
   * - nets rerouted
     - 
     - 55: 25 new, 12 that lost a pin (eleven ties and ``_04109_``), 18 with a branch
   * - layers changed
     - 
     - Metal2, Via2, Metal3, Via1 and its plates on Metal1; Via3 to TopMetal2 held
   * - partition wire length
     - 3,074,200 um
     - 3,081,100 um
   * - partition setup, slow / hold, fast
     - +0.061 / +0.049 ns
     - +0.061 / +0.049 ns (the same paths)
   * - worst setup / hold into ``rb_data[30]/D``
     - +2.065 / +0.364 ns
     - +0.503 / +0.435 ns
   * - ``delay[22]`` of source 0, setup
     - +0.244 ns
     - +0.207 ns
   * - partition power at the workload, typical
     - 62.667 mW
     - 62.671 mW
   * - top setup / hold, power
     - +0.064 / +0.063 ns, 315.79 mW
     - +0.064 / +0.063 ns, 315.80 mW

The project's checks on the ``at_limit`` databases, all passed (14 of 14 with the two sign-offs).
``make handoff-run`` collected the at_limit views, whose manifest names the change, and read them
back in 30 of 30 steps, and ``make handoff-tests`` rejected 14 of 14 bad views. ``make
own-check-tests`` passed with no miss in any script, the release's ten damaged placed databases and
the 15 damaged at_limit databases all rejected. The CI script
(``.ci/run``) on a clone of 3e7e27c from an empty home passed 12 of 12 checks in 1,679 s.

.. code-block:: text

   at-limit-branch-floorplan  PASS 66 spare clusters, each whole and dont_touch, tied but for 25 used cells
                              that are driven and loaded (1 input left tied)
   at-limit-top-floorplan     FLOORPLAN CHECK: PASS
   at-limit-top-adc-clock     ADC CLOCK: PASS
   at-limit-top-avdd-drop     AVDD DROP: PASS
   at-limit-flat-timing       func slow +0.054 / +0.190, fast +1.527 / +0.047; shift +17.808 / +0.190, +18.884 / +0.047
   at-limit-budgets           PASS partition budgets: 96 lines
   at-limit-top-strap-drop    VDD 8.38 mV (0.699%), VSS 8.47 mV (0.706%), PASS
   at-limit-branch-scan-shift PASS pimc_branch: 4 chains shift as reported
   at-limit-top-scan-shift    PASS pimc: 5 chains shift as reported
   at-limit-gate-bench        branch tests/cases/branch: PASS, 43200 cycles; branch/limits: PASS, 19800 cycles
   at-limit-gate-top          17 of 17 cases pass, top limits: PASS, 9056 residual words checked, 0 errors
   at-limit-start-state       PASS start states: RTL and netlist match the model from 5 start states (digest 19fb962d)

The same gate-level benches fail on release 1.5's own netlists (the eco variants of b36 and t36),
as the patched benches do on its RTL: the partition's ``limits`` run with 19,338 mismatches, and the
top's ``limits`` case with 104 errors, two for each read at a limit.

Weaknesses and what was not done
--------------------------------

- ``make signoff`` was not run from a clean checkout. e10 and e11 ran on the build of b36/t36,
  whose release stages make found unchanged by content, so release 1.5's part of the build was not
  made again.
- The sign-off command runs at most twelve bench runs, and both levels have twelve, so ``limits``
  is an ``[[extra_bench]]`` of the ``at_limit`` configurations, which a release does not count. The
  flag is judged at the gate level by the project's own targets.
- The route leaves out a branch net's wire near its anchor pin, and the script checks new wires
  against that part with the minimum spacing alone. The deck's other rules there are judged only
  by sign-off's routing and DRC checks.
- ``spare_r05c13`` keeps only its buffer and flop, and the distance rule of the floorplan check
  still counts it whole (farthest cell 149.0 um of 150).
- ``final.py`` and ``splice.py`` each read the DEF's NETS section with a parser of their own (the
  ``duplicates`` tool lists the pair), left so because the scripts are those of e11.
- ``[frozen]`` ``layers`` names the layers that the command holds unchanged, so the metal-only
  target is shown by the layers listed there (Via3 to TopMetal2) and by the changes that the run
  reports on the others.
