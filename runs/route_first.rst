First routing and sign-off of the partition (run b3)
====================================================

Run b3 routed the clock-tree database of ``clock_tree_first.rst`` (RTL of commit e8fff12) on
Metal2 to Metal5, filled it with plain fill cells and streamed the GDS. The whole sign-off run on
``signoff/pimc_branch.toml`` followed, on the final database and GDS.

Routing
-------

Global routing had no overflow, with Metal2 and Metal3 at 59% and 62% of their reduced capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          175001        103117           58.92%             0 /  0 /  0
   Metal3          301256        185668           61.63%             0 /  0 /  0
   Metal4          429610         75226           17.51%             0 /  0 /  0
   Metal5          476214         97803           20.54%             0 /  0 /  0

The first attempt repaired every failing endpoint after global routing (1,619 of them, worst
-1.58 ns with global-route parasitics) and had reached only iteration 370 after ten minutes
without moving the worst slack. The repair there now works on the worst 5% of endpoints, and the
step took 8 minutes. Detailed routing ended with no violation and antenna repair found none. The
route stage took 37 minutes on 8 threads, and the final stage 4 minutes.

Sign-off
--------

The run with ``--record`` (10.5 minutes) ended:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 22 s
   OPEN  electrical   11 of 19 items passed, 123 s
   OPEN  slack        38 of 39 items passed, 126 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  lvs          10 of 10 items passed, 588 s
   PASS  drc          3 of 3 items passed, 622 s
   SIGNOFF OPEN pimc_branch (not signed off): 25 passed; open: size, slack, electrical;
   not applicable: frozen, rebuilt, levels, goals, faults, record

The three open checks:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0573 ns (at least 0),
        u_array/g_tap[1].u_mul_iq/sum[1]$_DFF_P_/Q to u_array/gained_head_q[32]$_DFFE_PP_/D;
        733 of 11118 endpoints miss, by 228.3 ns in all
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        g_bank[3].u_bank/u_sram/u_macro/A_DOUT[8] 81.73 fF (at most 64)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst
        g_bank[3].u_bank/u_sram/u_macro/A_ADDR[6] 0.6261 ns (at most 0.5952)
   fail cells: 70113 cells (at most 54000), buffers and ties aside; 36000 planned

Hold is met at +0.027 ns. Setup at the fast corner and in shift mode is met. The first whole run
had also stopped on 22 unread inputs, the reserved bits of ``cfg_param``, which are now listed under
``[[allow]]``. The figures of the recorded run are in ``runs/signoff.csv``. The scan shift
simulation passes on the final netlist, all four chains at 1,366 flops.

What is left
------------

- Setup at the slow corner. The worst paths are the filter array's gained taps and gradients,
  which the RTL cuts on branch ``rtl-timing`` address. Those cuts placed worse in the project's
  build (``synth_branch_timing2.rst``), so the next step is to find why the placement spreads the
  normalization logic before they are taken again.
- The SRAM output pins of bank 3 drive up to 82 fF of routed wire against their 64 fF limit, and
  one address pin's slew is 5% over. A scripted ECO on the routed database (buffers at the SRAM
  pins) is the fix; it has not been written yet.
- The cell count stays over its limit at K = 2.
