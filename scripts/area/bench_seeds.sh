#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# The RTL is copied from RTL_DIR (rtl by default), with TAPS set in pimc_pkg. A seed of "locked"
# takes the bench's own vectors.
taps=${TAPS:-2}
out=build/branch/bench_seeds_k$taps
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out" build/vectors
sed 's#tests/cases/branch/#build/vectors/current/#' tests/branch/pimc_branch_tb.sv > "$out/pimc_branch_tb.sv"
rm -rf "$out/rtl" && cp -r "${RTL_DIR:-rtl}" "$out/rtl"
sed -i "s/localparam int TAPS = [0-9];/localparam int TAPS = $taps;/" "$out/rtl/pimc_pkg.sv"

ln -sfn "$PWD/tests/cases/branch" build/vectors/k2_seedlocked
for seed in "$@"; do
  [ -f build/vectors/k${taps}_seed$seed/expected.hex ] ||
    python3 -m tests.branch.make_vectors --taps "$taps" --seed "$seed" --out build/vectors/k${taps}_seed$seed > /dev/null
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module pimc_branch_tb -Mdir "$out" -o pimc_branch_tb \
  $(for f in pimc_pkg pimc_icg pimc_reset_sync pimc_sram_256x32 pimc_branch_mul pimc_branch_ctrl \
      pimc_branch_bank pimc_branch_window pimc_branch_farrow pimc_branch_array pimc_branch_scalar \
      pimc_branch_loop pimc_branch_source pimc_branch; do echo "$out/rtl/$f.sv"; done) \
  tests/branch/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/pimc_branch_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
for seed in "$@"; do
  ln -sfn k${taps}_seed$seed build/vectors/current
  result=$("$out/pimc_branch_tb" | grep -E "mismatches|BENCH")
  echo "K = $taps, seed $seed: $(echo $result)"
  echo "$result" | grep -q "BENCH PASS" || status=1
done
exit $status
