include = "signoff/pimc_branch.limits.toml"
design = "designs/pimc_branch.json"

[files]
synth = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/1_2_yosys.v"
odb = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/6_final.odb"
gds = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pimc_branch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_branch_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Partition budgets start at 60% outside and 40% inside for every port.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the partition's reset synchronizer"
