include = "signoff/pimc_branch.limits.toml"
design = "designs/pimc_branch.json"

# The flow variant that is judged: base from the flow, eco after make branch-eco
# (signoff run ... -D variant=eco).
[vars]
variant = "base"

[files]
synth = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/1_2_yosys.v"
odb = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/$variant/6_final.odb"
gds = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/$variant/6_final.gds"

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

# Runs aimed at corners that the main runs leave out; their cases come from tests/bench/cases.py.
[[extra_bench]]
top = "pimc_tb"
files = [
  "rtl/pimc_top_pkg.sv",
  "rtl/pimc_basis_sine.sv",
  "rtl/pimc_basis_decimator.sv",
  "rtl/pimc_basis.sv",
  "rtl/pimc_reg_front.sv",
  "rtl/pimc_reg_file.sv",
  "rtl/pimc_residual.sv",
  "rtl/pimc.sv",
  "tb/quad_rx_adc_model.sv",
  "tb/pimc_tb_pkg.sv",
  "tb/pimc_tb.sv"
]
plusargs = ["+test=restart", "+test=window", "+test=small", "+test=live"]

# The reserved fields of cfg_param (bits 15:11, 31:27 and 63:52) have no
# function in the partition.
[[allow]]
what = "unread_input"
names = ["cfg_param[11]", "cfg_param[12]", "cfg_param[13]", "cfg_param[14]", "cfg_param[15]", "cfg_param[27]", "cfg_param[28]", "cfg_param[29]", "cfg_param[30]", "cfg_param[31]", "cfg_param[52]", "cfg_param[53]", "cfg_param[54]", "cfg_param[55]", "cfg_param[56]", "cfg_param[57]", "cfg_param[58]", "cfg_param[59]", "cfg_param[60]", "cfg_param[61]", "cfg_param[62]", "cfg_param[63]"]
reason = "reserved bits of the cfg_param layout in the interface note, read by nothing"

# Over 10,000 cells the release leaves the extra rules out, and so do these runs.
[decks]
extra_rules = false
