#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/xcheck
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out/pimc_elab.v" "$out/xcheck.vvp" "$out/run.log"

# Icarus reads the RTL after Yosys has elaborated it, because it lacks parts of SystemVerilog.
rtl=$(ls rtl/*.sv | grep -v -e rtl/pimc_pkg.sv -e rtl/pimc_top_pkg.sv -e rtl/quad_rx_adc.sv | tr '\n' ' ')
cat > "$out/elab.ys" <<YOSYS
read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog -sv -lib rtl/quad_rx_adc.sv
read_slang rtl/pimc_pkg.sv rtl/pimc_top_pkg.sv $rtl --top pimc
hierarchy -top pimc
proc
bwmuxmap
memory
opt_clean
write_verilog -noattr $out/pimc_elab.v
YOSYS
yosys -q -l "$out/elab.log" -s "$out/elab.ys"

# The kit's clock gate without its timing checks, which Icarus cannot read. The checks also
# drive the delayed inputs, so those are tied to the pins.
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  | sed -e '/specify/,/endspecify/d' -e '/wire delayed_/d' -e 's/delayed_//g' > "$out/sg13g2_slgcp_1.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s pimc_xcheck_tb \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_slgcp_1.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/quad_rx_adc_model.sv "$out/pimc_elab.v" tests/xcheck/pimc_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
