Runs
====

Each row is one run of the flow on the full-size design at the slow corner (slow_1p08V_125C, 0.22 ns
setup uncertainty, 5% OCV), with ideal clocks up to placement. Slack is in ns, area in um2 of
standard cells. A dash means the stage did not produce the figure. Runs c1 to c3 are runs of the
model alone and have no flow figures. The records below the table give cause and fix for the runs that
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - b1
     - ``pimc_branch``
     - K = 3, 1a6f385 and earlier
     - detailed placement
     - -3.49
     - -1388.5
     - 
     - 0
     - 
     - 1,407,797
   * - b2
     - ``pimc_branch``
     - K = 2, e8fff12
     - detailed placement
     - -1.17
     - -1441.4
     - 
     - 
     - 
     - 1,066,849
   * - t1
     - ``pimc``
     - 78dfde2, placeholder partition abstract
     - detailed placement
     - -1.66
     - -112.8
     - 
     - 
     - 
     - 
   * - t2
     - ``pimc``
     - 67350a9, placeholder partition abstract
     - clock tree, repaired
     - -0.12
     - -0.12
     - +0.15
     - 0
     - 
     - 
   * - t3
     - ``pimc``
     - e8fff12, abstract of b2's clock tree
     - detailed placement
     - -1.86 (flow SDC), +0.03 (``func``)
     - -7.42
     - 
     - 
     - 
     - 620,490
   * - b3
     - ``pimc_branch``
     - e8fff12 (as b2), flow of fcd3385
     - GDS, sign-off OPEN
     - -1.06 (sign-off, extracted)
     - -228.3
     - +0.027 (sign-off, fast)
     - 0
     - 0
     - 1,154,419
   * - b4
     - ``pimc_branch``
     - 4094c14 (branch ``rtl-timing``)
     - clock tree, stopped
     - -6.95 placed, -2.46 after the first setup repair
     - -1362.8 placed
     - 
     - 
     - 
     - 
   * - t4
     - ``pimc``
     - c98291f, placed partition views of b3
     - detailed placement
     - -0.65
     - -5.26
     - 
     - 
     - 
     - 
   * - t5
     - ``pimc``
     - c98291f, clock-tree views of b3
     - GDS (sign-off stopped on a netlist name clash)
     - +0.33 (flow, extracted)
     - 0
     - -0.039 (sign-off, fast)
     - 0
     - 0
     - 794,734
   * - t6
     - ``pimc``
     - e8fff12, routed views of b3, supply stubs patched
     - GDS, sign-off OPEN
     - +0.204 (sign-off, extracted)
     - 0
     - -0.095 (sign-off, fast)
     - 0
     - 0
     - 791,062
   * - b5
     - ``pimc_branch``
     - e8fff12, flow of 12e9161 (useful skew, SRAM pin margins), clean checkout
     - GDS, sign-off OPEN (size, slack, clocks)
     - -0.469 (sign-off, extracted)
     - -24.9
     - +0.026 (sign-off, fast)
     - 0
     - 0
     - 1,195,947
   * - b6
     - ``pimc_branch``
     - b5 with the first ECO pass (port registers off skew, skew, capacitance)
     - ECO routed, sign-off
     - -0.848 (sign-off)
     - -8.6
     - +0.037 (sign-off, fast)
     - 
     - 0
     - 1,200,647
   * - b7
     - ``pimc_branch``
     - b6 with the second ECO pass
     - ECO routed, sign-off
     - -0.166 (sign-off)
     - -0.32
     - +0.050 (sign-off, fast)
     - 
     - 0
     - 1,201,138
   * - b8
     - ``pimc_branch``
     - b7 with the third ECO pass (one skew buffer on port registers)
     - ECO routed, sign-off OPEN (size, slack)
     - -0.102 (sign-off)
     - -0.18
     - +0.050 (sign-off, fast)
     - 
     - 0
     - 1,201,184
   * - t7
     - ``pimc``
     - e8fff12, flow of 12e9161 (hold margin at the blocks' pins), routed views of b5, clean checkout
     - GDS, sign-off FAIL (stale pending rows, record), open slack and levels
     - -0.267 (sign-off, ``u_adc/ctrl[3]``)
     - -0.28
     - -0.007 (sign-off, fast, ``u_adc/ctrl[1]``)
     - 0
     - 0
     - 797,598
   * - t8
     - ``pimc``
     - t7 with the top ECO against b8's views and GDS
     - ECO routed, sign-off OPEN (slack, antenna, levels)
     - -0.083 (sign-off, ``u_adc/ctrl[6]``)
     - -0.10
     - -0.006 (sign-off, fast, ``u_adc/ctrl[1]``)
     - 
     - 0
     - 797,628

   * - b9
     - ``pimc_branch``
     - b8 with a fourth ECO pass (registers with too much skew give one buffer back, one skew
       buffer on port registers)
     - ECO routed, sign-off OPEN (size, slack)
     - -0.067 (sign-off, ``slope_q[22]``)
     - -0.08
     - +0.050 (sign-off, fast)
     - 
     - 0
     - 1,201,200
   * - b10
     - ``pimc_branch``
     - b9 with a fifth ECO pass (two skew buffers on port registers)
     - ECO routed, sign-off FAIL (slack, not on the pending list), open size
     - -0.010 (sign-off, ``u_array/b_q[26]``)
     - -0.01
     - +0.050 (sign-off, fast)
     - 
     - 0
     - 1,201,214
   * - b11
     - ``pimc_branch``
     - b10 with a sixth ECO pass (setup margin 0.05 ns in the sizing)
     - ECO routed, sign-off OPEN (size)
     - +0.027 (sign-off, ``u_array/b_i[25]``)
     - 0
     - +0.050 (sign-off, fast)
     - 
     - 0
     - 1,201,224
   * - t9
     - ``pimc``
     - t7 with the top ECO (fixed setup uncertainty, ADC control window, antenna repair) against
       b8's views and GDS
     - ECO routed, sign-off FAIL on a pending row left from t8 (antenna), open slack and levels
     - -0.016 (sign-off, ``main_rdata[21]``)
     - -0.02
     - +0.053 (sign-off, fast)
     - 
     - 0
     - 797,677
   * - t10
     - ``pimc``
     - t9 with a second top ECO pass (setup margin 0.05 ns)
     - ECO routed, sign-off OPEN (levels)
     - +0.120 (sign-off, ``u_adc/ctrl[6]``)
     - 0
     - +0.054 (sign-off, fast)
     - 
     - 0
     - 797,679
   * - b12
     - ``pimc_branch``
     - e8fff12, clean-checkout ``make signoff`` of f2f1910: b5's placement, clock tree, route and
       six ECO passes
     - ECO routed, sign-off FAIL (slack, record), open size
     - -0.005 (sign-off, clock gate enable in ``g_window[1]``)
     - -0.005
     - +0.046 (sign-off, fast)
     - 
     - 0
     - 1,199,300
   * - t11
     - ``pimc``
     - e8fff12, the same ``make signoff``: synthesis to GDS and two ECO passes against b12's views
     - ECO routed, sign-off FAIL (slack, electrical, record), open levels
     - -0.003 (sign-off, ``u_adc/ctrl[2]``)
     - -0.003
     - +0.055 (sign-off, fast)
     - 
     - 0
     - 790,732
   * - b13
     - ``pimc_branch``
     - b12 with a seventh ECO pass (sizing with margin 0.05 ns, no skew)
     - ECO routed, sign-off OPEN (size) with ``--record``; FAIL on the record check before
     - +0.034 (sign-off)
     - 0
     - +0.046 (sign-off, fast)
     - 
     - 0
     - 1,199,306
   * - t12
     - ``pimc``
     - t11 with a third top ECO pass (capacitance on the extracted wires) against b12's views
     - ECO routed, sign-off OPEN (levels) with ``--record``; FAIL on the record check before
     - +0.114 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 
     - 0
     - 790,777

   * - p2
     - ``pimc_branch``
     - b5's netlist, the placer keeping no resizer change (``GPL_KEEP_OVERFLOW = 0``)
     - detailed placement
     - -6.39
     - -6480.6
     - 
     - 
     - 
     - 
   * - p3, p4
     - ``pimc_branch``
     - b5's placed (p3) and resized (p4) database, setup repair at placement
     - repair and legalization, own sessions
     - -1.74 (p3), -0.65 (p4) after legalization
     - 
     - 
     - 
     - 
     - 
   * - n1
     - ``pimc_branch``
     - e8fff12, synthesis without yosys's generic ABC pass (``SYNTH_ARGS = -noabc``)
     - detailed placement
     - -0.88
     - -30.7
     - 
     - 
     - 
     - 
   * - p5, n2
     - ``pimc_branch``
     - n1 with setup repair after the placement's ``repair_design`` (p5 own session, n2 the
       flow's hook)
     - detailed placement
     - -0.03 (p5), +0.02 (n2)
     - -0.16 (p5), 0 (n2)
     - 
     - 
     - 
     - 
   * - b14
     - ``pimc_branch``
     - e8fff12, flow of 82371b7 (seven ECO passes), clean checkout, from the ECO stage
     - ECO routed, sign-off OPEN (size)
     - +0.034 (sign-off)
     - 0
     - +0.046 (sign-off, fast)
     - 
     - 0
     - 1,199,306
   * - t13
     - ``pimc``
     - e8fff12, flow of 82371b7 (three ECO passes), views of b14, clean checkout, from synthesis
     - ECO routed, sign-off FAIL (record: ``excepted_endpoints`` 2922 against 2916), open levels
     - +0.177 (sign-off); placed -0.18
     - 0; placed -1.02
     - +0.049 (sign-off, fast)
     - 0
     - 0
     - 796,767
   * - b15
     - ``pimc_branch``
     - e8fff12, flow of 34b5fcd (synthesis without the generic ABC pass, setup repair at
       placement, outline from 940,000 um2), clean checkout, from synthesis
     - ECO routed, sign-off OPEN (size) with ``--record``; floorplan check FAIL (56.5%)
     - +0.037 (sign-off); placed 0.00
     - 0; placed 0
     - +0.056 (sign-off, fast)
     - 0
     - 0
     - 1,203,876
   * - t14
     - ``pimc``
     - e8fff12, flow of 34b5fcd, views of b15, clean checkout, from synthesis
     - ECO routed, sign-off OPEN (levels) with ``--record``
     - +0.105 (sign-off); placed -0.35
     - 0; placed -1.48
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 789,709
   * - b16
     - ``pimc_branch``
     - e8fff12, flow of 14be84c (outline from 1,020,000 um2), clean checkout
     - detailed placement, floorplan check PASS (52.7%)
     - -0.02
     - -0.02
     - 
     - 
     - 
     - 
   * - t15
     - ``pimc``
     - e8fff12, flow of 14be84c, placement views of b16
     - detailed placement, floorplan check PASS
     - -0.22
     - -0.37
     - 
     - 
     - 
     - 

   * - b17
     - ``pimc_branch``
     - e8fff12, flow of 8920438 (no ``sg13g2_buf_1`` in the repair steps), clean checkout
     - detailed placement, stopped
     - -1.39
     - -205.9
     - 
     - 
     - 
     - 
   * - b18
     - ``pimc_branch``
     - e8fff12, flow of 3db55fe (reset bounds to the registers, ECO judge, clock-gate margin,
       extraction at 1.12 and 0.88), clean checkout, ECO rerun unchanged under eb8629a and 16f816e
     - ECO routed (one pass), ``SIGNOFF PASS`` with ``--record``
     - +0.032 (sign-off); before the ECO -0.244 (judge); placed -0.11
     - 0; placed -0.56
     - +0.041 (sign-off, fast)
     - 0
     - 0
     - 1,198,720
   * - t16
     - ``pimc``
     - e8fff12, flow of 3db55fe, views of b18, clean checkout
     - routed, ECO stopped on ``GRT-0116`` in its first pass
     - before the ECO -0.312 (judge)
     - 
     - +0.005 (judge, fast)
     - 0
     - 
     - 
   * - t17
     - ``pimc``
     - e8fff12, flow of eb8629a (incremental global route with overflow allowed), views of b18,
       rebuilt from synthesis in t16's build
     - ECO routed, three passes, judge -0.027 at slow, not signed off
     - -0.027 (judge); before the ECO -0.13 (ECO session); placed -0.43
     - placed -5.73
     - +0.086 (judge, fast)
     - 
     - 0
     - 
   * - t18
     - ``pimc``
     - e8fff12, flow of 16f816e (rebuffer chains bypassed in the ECO), t17's routed database
     - ECO routed (one pass), ``SIGNOFF PASS`` with ``--record``
     - +0.049 (sign-off); placed -0.43 (t17)
     - 
     - +0.055 (sign-off, fast)
     - 
     - 0
     - 
   * - b19
     - ``pimc_branch``
     - e8fff12, flow of a676892, clean checkout at 8 threads, uninterrupted
     - ECO routed (one pass); netlist, DEF and ECO DEF byte for byte those of b18; no checks
     - as b18
     - as b18
     - as b18
     - 0
     - 0
     - as b18
   * - t19
     - ``pimc``
     - e8fff12, flow of a676892, views of b19, same run as b19
     - routed; ECO stopped on ``DRT-0352`` in its antenna repair
     - +0.12 (flow, routed)
     - 0
     - 
     - 
     - 
     - 
   * - t19a
     - ``pimc``
     - e8fff12, flow of d3f4868 (clock aligned with the partitions), t18's placement, views of b18
     - ECO routed (two passes), budget check passes; trial, no sign-off
     - +0.052 (judge); before the ECO -0.271 (judge), -0.09 (flow)
     - 
     - +0.048 (judge, fast)
     - 0
     - 0
     - 
   * - b20
     - ``pimc_branch``
     - e8fff12, flow of d3f4868 (hold share of 0.15 ns), clean checkout at 8 threads
     - ECO, stopped in its third pass (two slew misses left by every pass)
     - +0.021 (judge, pass 2); global route -0.116
     - 
     - +0.052 (judge, fast, pass 2)
     - 0
     - 
     - 
   * - t19x
     - ``pimc``
     - e8fff12, t19's routed database, one ECO pass of 0dd30fa (slew repair in every pass, plain
       guides before each detailed route)
     - ECO routed past the antenna repair (three nets' guides marked congested, no ``DRT-0352``);
       trial
     - -0.125 (judge, one pass of three)
     - 
     - +0.050 (judge, fast)
     - 
     - 0
     - 
   * - b21
     - ``pimc_branch``
     - e8fff12, flow of 0dd30fa (hold share, slew repair in every ECO pass), clean checkout at 12
       threads, uninterrupted
     - ECO routed (one pass), ``SIGNOFF PASS`` in make's own run, record included
     - +0.030 (sign-off); before the ECO -0.116 (global route); placed -0.11
     - placed -0.56
     - +0.037 (sign-off, fast)
     - 0
     - 0
     - 
   * - t21
     - ``pimc``
     - e8fff12, flow of 0dd30fa (clock aligned with the partitions), views of b21, same run as b21
     - ECO routed (three passes), ``SIGNOFF FAIL`` on slack alone
     - -0.041 (sign-off); ECO passes -0.368, -0.061, -0.047 (judge); routed +0.22 (flow); placed
       -0.37
     - placed -2.35
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 
   * - t21x
     - ``pimc``
     - e8fff12, t21's third ECO pass, two more passes with useful skew (``TOP_ECO_SKEW_ROUNDS=2``)
     - ECO routed; trial, no sign-off
     - +0.080 (judge)
     - 
     - +0.071 (judge, fast)
     - 
     - 0
     - 
   * - b22
     - ``pimc_branch``
     - e8fff12, flow of 88ddef2 (top ECO at the budgets), clean checkout at 12 threads,
       uninterrupted, new machine
     - ECO routed (one pass), ``SIGNOFF PASS`` in make's own run; same figures as b21
     - +0.030 (sign-off); before the ECO -0.14 (global route); placed -0.11
     - placed -0.56
     - +0.037 (sign-off, fast)
     - 0
     - 0
     - 
   * - t22
     - ``pimc``
     - e8fff12, flow of 88ddef2, views of b22, same run as b22
     - ECO routed (three passes), ``SIGNOFF FAIL`` on a stale pending row alone; every own check
       passes
     - +0.132 (sign-off); ECO passes +0.066, -0.102, +0.127 (judge); routed +0.42, global route
       -0.21 (flow); placed -0.47
     - placed -5.88
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - 
   * - b23
     - ``pimc_branch``
     - e8fff12, flow of 392abfe (that of 88ddef2), clean checkout at 12 threads, uninterrupted
     - ECO routed (one pass), ``SIGNOFF PASS`` in make's own run; byte for byte as b22
     - +0.030 (sign-off); before the ECO -0.14 (global route); placed -0.11
     - placed -0.56
     - +0.037 (sign-off, fast)
     - 0
     - 0
     - 
   * - t23
     - ``pimc``
     - e8fff12, flow of 392abfe, views of b23, same run as b23; another pin order than t22
     - ECO routed (two passes), ``SIGNOFF FAIL`` on the record alone (wire length)
     - +0.132 (sign-off); ECO passes +0.115, +0.126 (judge); routed +0.16, global route -0.50
       (flow); placed -0.74
     - placed -3.89
     - +0.027 (sign-off, fast)
     - 0
     - 0
     - 
   * - b24
     - ``pimc_branch``
     - e8fff12, flow of db49eed (top ports in name order), clean checkout at 12 threads, ended by a
       session stop in the top's routing and taken up by the same command in the same build folder
     - ECO routed (one pass), ``SIGNOFF PASS``; byte for byte as b22
     - +0.030 (sign-off); before the ECO -0.14 (global route); placed -0.11
     - placed -0.56
     - +0.037 (sign-off, fast)
     - 0
     - 0
     - 
   * - t24
     - ``pimc``
     - e8fff12, flow of db49eed, views of b24, same run as b24
     - ECO routed (six passes, never judged clean), ``SIGNOFF FAIL`` on capacitance
       (``tx_data[23]`` 614.6 fF, at most 600) and setup (``u_adc/ctrl[2]``); record passes
     - -0.035 (sign-off); ECO passes +0.155, +0.155, +0.154, +0.013, +0.154, -0.040 (judge); routed
       +0.52, global route -0.26 (flow); placed -0.95
     - placed -13.67
     - +0.052 (sign-off, fast)
     - 0
     - 0
     - 
   * - t25
     - ``pimc``
     - e8fff12, flow of 1b0a01f (transmit inputs at twice the spacing), views of b24, top stages only
       in a copy of t24's build folder
     - ECO routed (two passes), ``SIGNOFF FAIL`` on the pending row that eeb66bf removes alone;
       every own check passes
     - +0.122 (sign-off); ECO passes -0.242, +0.117 (judge); routed +0.42, global route -0.25
       (flow); placed -0.95
     - placed -13.67
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 
   * - b26
     - ``pimc_branch``
     - e8fff12, flow of eeb66bf, clean checkout at 12 threads, uninterrupted
     - ECO routed (one pass), ``SIGNOFF PASS`` in make's own run and with ``--release``; byte for
       byte as b22
     - +0.030 (sign-off); before the ECO -0.14 (global route); placed -0.11
     - placed -0.56
     - +0.037 (sign-off, fast)
     - 0
     - 0
     - 
   * - t26
     - ``pimc``
     - e8fff12, flow of eeb66bf, views of b26, same run as b26
     - ECO routed (three passes), ``SIGNOFF PASS`` in make's own run and with ``--release``; every
       own check passes
     - +0.129 (sign-off); ECO passes -0.242, -0.125, +0.124 (judge); routed +0.42, global route
       -0.25 (flow); placed -0.95
     - placed -13.67
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 
   * - t27
     - ``pimc``
     - e8fff12, flow of 5f39b45 (ADC registers and clock nets sorted by name), views of b26, top
       stages only in a copy of t25's build folder
     - ECO routed (two passes), byte for byte as t25 from the clock tree on; ``SIGNOFF PASS`` at
       both levels; flat timing, start states and budgets stopped unfinished
     - +0.122 (sign-off); ECO passes -0.242, +0.117 (judge, as t25); placed -0.95
     - placed -13.67
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 
   * - b28
     - ``pimc_branch``
     - e8fff12, flow of b4e8a8f (release 1.3), clean checkout at 12 threads, uninterrupted
     - ECO routed (one pass), ``SIGNOFF PASS`` in make's own run and with ``--release``; byte for
       byte as b26
     - +0.030 (sign-off); before the ECO -0.14 (global route); placed -0.11
     - placed -0.56
     - +0.037 (sign-off, fast)
     - 0
     - 0
     - 
   * - t28
     - ``pimc``
     - e8fff12, flow of b4e8a8f, views of b28, same run as b28
     - ECO routed (two passes), ``SIGNOFF PASS`` in make's own run and with ``--release``; byte for
       byte as t27 from placement to the ECO netlist; every own check passes; hand-off read back in
       30 of 30 steps
     - +0.122 (sign-off); ECO passes -0.242, +0.117 (judge); placed -0.95
     - placed -13.67
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 
   * - a1
     - ``pimc_branch``
     - 60f685f, flow of 60f685f at 4 threads, branch ``area-power``
     - detailed placement, with 75,857 logic cells synthesized and 10,325 buffers placed
     - placed -0.11
     - placed -0.56
     - 
     - 
     - 
     - 
   * - s1
     - ``pimc_branch``
     - merge of 1e1be0b and 4552031, modules above 3,500 kept, ``-noabc``, Brent-Kung carries, at 8
       threads in a working tree
     - global route (stopped in the hook after it, ``EST-0104``); 58,946 logic cells placed
     - -0.137 (global route, repaired); -0.468 before repair; placed -0.03
     - placed -0.06
     - +0.08 (tree)
     - 0
     - 
     - 
   * - u1
     - ``pimc``
     - merge of 1e1be0b and 4552031, generic ABC pass, against s1's placed views
     - detailed placement
     - -0.754
     - -5.48
     - 
     - 
     - 
     - 
   * - u2
     - ``pimc``
     - as u1 with ``-noabc``
     - detailed placement
     - +0.360
     - 0
     - 
     - 
     - 
     - 
   * - u3
     - ``pimc``
     - as u2, against s1's views of its clock tree, at 4 threads
     - global route (stopped in detailed routing)
     - +0.01 (global route); -0.426 before repair; placed +0.276
     - placed 0
     - -0.09 (global route, slow)
     - 0
     - 
     - 
   * - b29
     - ``pimc_branch``
     - 46df45a, clean checkout at 12 threads
     - global route, stopped by ``EST-0104`` in the partition's hook, with s1's figures
     - -0.137 (global route)
     - 
     - 
     - 0
     - 
     - 
   * - b30
     - ``pimc_branch``
     - 375a3e8, clean checkout at 12 threads
     - ECO routed (two passes); sign-off FAIL on one clock buffer's fanout and the record
     - +0.037 (sign-off); ECO passes -0.586, +0.033 (judge); global route -0.137; placed -0.03
     - placed -0.06
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - 
   * - t30
     - ``pimc``
     - 375a3e8, views of b30, same run as b30
     - ECO routed (six passes); sign-off FAIL on levels and the record; budget check 1 of 96 lines
       over (``u_branch0/scan_in[1]``)
     - +0.142 (sign-off); ECO passes -0.082, +0.137 (judge); placed 0
     - placed 0
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 
   * - b31
     - ``pimc_branch``
     - 6298a94, flow of cbfb1e2 (release 1.4), clean checkout at 12 threads
     - ECO routed (two passes); ``SIGNOFF PASS`` with ``--release`` after the record was renewed
       from it; placement byte for byte as b30
     - +0.033 (sign-off); ECO passes -0.564, +0.030 (judge); global route -0.113; placed -0.03
     - placed -0.06
     - +0.047 (sign-off, fast)
     - 0
     - 0
     - 
   * - t31
     - ``pimc``
     - 6298a94, flow of cbfb1e2, views of b31, same run as b31
     - ECO routed (two passes); ``SIGNOFF PASS`` with ``--release`` after the record was renewed;
       every own check passes (budgets 96 of 96); hand-off read back in 30 of 30 steps
     - +0.135 (sign-off); ECO passes -0.377, +0.129 (judge); placed +0.21
     - placed 0
     - +0.039 (sign-off, fast)
     - 0
     - 0
     - 
   * - b32
     - ``pimc_branch``
     - f00e5d2 (spare cells), placement at 8 threads, later stages at 10
     - ECO routed (one pass); sign-off FAIL on structure, grid, ir, parasitics and constrained, all
       on the spare cells
     - +0.034 (sign-off); ECO pass +0.032 (judge); global route -0.32; placed -0.29
     - 
     - +0.043 (sign-off, fast)
     - 0
     - 0
     - 
   * - t32
     - ``pimc``
     - f00e5d2, views of b32, same run as b32
     - routed; floorplan check passed (73 spare clusters, 145.2 um); ECO stopped in the budget step
       on ``u_branch0/rst_n``
     - placed +0.27
     - placed 0
     - 
     - 
     - 
     - 
   * - b33
     - ``pimc_branch``
     - a82485a, ECO passes 1 to 3 with c8e39a2 and 4 to 6 with ccdb2a0, 10 threads
     - ECO routed (six passes); sign-off FAIL on the record alone (power 64.402 mW)
     - +0.056 (sign-off); ECO passes -0.649, -0.054, +0.0085, +0.0086, +0.0085, +0.054 (judge);
       placed -0.29
     - 
     - +0.052 (sign-off, fast)
     - 0
     - 0
     - 
   * - t33
     - ``pimc``
     - a82485a, views of b33's base variant, same run as b33
     - routed and extracted, no ECO; floorplan check passed (73 spare clusters, 144.1 um)
     - 
     - 
     - 
     - 
     - 
     - 
   * - b34
     - ``pimc_branch``
     - ccdb2a0 (clean checkout, 8 threads); a stop ended it in the ECO, which ran again whole in the
       same checkout
     - ECO routed (six passes); sign-off FAIL on the record alone (power 64.402 mW)
     - ECO passes -0.649, -0.054, +0.0085, +0.0086, +0.0085, +0.054 (judge); placed -0.29
     - 
     - +0.051 (judge, fast)
     - 
     - 
     - 
   * - t34
     - ``pimc``
     - ccdb2a0, views of b34, same run as b34
     - ECO routed (four passes); sign-off FAIL on lvs (one short), levels and record; floorplans,
       ADC clock, AVDD, strap drop and scan shift passed; stopped before flat timing
     - ECO passes -0.408, -0.006, -0.162, +0.138 (judge), all at ``u_adc/ctrl[6]``
     - 
     - +0.046 (judge, fast)
     - 
     - 
     - 
   * - b35
     - ``pimc_branch``
     - 187c52b (spare clock gate), clean checkout, 8 threads
     - stopped at the tree step: the tree builder could not move the clock pin of the
       ``dont_touch`` spare clock gate (ODB-0370)
     - placed -0.21
     - 
     - 
     - 
     - 
     - 
   * - b36
     - ``pimc_branch``
     - 775523e (clean checkout, 8 threads); record renewed in efb9c30
     - ECO routed (two passes); ``SIGNOFF PASS``, also with ``--release`` after the record was
       renewed; floorplan and scan shift passed; start-state failed on the spare flops and passed
       with 41df31d
     - +0.061 (sign-off); ECO passes -0.581, +0.054 (judge); global route -0.342; placed -0.21
     - 
     - +0.049 (sign-off, fast)
     - 0
     - 0
     - 
   * - t36
     - ``pimc``
     - 775523e, views of b36, same run as b36
     - ECO routed (one pass); ``SIGNOFF PASS``, also with ``--release`` after the record was
       renewed; every own check passes (budgets 96 of 96)
     - +0.064 (sign-off); ECO pass +0.056 (judge); placed +0.14
     - 
     - +0.063 (sign-off, fast)
     - 0
     - 0
     - 
   * - e1
     - ``pimc_branch``
     - b36 with the ECO at_limit, first spare mapping
     - metal ECO routed on Metal2 and Metal3, changed nets routed whole; 10 violations at spare outputs under held wires
     - 
     - 
     - 
     - 
     - 10
     - 
   * - e2
     - ``pimc_branch``
     - as e1
     - the same with Metal1 allowed
     - 
     - 
     - 
     - 
     - 8
     - 
   * - e3
     - ``pimc_branch``
     - second mapping
     - nets near the used outputs free to move: clean, but 67 nets changed on Metal2 to Metal5; dropped
     - 
     - 
     - 
     - 
     - 0
     - 
   * - e4
     - ``pimc_branch``
     - branches from the nearest pin of a net that gains pins
     - clean on Metal2 and Metal3; a tie net lost its Metal4
     - 
     - 
     - 
     - 
     - 0
     - 
   * - e5
     - ``pimc_branch``
     - cells off Metal4 ties
     - clean; ECO judge failed on delay[22] and the cap of delay[21]
     - -0.183 (judge)
     - 
     - +0.049 (judge, fast)
     - 
     - 0
     - 
   * - e6
     - ``pimc_branch``
     - short taps, buffered bits
     - one spacing violation at the select
     - 
     - 
     - 
     - 
     - 1
     - 
   * - e7
     - ``pimc_branch``
     - select by nand2 and mux2
     - clean; judge clean after the branch order; sign-off electrical failed on fanout (11, 9 of 8)
     - +0.054 (judge)
     - 
     - +0.049 (judge, fast)
     - 
     - 0
     - 
   * - e8
     - ``pimc_branch``, ``pimc``
     - source 1 D[5], D[6] from their flops
     - sign-off failed: [frozen] layers, top database a copy, 25 spacings and one short against unheld patches
     - +0.054 (judge)
     - 
     - +0.049 (judge, fast)
     - 
     - 26 (sign-off)
     - 
   * - e9
     - ``pimc_branch``
     - patches held, anchors checked
     - clean in two attempts
     - 
     - 
     - 
     - 
     - 0
     - 
   * - e10
     - ``pimc_branch``, ``pimc``
     - make signoff of a2f3e14 on the build of b36/t36
     - release 1.5 lane passed again (both ``SIGNOFF PASS``); at_limit partition failed [frozen] on Metal1 via plates and one M2 notch, top [frozen] outline
     - +0.061 (sign-off)
     - 
     - +0.049 (sign-off, fast)
     - 
     - 1 (sign-off)
     - 
   * - e11
     - ``pimc_branch``, ``pimc``
     - 1ea4b73, ECO stages again on the build of b36/t36; record renewed in f02745d and 17f6a98
     - at_limit variants of both levels; ``SIGNOFF PASS`` with ``--release`` on both at_limit
       configurations; 14 of 14 at_limit checks pass; hand-off read back in 30 of 30 steps. Release
       1.6
     - +0.061 / +0.064 (sign-off)
     - 
     - +0.049 / +0.063 (sign-off, fast)
     - 
     - 0
     - 
   * - c1
     - model of ``pimc_branch``
     - 9fa99e9, ``tests/branch/converge.py``
     - 2000 noise realizations at fractions of 0.40 to 0.60, 25.27 to 28.39 dB (median 26.50 dB);
       the four cases of the specification
     - 
     - 
     - 
     - 
     - 
     - 
   * - c2
     - model of ``pimc_branch``
     - 8a03bb3, ``tests/branch/converge.py`` with a basis flat up to +-0.293
     - 420 noise realizations at fractions of 0.40 to 0.60, 24.74 to 27.60 dB (median 26.10 dB), one
       below 25 dB; 60 more with both bases, median 25.98 dB flat and 26.47 dB with run c1's basis
     - 
     - 
     - 
     - 
     - 
     - 
   * - c3
     - model of ``pimc_branch``
     - c4bd96d, ``tests/branch/converge.py``
     - 6000 noise realizations at each of 100.55 (D = 101) and 215.55 (D = 216), 25.00 to 27.79 dB
       (mean 26.32 dB, standard deviation 0.40 dB), and 24.95 dB at 84.54; at 240.97 five of 2000
       below 24.5 dB (18.49 to 22.85 dB), two of 2000 drawn from 240.5 to 241.0; echoes below 16
       and ramps at both ends of the range
     - 
     - 
     - 
     - 
     - 
     - 
   * - b37
     - ``pimc_branch``
     - 9950fa0, empty build folder of a new checkout, 8 threads; the inputs of b36 by content
     - ECO routed (two passes), every figure of b36 again
     - ECO passes -0.581, +0.054 (judge); global route -0.342; placed -0.30
     - 
     - +0.049 (judge, fast)
     - 0
     - 0
     - 1,090,850
   * - e12
     - ``pimc_branch``
     - b37 with the ECO at_limit (its scripts unchanged since 1ea4b73)
     - at_limit variant, route clean in its second attempt; ``SIGNOFF PASS`` with ``--release``
       (31 checks) with release 1.6's recorded figures. Release 1.7
     - +0.061 (sign-off)
     - 
     - +0.049 (sign-off, fast)
     - 
     - 0
     - 
   * - t37
     - ``pimc``
     - 9950fa0 (residual serializer mended), views of b37, ECO on e12's views, same build as b37
     - ECO routed (one pass); ``SIGNOFF PASS`` with ``--record`` and ``--release``; ``make
       signoff`` of aad1d9f 18 of 18 (the run of c3e1c8e failed the top's sign-off on a race of its
       lanes). Release 1.7
     - +0.105 (sign-off); ECO pass +0.108 (judge); global route +0.06; placed +0.42
     - 
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - 818,499
   * - b38
     - ``pimc_branch``
     - fdfdc59, empty build folder of a new checkout, 8 threads; the inputs of b37 to the final stage by content
     - ECO routed (two passes) with 744 diodes at the SRAMs' pins; ``SIGNOFF PASS`` (30 checks)
     - +0.018 (sign-off); ECO passes -0.5743, +0.0110 (judge); global route -0.342
     - 
     - +0.048 (sign-off, fast)
     - 0
     - 0
     - 
   * - e13
     - ``pimc_branch``
     - b38 with the ECO at_limit (its scripts unchanged since 1ea4b73)
     - at_limit variant, route clean in its second attempt, ``[frozen]`` 15 of 15; ``SIGNOFF PASS``
       (31 checks)
     - +0.018 (sign-off)
     - 
     - +0.048 (sign-off, fast)
     - 
     - 0
     - 1,096,988 (sign-off)
   * - t38
     - ``pimc``
     - fdfdc59, views of b38, ECO on e13's views, same build as b38; the inputs of t37 to the clock tree by content
     - ECO routed (two passes) with 973 diodes at the partitions' and the ADC's pins; ``SIGNOFF PASS``
       (31 checks, record 18 of 18)
     - +0.211 (sign-off); ECO passes -0.0735, +0.2064 (judge); global route +0.077; placed +0.42
     - 
     - +0.061 (sign-off, fast)
     - 0
     - 0
     - 823,912 (sign-off)

Figures marked sign-off come from the ``signoff`` command's timing with extracted parasitics; the
others are the flow's own reports. The ECO runs b6 to b13 and t8 to t12 were routed by the ECO script, which
keeps no overflow figure. The DRC column counts the router's violations for the flow runs.

Records
-------

- ``synth_branch_first.rst``: first synthesis of the partition and the choice of K.
- ``synth_branch_timing.rst``: pipelining of the partition for 7.2338 ns (runs b1 and b2).
- ``synth_top_first.rst``: first synthesis of the top and the pipelining of the basis generator
  (runs t1 and t2).
- ``placement_first.rst``: the first placements of both levels (runs b2 and t3).
- ``synth_branch_timing2.rst``: RTL cuts of the partition on branch ``rtl-timing`` and their
  placement in the project's build (run b4).
- ``clock_tree_first.rst``: the partition's clock tree with repair (run b3).
- ``route_first.rst``: routing and the first whole sign-off run of the partition (run b3).
- ``route_top_first.rst``: routing and sign-off of the top, flat timing and the own checks (runs t5
  and t6).
- ``route_second.rst``: useful skew in the partition, the flow margins, the ECO stage and the
  clean-checkout ``make signoff`` run (runs b5 to b8, t7 and t8).
- ``route_third.rst``: setup uncertainty at the blocks' clock pins, the ADC control window,
  antenna repair and skew given back in the ECO (runs b9 to b11, t9, t10).
- ``route_fourth.rst``: the clean-checkout ``make signoff`` of f2f1910 (runs b12, t11), the flat
  timing check's faults, a last ECO pass at each level (runs b13, t12) and timing repair at
  placement.
- ``placed_timing.rst``: the partition's slack at placement, synthesis without yosys's generic ABC
  pass, setup repair at placement, and the clean-checkout ``make signoff`` of that flow (runs p2
  to p5, n1, n2, b14 to b16, t13 to t15).
- ``closure.rst``: the excepted endpoints in the record, the ECO judge, clock-gate enables, the
  partition's slack before the ECO, the partition budgets at the top and the clock alignment, the
  ECO's slew repair and plain guides, the release run, the run of 0dd30fa, the top's ECO at the
  partition budgets, the runs of 88ddef2, 392abfe and db49eed, the transmit inputs at twice the
  spacing, the run of eeb66bf and release 1.2 (runs b17 to b26, t16 to t27, trials t19a, t19x and
  t21x).
- ``area_power_first.rst``: where the partition's cells and clock power go, and synthesis, RTL and
  placement trials toward the area and power recovery, on branch ``area-power`` (runs a1 to a9).
- ``basis_timing_first.rst``: the top's cube stage at placement and its carry-select form on branch
  ``basis-timing``.
- ``handoff.rst``: stand-alone SDC, timing models per mode with their wrapper SDC and the read-back
  against sign-off and the netlists, the drop along the top's straps, and the run of b4e8a8f and
  release 1.3 (runs b28, t28).
- ``release14.rst``: the partition's and the top's synthesis without the generic ABC pass, the
  trials on the merged branches, the clean-checkout runs that failed and why, the ECO's hold on the
  partitions' inputs, the clock fanout split in the partition, and the run of release 1.4 (runs s1,
  u1 to u3, b29 to b31, t30, t31).
- ``flat_timing_test15.rst``: the flat timing test's dropped-nets case on runs b31 and t31, where
  the base netlists without antenna diodes left 22 drivers partly annotated.
- ``release15.rst``: spare clusters at both levels, the trial run b32/t32 and its sign-off faults
  (spare clocks and supplies, a wire read in pieces, the top ECO's budget step on the reset), the
  candidate run b33/t33, the clean-checkout run b34/t34 of ccdb2a0, the spare flops' clock gate and
  the ECO's setup margin, and the run of release 1.5 (runs b35, b36, t36).
- ``release16.rst``: the metal-only ECO ``at_limit`` on release 1.5, its gate list on the spare
  clusters, the held route and its faults, and the sign-off of release 1.6 (runs e1 to e11).
- ``release17.rst``: ADC strobes 4 cycles apart on the residual bus, the tail of ``resync`` and its
  bench runs on the RTL before and after the serializer's mend (runs r1 to r4), the build of
  release 1.7 and its sign-off (runs b37, e12, t37).
- ``convergence_worst.rst``: the model's cancellation at fractions near one half, the worst case of
  the specification's convergence conditions (run c1).
- ``convergence_basis.rst``: the model's cancellation with a basis flat up to +-0.293 of the sample
  rate against the basis of the specification's convergence conditions (run c2).
- ``antenna.rst``: antenna faults at the hardened blocks' edges in release 1.7's GDS, the
  project's antenna check of the GDS, the diodes at the SRAMs', partitions' and ADC's pins, and the
  build and sign-off of runs b38, e13 and t38.
- ``convergence_limits.rst``: the convergence limit's margin at fractions just above one half, the
  last half sample of the delay range and echoes below the lower limit (run c3).
