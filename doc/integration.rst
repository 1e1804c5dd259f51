Integration notes
=================

These notes are for the chip team that places ``pimc`` in the radio SoC. The block is not signed off
yet, so sizes and timing below are from placement and will move.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - RTL (``rtl/``, top ``pimc``)
     - hand-written
     - bench passes on both levels
   * - ADC LEF, Liberty and stub (``views/adc/``, ``rtl/quad_rx_adc.sv``)
     - written from the ADC pin sheet
     - checked against each other by ``tests/adc_views/check_views.py``
   * - partition abstract LEF and Liberty per corner
     - ``make branch-views``
     - from the partition's clock tree before repair
   * - top GDS, LEF, Liberty, netlist, SPEF, SDC
     - ``make top-final`` and the views targets
     - not built yet

Placement in the SoC
--------------------

The top is a 2:1 rectangle of 4944.24 x 2472.12 um. The ADC abuts its south edge at the centre, so
the SoC floorplan must leave the ADC's south edge at the die boundary of the block, where AVDD and
AVSS enter on TopMetal2 pins under the ADC's east and west ends. AVDD and AVSS stay separate from the
digital grid and carry 60 mA together. The transmit bus enters on the west edge, the residual bus
leaves on the east edge, and the register port, clocks, resets and scan ports are on the north edge
of the centre column.

The block's digital supply pins are on TopMetal2. Its signals use Metal1 to TopMetal1.

Clocks and resets
-----------------

``clk`` (138.24 MHz) and ``reg_clk`` (50 MHz) are asynchronous. Both resets assert asynchronously and
are released inside the block. ``rst_n`` must be held for at least 2 ``clk`` cycles and ``reg_rst_n``
for at least 10 ``reg_clk`` cycles. The specification, section Resets, gives what each reset does
alone.

Test
----

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[4:0]`` and ``scan_out[4:0]``. Chains 0 to 3 run
on ``clk`` and chain 4 on ``reg_clk``. In this state of the flow only the partitions' flops are
stitched; the top's own flops are not yet on a chain. Shift runs at 25 MHz on both clocks.
