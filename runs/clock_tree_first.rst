Clock tree of the partition (run b3)
====================================

Run b3 took the placement of run b2 (RTL of commit e8fff12) through the clock tree with timing
repair. Its first two attempts stopped on paths that no mode has, so the flow SDC changed twice
before the third attempt, which is the one kept. Timing is at the slow corner with placement
parasitics.

Phantom paths in the flow SDC
-----------------------------

The flow SDC left ``test_mode`` free, so ``rst_n`` reached every reset pin through the
synchronizer's bypass within one functional period. With the tree built, the repair spent its
time on 5,247 recovery endpoints:

.. code-block:: text

   Iter | ... |   WNS    |  StTNS  |   EnTNS  | Viol | Worst
    530 | ... |  -1.906  | -296.7  | -3605.5  | 5247 | g_bank[3].u_bank/count[2]$_DFF_PN0_/RESET_B

Holding ``test_mode`` at 0 in the flow, as the top already did, left 1,178 endpoints. The worst
were the shift enables of the clock gates (``u_icg_window/u_cell/SCE``, -2.71 ns before repair).
``scan_en`` arrives 60% into the period after the mean clock arrival, and a clock gate's clock pin
sits about 1.4 ns ahead of its registers. Shift mode runs at 40 ns, so the flow SDC now gives
paths from ``scan_en`` and ``scan_in`` and paths to ``scan_out`` five functional periods. The
sign-off modes are unchanged.

The bound on ``rst_n`` was one period without clock latency, but its input delay counts from the
mean clock arrival (2.84 ns here), which ``-ignore_clock_latency`` does not remove. The bound is
now two periods, at both levels.

Rebuffer chains
---------------

After setup repair and hold repair, the slack was -1.97 ns on a path through 46 ``rebuffer``
buffers in a row, all ``sg13g2_buf_1`` with one load each. Fifteen such chains held 274 cells in
the filter array. The hook now removes chains of four or more after the first setup pass and runs
a second pass without buffering. Removing them cost nothing:

.. code-block:: text

   Rebuffer chains: 274 cells in chains of four or more
   [INFO RSZ-0026] Removed 274 buffers.
          0* | ... |   -0.771 | ...   (before removal: -0.756)

Result
------

.. list-table::
   :header-rows: 1

   * - Attempt
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placement (as b2)
     - -1.17
     - -1441.4
     - 
   * - tree, before repair
     - -1.53
     - 
     - -0.77
   * - tree and repair, chains kept
     - -1.97
     - -429.9
     - +0.08
   * - tree and repair, chains removed (kept)
     - -0.86
     - -196.1
     - +0.08

The register clock pins arrive between 2.50 and 2.93 ns, and the four SRAM clock pins between
2.68 and 2.79 ns, so the SRAMs sit on the tree with their read capture flops. The worst paths
left are the gained taps (``g_source[].u_source/gained_q[]``), which the RTL of run b4 cuts.

Not checked here: hold at the fast corner alone and any extracted figure.
