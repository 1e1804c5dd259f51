# Read by the top's ECO after the flow SDC. The ECO times the extracted
# parasitics, so the flow's extra hold uncertainty at the partitions' and the
# ADC's clock pins, which covers the placement and global-route estimates, is
# taken back to the mode files' 0.05 ns. Kept there, it makes the ADC's
# control pins miss setup (run t7: hold buffers of 1.1 ns against a window of
# about 1.3 ns between the sheet's hold and its setup at 65%). The setup side
# is given again, since a pin's uncertainty replaces the clock's on both sides.
set_clock_uncertainty -setup 0.22 [get_pins {u_branch*/clk u_adc/clk}]
set_clock_uncertainty -hold 0.05 [get_pins {u_branch*/clk u_adc/clk}]
