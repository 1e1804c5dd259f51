Runs
====

Each row is one run of the flow on the full-size design at the slow corner (slow_1p08V_125C, 0.22 ns
setup uncertainty, 5% OCV), with ideal clocks up to placement. Slack is in ns, area in um2 of
standard cells. A dash means the stage did not produce the figure. The records below the table give
cause and fix for the runs that decided something.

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

No run has reached routing, so hold at the fast corner, DRC and the extracted figures are not known
yet.

Records
-------

- ``synth_branch_first.rst``: first synthesis of the partition and the choice of K.
- ``synth_branch_timing.rst``: pipelining of the partition for 7.2338 ns (runs b1 and b2).
- ``synth_top_first.rst``: first synthesis of the top and the pipelining of the basis generator
  (runs t1 and t2).
- ``placement_first.rst``: the first placements of both levels (runs b2 and t3).
