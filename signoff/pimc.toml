include = "signoff/pimc.limits.toml"
design = "design.json"
patience = 4

# The released RTL, which CI judges (make test) with the top's synthesis and
# its early check, and the top's base variant around the partition's base
# variant. The top's eco variant is laid out around the partition's at_limit
# variant and is judged by signoff/pimc_at_limit.toml.
[vars]
variant = "base"
branch_variant = "base"
branch_views = "build/pimc_branch/views"

[files]
synth = "build/pimc/results/ihp-sg13g2/pimc/base/1_2_yosys.v"
odb = "build/pimc/results/ihp-sg13g2/pimc/$variant/6_final.odb"
gds = "build/pimc/results/ihp-sg13g2/pimc/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pimc_branch"
lef = "$branch_views/pimc_branch.lef"
gds = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/$branch_variant/6_final.gds"
lib = { slow = "$branch_views/pimc_branch_slow.lib", typical = "$branch_views/pimc_branch_typ.lib", fast = "$branch_views/pimc_branch_fast.lib" }

[[macro]]
name = "quad_rx_adc"
lef = "views/adc/quad_rx_adc.lef"
lib = { slow = "views/adc/quad_rx_adc_slow.lib", typical = "views/adc/quad_rx_adc_typ.lib", fast = "views/adc/quad_rx_adc_fast.lib" }
model = ["tb/quad_rx_adc_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched by the flow after global placement"

# Ports outside the locked groups (scan, test and reset pins) and the shift
# mode take the register port's budget of 40%.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# Runs aimed at corners that the main runs leave out; their cases come from tests/bench/cases.py.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_tb_pkg.sv", "tb/pimc_tb.sv"]
plusargs = ["+test=window", "+test=small", "+test=live", "+test=jitter"]


# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.main_ack", "u_reg_front.request"]
reason = "four-phase handshake of the register port: the request reaches clk and the acknowledge reaches reg_clk through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_front.u_front_reset.stage1", "u_reg_front.u_front_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, released through the register port's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage1", "u_main_reset.stage2", "u_reg_front.u_main_reset.stage1", "u_reg_front.u_main_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, released through the main reset synchronizer, and seen in reg_clk through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.main_rdata"]
to = ["u_reg_front.reg_rdata"]
reason = "read data held in clk from the acknowledge until the request falls; reg_clk takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_data", "u_reg_front.hold_address", "u_reg_front.hold_write"]
reason = "address, write data and write flag held in reg_clk for the whole request; clk uses them only on the synchronized request"

# reg_wdata bits 31:27 have no register field: the widest field ends at bit 26.
[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the register map has a field above bit 26, so these write-data bits are read by nothing"

# Over 10,000 cells the release leaves the extra rules out, and so do these runs.
[decks]
extra_rules = false
