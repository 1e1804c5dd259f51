First routing and sign-off of the top (runs t5 and t6)
======================================================

The top was taken from synthesis to GDS twice on the RTL of commit e8fff12. Run t5 read the
partition's views from its clock tree (run b3) and run t6 the views of the routed partition. Both
routed on Metal2 to TopMetal1 without overflow or router violations.

Run t5
------

The sign-off run on t5 stopped in its netlist reader:

.. code-block:: text

   ERROR: Cannot add cell `\clkfan22620' because a signal with the same name was already created

The clock fanout hook named its buffers and their nets alike, and the scan stitching left a net
under each ``scan_out[i]`` name, which the written Verilog takes for the port. Both are renamed in
the flow now. The checks that ran showed a second fault: the abstract LEF of the partition's clock
tree has fewer obstructions than the routed partition's, so a top built on early views does not
match the views that sign-off reads. The top is therefore built on the routed partition's views.

Run t6
------

Run t6 repeated the flow on the routed partition's views. Global placement left one flop over a
partition, 230 um from the column's rows, and legalization failed (``DPL-0036``) until the
legalizer's reach was raised to 1000 sites.

The whole sign-off run then found a short between VDD and VSS on TopMetal2 at (2567.12, 550.00),
which LVS also reported:

.. code-block:: text

   FAIL  routing      fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 2567.120 550.000 um
   FAIL  lvs          fail shorts: 1 shorts: VDD [_36360_/VDD (2522.16, 1631.07)] with VSS [...]

The stub from the ADC's VSS pin to its strap crosses the VDD strap of the pair north of the halo,
on the same layer, and so does that strap's port pin. The power grid hook now cuts a strap and its
pin shape of the other net 5 um clear of each stub, with the vias there. For this run the same
procedure (``flow/pimc/supply_cut.tcl``) was applied to the routed database, which touches only
the supply wiring, and the GDS was streamed again.

Figures of the whole run after that patch are in ``runs/signoff.csv``. Setup is met at +0.204 ns.
The open items:

- Hold at the fast corner is -0.095 ns on 45 endpoints, from the ADC capture flops to the
  partitions' ``rx_data`` pins. The flow's own hold repair after global routing ended at +0.080 ns
  on these paths with its global-route parasitics and both corners loaded.
- Seven outputs of hold buffers drive up to 349 fF against 300 fF. They were added by the hold
  repair after global routing, which follows the last slew and capacitance repair.
- The partition is not signed off, so ``levels`` stays open.

The project's own checks on t6:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and keep-outs on the final database
     - pass; the new check of routed signals in the ADC halo was seen to fail on a halo made as
       large as the die (49,629 nets)
   * - scan shift, top with four partition copies
     - pass, chains of 6,782, 6,782, 6,782, 6,783 and 80 flops as reported
   * - ADC clock-pin skew
     - pass, 0.047 ns slow and 0.018 ns fast
   * - ADC interface at 65%
     - fail, control hold -0.025 ns at fast; data setup +1.615 ns, data hold +1.174 ns
   * - AVDD static drop
     - pass, 0.121% and 16% of the DC current limit
   * - flat timing, both netlists and each copy's parasitics
     - fail, see below

Flat timing reads the top and the four partition copies in one netlist:

.. code-block:: text

   mode     corner   setup_ns  setup_tns    hold_ns   hold_tns  unannotated  result
   func     slow       -1.355  -1971.655     -0.321     -2.861           36  FAIL unannotated setup hold
   func     fast        1.574      0.000     -0.241     -5.665           36  FAIL unannotated hold
   shift    slow       17.640      0.000     -0.322     -2.858           36  FAIL unannotated hold
   shift    fast       19.635      0.000     -0.241     -5.665           36  FAIL unannotated hold

The setup miss is the partition's own (-1.06 ns in its sign-off). The hold misses end at the top's
output ports (``scan_out[0]``, ``res_data[29]``). Flat, the mean clock arrival that the port budgets
count from includes the partitions' registers, which are clocked about 1.3 ns later than the top's,
so the output budgets shift against the top's flops; the hierarchical sign-off counts the top's
registers alone. The 36 partly annotated drivers (8 in each partition copy and 4 at the top) come
from the project's own extraction, which leaves some pin segments of those nets out; sign-off's
extraction annotates every loaded net at both levels.

Hold ECO (not kept)
-------------------

``flow/pimc/eco.tcl`` (since replaced by ``flow/scripts/eco.tcl``, which serves both levels) repairs hold and capacitance on the routed top with the extracted parasitics
of both corners. It locks the cells in place, so that only new and resized cells move, removes the
wires of their nets, and routes them again. Three attempts were made on run t6:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - hold margin 0.05 ns, then slew and capacitance repair
     - 61 hold buffers and 13 more buffers, 955 nets routed again in 6 minutes without violations.
       Sign-off: hold -0.066 ns on 12 endpoints (was -0.095 ns on 45), 5 pins over 300 fF (was
       7), but 28 nets break the antenna rule (``capture_data[102]`` at ``hold23990/A``, ratio
       500.9 against 200)
   * - 2
     - hold margin 0.2 ns, antenna repair
     - 6,638 endpoints under the margin, 9,488 nets to route again; the router stopped on a pin
       without an access point (``DRT-1231``) and the attempt was ended
   * - 3
     - hold margin 0.05 ns, antenna repair
     - 30 diodes; the router stopped with ``DRT-1231`` on the scan inputs of the ADC capture
       flops (``capture_data[65]``, ``capture_data[80]``) after rerouting the nets of each
       reported pin three times

The diodes land in the ADC register strip, where the capture flops sit three rows deep over their
pins, and block pin access there. The ECO is therefore a make target of its own (``make top-eco``)
and not part of ``make signoff``; the routed top of run t6 is what sign-off reads. The next step is
to give the strip room for hold buffers and diodes before routing, so that the repair after global
routing can finish the job.
