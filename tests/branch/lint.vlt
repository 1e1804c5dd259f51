`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*/tests/branch/sg13g2_slgcp_1.sv"
