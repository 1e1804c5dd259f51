ECO at_limit
============

Release 1.6 adds one status bit to the partition. Bit 30 of readback word 0 of each source
(words 0 and 16 of ``rb_sel``, ``RB<b>_0`` and ``RB<b>_16`` at the top's register port) is
``at_limit``. It is set while the source's integer delay D (bits 23:16 of the same word) is 16 or
240, the first and the last sample of the range on which the delay loop saturates, and is clear
otherwise, whether the source is active or not. Every other bit and word is unchanged.

The change is made in metal on the routed partition with spare cells, so the released RTL,
model, benches, cases, documents and flow stay as they are, and make still rebuilds release 1.5's
partition. The RTL and test change lives here as patches, which ``make eco-src`` applies to a copy
in ``build/eco/src``, and the physical change as scripts in ``eco/at_limit`` that make runs on
release 1.5's routed partition. The top is laid out by its own flow stages around the partition's
``at_limit`` variant, whose views and GDS its ECO stage reads (Makefile, ``top-eco``).

``eco/at_limit/top.py`` and the target ``top-at-limit`` of commit 17f6a98 read release 1.5's top
database again around the ``at_limit`` partition, without changing the top's layout, for release
1.6. The top of release 1.7 is laid out again, so the script stays here outside the build and CI,
and runs only in a checkout of 17f6a98.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Content
   * - ``0001-rtl.patch``
     - ``rtl/pimc_branch.sv``
     - ``at_limit[s]`` decoded from ``delay[s][23:16]``, placed in bit 30 of word 0
   * - ``0002-model.patch``
     - ``model/branch.py``
     - the same bit in ``Source.words``, from the same delay as bits 23:16
   * - ``0003-bench.patch``
     - ``tests/branch/pimc_branch_tb.sv``, ``tests/branch/run.sh``,
       ``tests/branch/make_vectors.py``, ``tb/pimc_tb.sv``, ``tests/bench/cases.py``
     - a ``limits`` scenario at each level, a ``+vectors=`` folder for the partition bench, and a
       check of bit 30 against the D of the same word in both benches. The top's generator also
       checks that every loop of its ``limits`` case is read at its limit and then off it
   * - ``0004-cases.patch``
     - ``tests/cases``
     - the new ``limits`` cases, and the existing cases whose readback words change (``delay``,
       ``register``, ``restart``, the partition's main vectors and ``start_state``), regenerated
       from the patched model
   * - ``0005-docs.patch``
     - ``doc/interface.rst``, ``doc/plan.rst``, ``doc/verification.rst``
     - the bit in the interface note's readback table, in the specification's Configuration
       section, and the new runs in the verification note

The patches are ``git diff`` output of a patched copy of release 1.5 (commit efb9c30), and apply
to it with no fuzz or offset. The cases in them were written in that copy with its own generators:

.. code-block:: text

   python3 model/cases.py
   python3 tests/bench/cases.py
   python3 -m tests.branch.make_vectors
   python3 -m tests.branch.make_vectors --scenario limits --out tests/cases/branch/limits
   python3 -m tests.start_state.make_case

Only ``delay``, ``register``, ``restart``, the partition's main ``expected.hex`` and
``start_state/expected.hex`` change. The other case images come out the same as the release's,
and the same generators in an unpatched copy give back every image of the release. This includes
``banks``, whose tail is new in release 1.5, because it reads neither word 0 nor word 16.

Targets
-------

``eco/eco.mk`` is included by the last line of the Makefile. Every target runs from one processor
when make is started under ``taskset -c``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``eco-src``
     - copies the sources to ``build/eco/src`` and applies the patches in name order with
       ``patch`` (no fuzz, each patch tried first), which fails on a patch that does not apply
   * - ``eco-bench-release``
     - the released bench on the released RTL, partition and top; must pass
   * - ``eco-bench``
     - the patched bench on the patched RTL, partition and top; must pass
   * - ``eco-bench-unpatched-rtl``
     - the patched bench on the released partition RTL; must fail at both levels, and in the
       ``limits`` runs in particular
   * - ``eco-mutants``
     - the patched partition bench and the top's ``limits`` case on twelve mutants of the patched
       decoder and select (``eco/mutants.sh``); each must fail at both levels
   * - ``eco-synth``
     - the release's own synthesis stage (``flow/pimc_branch/config.mk``, slang front end, modules
       above 3,500 NAND2 kept, ``-noabc``, ABC against the slow corner) on the patched RTL, 2 threads,
       into ``build/eco/pimc_branch_synth.v``
   * - ``eco-gate-bench``
     - the patched partition bench on ``ECO_GATE_NETLIST`` (default the synthesis above) into
       ``ECO_GATE_WORK``, with cell models written from the kit's typical Liberty
   * - ``eco-gate-bench-top``
     - the patched top bench on ``ECO_GATE_TOP_NETLIST`` (default the top's eco variant in this
       build) around ``ECO_GATE_NETLIST``, for the cases in ``ECO_GATE_TOP_CASES`` (all when empty)
   * - ``eco-start-state``
     - the patched start-state check on the patched RTL and on ``ECO_GATE_NETLIST``
   * - ``branch-at-limit``
     - the physical ECO on the partition's eco variant (release 1.5's final database), written as
       the flow variant ``at_limit`` with its GDS and the views in
       ``build/pimc_branch/views_at_limit``
   * - ``check-at-limit-*``
     - the sign-off command on ``signoff/pimc_branch_at_limit.toml``, the project's scripts on the
       ``at_limit`` database and the patched benches on its netlist; ``make signoff`` runs them in
       a lane of their own beside the partition's eco variant and the top's checks. The top's
       checks, ``signoff/pimc_at_limit.toml`` among them, read the top's eco variant around the
       ``at_limit`` partition
   * - ``check-at-limit-branch-floorplan``
     - the partition's floorplan check on the at_limit database, with the used spares of
       ``connect.tcl`` and the one input they keep tied (section Floorplan check)
   * - ``check-at-limit-floorplan-bad-inputs``
     - the damaged copies of the at_limit database and lists of ``tests/floorplan/run.sh``; each
       must be rejected. ``own-check-tests`` runs it too

``eco/bench.sh`` builds either bench with Verilator from one tree. ``ECO_BRANCH_FILES`` replaces
the partition's RTL (``pimc_branch*.sv`` and the SRAM wrapper) by other files, for example the ECO
netlist and the cell models, and ``ECO_TOP_FILES`` replaces the top's own RTL, so the same runs
take the gate-level netlist of either level once it exists. The kit's Verilog models hold their
flops in primitives that Verilator does not clock (a first gate-level run with them passed data
through two flops on one edge), so the cells come from the Liberty functions, as in
``tests/start_state/run.sh``, and the clock gate takes the bench's stand-in. The builds split large
functions and compile at ``-O1``, because gcc spent over nine minutes on one file of a netlist at
``-Os``. On one processor the partition bench then builds in about 4 minutes on a partition netlist
and the top bench in about 6 minutes on the top's netlist around one.

RTL cone
--------

D of source s is ``delay[23:16]`` of ``g_source[s].u_source`` (``pimc_branch_source``), a register
behind the clock gate ``u_icg_delay``. It is written only at a load (the field clamped to 16..240)
and by the loop filter (``u_loop.delay_new``) in the source's update cycle, and resets to 16. The
loop moves D by at most one per update. D reaches 16 by a borrow from 17 and 240 by a carry from
239, and a further borrow at 16 or carry at 240 is held at the limit.

``rb_sel`` is registered in ``rb_sel_reg[4:0]``. Bit 4 selects the source and bits 3:0 the word.
The word is formed in one ``always_comb`` (``word``) and registered in ``rb_data``. In the release,
``word[30]`` is zero for word 0 and for words 4 to 6 and 9 to 15 (K = 2), and carries bit 16 of
the gain's I part (word 1), of a tap's I part (words 2 and 3), the integrator's sign (word 7) and
bit 30 of the power estimate (word 8). So the ``rb_data[30]`` register and its input cone exist, and the ECO only has to
select ``at_limit`` into that register's input for word 0.

Physical ECO
------------

The ECO starts from release 1.5's final partition database, the eco variant that make rebuilds
(``build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.odb``). Four scripts run in order:

#. ``connect.tcl`` moves the inputs of 25 spare cells from their tie nets onto the logic below and
   the A input of ``_18492_`` onto the new gating net. It checks every existing cell that it uses
   (the select decode, the delay buffers, ``_18492_`` driving ``rb_data[30]/D`` alone) before
   touching anything. Nets that lose a pin (eleven tie nets and ``_04109_``) lose their wires, the
   25 new nets have none, and the 18 nets that only gain pins keep theirs.
#. ``route.py`` reads the DEF in a scratch session, turns every other routed net into a special
   net with its wires as special wires, and routes on Metal2 and Metal3. OpenROAD's router takes
   up every regular wire again, so this is what holds them. A net that gains pins keeps its wires
   on a held net of their own, and the router draws a branch from its own pin nearest to the new
   ones.
#. ``splice.py`` puts the routed nets and the branches into the full DEF.
#. ``final.py`` writes that wiring into ``connect.tcl``'s database, which keeps the release's
   hierarchy, sets the spares' dont_touch again, checks placement and antennas, and writes the
   variant's database, DEF and netlist.

Decoders
~~~~~~~~

Each source's decoder gives ``at_limit_s<s>``, 1 when D is 16 or 240:

.. code-block:: text

   low02   = !(D[0] | D[2])          low13  = !(D[1] | D[3])
   low_n   = !(low02 & low13)        base   = !(low_n | !D[4])
   high56  = D[5] ^ D[6]             high67 = D[6] ^ D[7]
   high_or = !((high56 | high67) & base)
   at_limit = base & high_or

``high_or`` is ``high56 | high67`` inverted wherever ``base`` is 1, so ``at_limit`` is 1 exactly
for D[4:0] = 10000 and D[7:5] = 000 or 111. The select then ANDs input A of ``_18492_`` with
``!(word0 & at_limit[rb_sel_reg[4]])``. ``_18492_`` gives ``word[30] = !(A & B)``, which the
release holds at 0 for words 0 and 16, so both of its inputs are 1 there and ``rb_data[30]`` takes
``at_limit`` of the selected source. For every other word the gate passes A unchanged.

.. list-table::
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``spare_r06c12_buf``
     - D[6] of source 0
     - ``at_limit_s0_d6``
   * - ``spare_r06c12_nor1``
     - D[0], D[2] of source 0
     - ``at_limit_s0_low02``
   * - ``spare_r06c12_nor0``, ``spare_r06c12_aoi``
     - D[5], ``at_limit_s0_d6``
     - ``at_limit_s0_low56``, ``at_limit_s0_high56`` (a21oi of D[5], D[6] and their nor)
   * - ``spare_r06c12_inv0``, ``spare_r06c12_mux``
     - ``at_limit_s0_d6``, S on D[7]
     - ``at_limit_s0_d6_n``, ``at_limit_s0_high67``
   * - ``spare_r06c12_oai``
     - ``high56``, ``high67``, ``base``
     - ``at_limit_s0_high_or``
   * - ``spare_r05c13_nor0``
     - ``place29016/X``, ``place29015/X`` (buffered D[1], D[3] of source 0)
     - ``at_limit_s0_low13``
   * - ``spare_r05c13_nand0``, ``spare_r05c13_nor1``
     - ``low02``, ``low13``, then ``low_n`` and D[4]'s inverted Q
     - ``at_limit_s0_low_n``, ``at_limit_s0_base``
   * - ``spare_r05c13_nand1``, ``spare_r05c13_inv1``
     - ``base``, ``high_or``
     - ``at_limit_s0_limit_n``, ``at_limit_s0``
   * - ``spare_r07c13_nor1``, ``spare_g01_nor0``
     - D[0], D[2] of source 1; ``place29011/X``, ``place29007/X`` (buffered D[1], D[3])
     - ``at_limit_s1_low02``, ``at_limit_s1_low13``
   * - ``spare_r07c13_nand0``, ``spare_r05c13_aoi``
     - ``low02``, ``low13``; ``low_n`` on A1 and A2, ``place29005/X`` (buffered inverted D[4])
     - ``at_limit_s1_low_n``, ``at_limit_s1_base``
   * - ``spare_r05c13_xor``, ``spare_r05c13_inv0``, ``spare_r05c13_mux``
     - D[5], D[6] of source 1; D[6]; S on ``place29002/X`` (buffered D[7])
     - ``at_limit_s1_high56``, ``at_limit_s1_d6_n``, ``at_limit_s1_high67``
   * - ``spare_r07c13_oai``, ``spare_r07c13_nand1``, ``spare_r07c13_inv0``
     - as source 0's
     - ``at_limit_s1_high_or``, ``at_limit_s1_limit_n``, ``at_limit_s1``
   * - ``spare_g01_mux``
     - S on ``hold33064/X`` (rb_sel_reg[4] through the release's hold delay), A0 ``at_limit_s0``,
       A1 ``at_limit_s1``
     - ``at_limit``
   * - ``spare_g01_nand1``
     - ``_18592_/Y`` (1 for words 0 and 16), ``at_limit``
     - ``at_limit_word_n``
   * - ``spare_r08c12_mux``
     - S ``at_limit_word_n``, A1 ``_04109_`` (the old A of ``_18492_``), A0 left on its tie
     - ``at_limit_gated``, now on ``_18492_/A``

Spares
~~~~~~

The cells come from five clusters around the delay registers (at about x = 1620 to 1770 um,
y = 775 to 811 um), chosen by three rules found in runs e1 to e10 (record in the run record Release
1.6):

- An output that was never connected has no access point of the release, and the router picks
  one that can lie under a held wire. Only outputs whose access point no wire covers are used
  (``spare_r06c12`` loses its inv1, nand2 and xor2, ``spare_r07c13`` its a21oi, inv1, mux2, nor0 and
  xor2, ``spare_r05c13`` its o21ai).
- A tie net that loses a pin is routed again whole, so no used cell may sit on a tie net with a
  wire above Metal3 (``spare_g01``'s tie1 has one).
- The delay registers of source 0 drive long nets from X1 flops, with as little as +0.244 ns of
  setup slack (``delay[22]``) and 0.233 pF of a 0.300 pF limit (``delay[21]``). Their taps are the
  cluster beside them, D[6] through that cluster's buffer, and the release's own buffers for D[1]
  and D[3]. Source 1 takes its buffered bits except D[5] and D[6], whose buffers already drive the
  fanout limit of 8.

Timing
------

In release 1.5 (func, slow) ``rb_data[30]/D`` had +2.065 ns of setup slack from
``rb_sel_reg[4]``, and +0.364 ns of hold at fast. The figures below are the ECO's own timing with
the parasitics of its views (the judge of ``flow/scripts/eco_judge.sh``, one corner and mode a
session), on run e11:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.5
     - at_limit
   * - worst setup, partition (func, slow)
     - +0.054 ns
     - +0.054 ns (the same path)
   * - worst hold, partition (fast)
     - +0.049 ns
     - +0.049 ns (the same path)
   * - worst setup into ``rb_data[30]/D``
     - +2.065 ns (from ``rb_sel_reg[4]``)
     - +0.503 ns (from ``rb_sel_reg[4]``: ``hold33064``, ``g01`` mux, nand2, ``r08c12`` mux,
       ``_18492_``)
   * - worst hold into ``rb_data[30]/D``
     - +0.364 ns
     - +0.435 ns
   * - ``delay[22]`` of source 0 (setup, to the window's clock gate)
     - +0.244 ns
     - +0.207 ns
   * - ``delay[19]`` of source 1 (setup)
     - +0.455 ns
     - +0.349 ns

Verification
------------

The runs below were made in this worktree on the release 1.5 sources (efb9c30) with the patches
of commit e6b30f9, each on one processor:

.. code-block:: text

   taskset -c 10-13 make -j4 eco-src eco-bench eco-bench-release eco-bench-unpatched-rtl eco-mutants
   taskset -c 10 build/eco/src/tests/branch/lint.sh
   taskset -c 11 build/eco/src/tests/xcheck/run.sh
   taskset -c 10 eco/mutants.sh build/eco/src build/eco/mutants

The last line repeats ``eco-mutants`` after four mutants (D[1], D[2], D[6] and D[7]) were added to
the first eight. ``tests/branch/lint.sh`` and ``tests/xcheck/run.sh`` were also run on the released
tree for comparison.

.. list-table::
   :header-rows: 1

   * - Bench
     - Design
     - Result
   * - released, partition (main vectors)
     - released RTL
     - pass, 43,200 cycles
   * - released, top (16 cases)
     - released RTL
     - pass, every case
   * - patched, partition (main and ``limits``)
     - patched RTL
     - pass, 43,200 and 19,800 cycles, 1,352 and 19,798 reads of words 0 and 16, 774 and 9,669
       at a limit, 4 and 10 reads off a limit after one at it
   * - patched, top (17 cases)
     - patched RTL
     - pass, every case. ``limits`` (41,130 cycles) reads words 0 and 16 320 times, 52 at a limit
       and 18 off a limit after one at it. ``restart``, ``delay`` and ``register`` read 8, 2 and 2
       at a limit, and ``banks`` reads neither word
   * - patched, partition
     - released RTL
     - fail, 1,548 and 19,338 mismatches
   * - patched, top
     - released RTL
     - fail in ``limits`` (104 errors), ``restart`` (16), ``delay`` (4) and ``register`` (4), the
       other 13 cases pass
   * - patched, partition and top ``limits`` (``eco-mutants``)
     - twelve mutants of the patched RTL (decoders that ignore one of D[0] to D[7] or all of
       D[7:5], a decoder of 16 or of 240 alone, the other source's bit)
     - every mutant fails at both levels, the one that ignores D[4] in the partition's
       ``limits`` run only. The top's ``limits`` gives 16 to 96 errors a mutant
   * - Verilator lint (``tests/branch/lint.sh``)
     - patched RTL
     - clean, as the release
   * - four-state check (``tests/xcheck/run.sh``)
     - patched RTL
     - ``XCHECK PASS``, as the release

The gate-level runs below were made on the sources of 76fef5a with the earlier ``limits`` case of
the top (three of the ten delays one bit away from 16 or 240 in each branch, 31,110 cycles). They
were not repeated on release 1.5. The release's netlists are those described under Netlist names.

.. list-table::
   :header-rows: 1

   * - Bench
     - Design
     - Result
   * - patched, partition
     - patched RTL through ``eco-synth`` (63,268 cells against the release's 63,430)
     - pass, as on the RTL
   * - patched, partition
     - release's synthesized netlist with the 22 cells (``eco-gates``)
     - pass, as on the RTL
   * - patched, partition
     - release's routed eco netlist with the 22 cells
     - pass, as on the RTL
   * - patched, partition
     - release's synthesized netlist
     - fail, 1,548 and 19,338 mismatches, as on the released RTL
   * - patched, top (17 cases)
     - release's routed top netlist around its routed partition netlist with the 22 cells
     - pass, every case, with the counts of the RTL run
   * - patched, top (``limits``, ``restart``)
     - release's routed top netlist around its routed partition netlist
     - fail, 106 and 16 errors, as on the released RTL
   * - patched start state (``tests/start_state/run.sh``)
     - patched RTL, and the release's routed eco netlist with the 22 cells
     - pass from five start states on both, 5,432 of 5,432 flops set from the start state, the same
       residual digest (19fb962d)
   * - start state, released and patched
     - the release's synthesized netlist, and the patched synthesis
     - stops at its own precondition, 5,428 of 5,442 flops set from the start state on both, so
       the check needs a routed netlist as in ``make signoff``

The failure of the patched bench on the released design, from ``build/eco/unpatched_rtl``:

.. code-block:: text

   cycle 2: rb_data 00100000, expected 40100000 or 40100000
   cycle 2: word 0 bit 30 is 0 with D = 16
   ERROR cycle 797: read of 100 returned 00100000, expected 40100000
   ERROR cycle 797: read of 100 returned 00100000, bit 30 does not match D = 16
   ERROR cycle 1748: read of 160 returned 00f00000, expected 40f00000

Each level's bench fails in two ways there, on the model's word and on its own check of bit 30
against the D of the same word. The errors are exactly two per read at a limit (774, 9,669 and 52
reads give 1,548, 19,338 and 104), so every other bit of every word still matches.

The first ``limits`` vectors loaded only the five delays 16, 17, 128, 239 and 240. On them a decoder
that ignores D[4] survived the partition bench, and decoders that ignore D[3], D[5] or D[7:5] were
caught only because the main vectors' loop passes through D = 24 and 48 (6 to 30 mismatches). Both
``limits`` scenarios now also load the ten delays one bit away from 16 or 240 into every source,
and every mutant of ``eco/mutants.sh`` fails the ``limits`` run of each level (about 12 minutes
for the twelve). In the top's earlier case each branch took only three of the ten, so a decoder that
ignores one bit of D failed there in one or two branches. Now the decoders that ignore one of D[1]
to D[4] fail in all eight sources (16 errors), and those that ignore one of D[5] to D[7] fail
twice in each (32 errors).

The loops of the top's ``limits`` case start at a point of the traffic that moves with the length
of the sweep. With the ten delays in every source and 780 cycles a step, the loop of branch 1,
source 1 lost its echo at 240 and drifted to D = 135, so it was never read at its limit. The
patched top bench of this run still passed on that image, so the RTL drifts as the model does.
The generator now stops unless every loop is read at its limit and then one or two samples off
it, and it was seen to stop at 780 cycles a step (message shortened):

.. code-block:: text

   AssertionError: limits: loop of branch 1, source 1 reads 80ed6eec/80ed87fe 80e54841/80e57c98 ...

At 750 cycles a step every loop leaves its limit by one or two samples, source 0 from 16 to 17
and source 1 from 240 to 239.

Floorplan check
---------------

The at_limit database uses 25 spare cells in five clusters (``spare_r05c13``, ``spare_r06c12``,
``spare_r07c13``, ``spare_r08c12`` and ``spare_g01``), which ``branch-at-limit`` lists in
``cells.txt``. The release's check requires every spare input to be on its tie, so it rejects
them. It also drops the five clusters from the distance rule, which then fails as well:

.. code-block:: text

   FAIL 5 of 66 spare clusters broken: {spare_r08c12: mux/A1 not tied in its cluster, ...
   FAIL place29050 is 388.5 um from the nearest spare cluster, limit 150 um

The check now takes the list (integration notes, section Spare cells). ``spare_r08c12_mux`` is
the AND of the select, whose ``A0`` stays on its tie as a constant 0. That input is named in
``AT_LIMIT_TIED_INPUTS`` in ``eco/eco.mk``, because a used cell with an input on a tie is
otherwise rejected.

.. list-table::
   :header-rows: 1

   * - Database
     - List
     - Before
     - After
   * - at_limit
     - none
     - fail, 5 clusters broken, farthest cell 388.5 um
     - fail, the same
   * - at_limit
     - ``cells.txt`` and ``spare_r08c12_mux/A0``
     - not taken
     - pass, 25 used cells, farthest cell 149.0 um
   * - release 1.5, eco variant
     - none
     - pass, farthest cell 149.0 um
     - pass, the same

The bad inputs of ``tests/floorplan/run.sh at_limit`` are the release's five damages and ten
more on the at_limit database. Each was rejected on its expected line:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - First matching line
   * - ``moved``
     - an unused spare's input on a used cell's output
     - ``spare_g01: inv0/A not tied in its cluster``
   * - ``retied``
     - a used input back on its cluster's tie
     - ``spare_g01: mux/A0 of a used spare on a tie``
   * - ``undriven``
     - a used input disconnected
     - ``spare_g01: nand1/A of a used spare undriven``
   * - ``unloaded``
     - the load taken off a used output
     - ``spare_r08c12: mux/X of a used spare drives no load``
   * - ``loosened``
     - the kept tie input moved onto logic
     - ``mux/A0 of a used spare is to stay tied but is not on its cluster's tie``
   * - ``unlisted``
     - no list
     - ``5 of 66 spare clusters broken``
   * - ``untold``
     - no kept tie input
     - ``spare_r08c12: mux/A0 of a used spare on a tie``
   * - ``overlisted``
     - an unused cell listed
     - ``spare_g01: inv0/Y of a used spare drives no load, inv0/A of a used spare on a tie``
   * - ``stray``
     - a tie cell listed
     - ``listed as used but no spare logic cell in use: spare_g01_tie0``
   * - ``missing``
     - a list that does not exist
     - ``cannot read the used spare list``

These are the runs of 3ebb9d9 on processors 4 to 7, on copies of the release 1.5 databases and
of the at_limit database with its ``cells.txt``: ``check-at-limit-branch-floorplan``,
``check-branch-final-floorplan``, ``check-top-final-floorplan``,
``check-at-limit-floorplan-bad-inputs`` and ``check-floorplan-bad-inputs``. The last still passed
the release's placed databases at both levels and rejected all ten damaged copies. Seven mutants
of the new rules and of the tie rule, run on 1f6e573 whose check is the same, were each rejected
by at least one case.

The check of a used flop's clock was not written. No case has a used input driven by a port or a
used output that drives a port, so those two paths were not seen to pass.

Open
----

- The sign-off command runs at most twelve bench runs, and both levels already have twelve, so
  the ``at_limit`` configurations run ``limits`` as an ``[[extra_bench]]``, which the command does
  not count at a release. The flag is judged there by ``check-at-limit-gate-bench`` and
  ``check-at-limit-gate-top``, on the ECO netlists of both levels.
- The gate-level benches are two-state simulations, so an undriven ECO input would read as a
  defined value. LVS and the floorplan check's used-spare rule cover the wiring.
- The held route leaves out the part of a branch net's wire at its anchor pin, and checks new
  wires against it with the layer's minimum spacing alone, not with the deck's other rules.
- ``tests/top/sg13g2_slgcp_1.sv``, the clock gate stand-in of the top's unit benches, samples
  ``GATE`` at the falling edge. With it the full top bench fails on the released RTL (the ADC
  ``ctrl`` check from cycle 336 of ``restart``), so ``eco/bench.sh`` takes the partition's latch
  stand-in. The unit benches that use it pass.
- The integration notes and the interface note in the tree describe release 1.5. The patched copy's
  interface note (``build/eco/src/doc/interface.rst``) has bit 30.
- Whether every loop of the top's ``limits`` case leaves its limit depends on where the loops start
  in the traffic. A change to the sweep may need another step length, which the generator's check
  reports.
