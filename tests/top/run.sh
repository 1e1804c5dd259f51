#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/top_unit
mkdir -p $out

python3 -m model.decimator_design --check
python3 -m model.basis --out $out/cases
diff -r -I '^//' $out/cases tests/cases/top

verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module basis_tb -Mdir $out/basis \
  rtl/pimc_top_pkg.sv rtl/pimc_icg.sv rtl/pimc_basis_sine.sv rtl/pimc_basis_decimator.sv \
  rtl/pimc_basis.sv tests/top/sg13g2_slgcp_1.sv tests/top/basis_tb.sv > $out/basis_build.log 2>&1

verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --x-assign unique --x-initial unique \
  --top-module regport_tb -Mdir $out/regport \
  rtl/pimc_top_pkg.sv rtl/pimc_sync.sv rtl/pimc_reset_sync.sv rtl/pimc_icg.sv \
  rtl/pimc_reg_front.sv rtl/pimc_reg_file.sv tests/top/sg13g2_slgcp_1.sv tests/top/regport_tb.sv \
  > $out/regport_build.log 2>&1

status=0
for run in "$out/basis/Vbasis_tb" \
           "$out/regport/Vregport_tb" \
           "$out/regport/Vregport_tb +verilator+rand+reset+2 +verilator+seed+11" \
           "$out/regport/Vregport_tb +verilator+rand+reset+2 +verilator+seed+12"; do
  last=$($run | grep -v '^- ' | tail -n 1)
  echo "$run: $last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
