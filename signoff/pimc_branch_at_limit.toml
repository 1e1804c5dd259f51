include = "signoff/pimc_branch.limits.toml"
design = "eco/designs/pimc_branch_at_limit.json"

# Release 1.5's partition with the metal-only ECO at_limit (make branch-at-limit).
# The RTL, bench and cases are the patched copy of make eco-src, and the
# netlist that equivalence starts from is the patched RTL's synthesis (make
# eco-synth).
[files]
synth = "build/eco/pimc_branch_synth.v"
odb = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/at_limit/6_final.odb"
gds = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/at_limit/6_final.gds"

# The ECO moves spare inputs and routes on Metal2 and Metal3 alone, and
# Metal1 changes only by the bottom plates of its new Via1s on the pins, so
# every layer from Via3 up is held as release 1.5 left it.
[frozen]
start = "build/pimc_branch/results/ihp-sg13g2/pimc_branch/eco/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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

# Runs aimed at corners that the main runs leave out, and the readback flag
# at the delay limits; their cases come from the patched tests/bench/cases.py.
[[extra_bench]]
top = "pimc_tb"
files = [
  "build/eco/src/rtl/pimc_top_pkg.sv",
  "build/eco/src/rtl/pimc_basis_sine.sv",
  "build/eco/src/rtl/pimc_basis_decimator.sv",
  "build/eco/src/rtl/pimc_basis.sv",
  "build/eco/src/rtl/pimc_reg_front.sv",
  "build/eco/src/rtl/pimc_reg_file.sv",
  "build/eco/src/rtl/pimc_residual.sv",
  "build/eco/src/rtl/pimc.sv",
  "build/eco/src/tb/quad_rx_adc_model.sv",
  "build/eco/src/tb/pimc_tb_pkg.sv",
  "build/eco/src/tb/pimc_tb.sv"
]
plusargs = ["+test=restart +cases=build/eco/src/tests/cases/", "+test=window +cases=build/eco/src/tests/cases/",
            "+test=small +cases=build/eco/src/tests/cases/", "+test=live +cases=build/eco/src/tests/cases/",
            "+test=limits +cases=build/eco/src/tests/cases/"]

# The reserved fields of cfg_param (bits 15:11, 31:27 and 63:52) have no
# function in the partition.
[[allow]]
what = "unread_input"
names = ["cfg_param[11]", "cfg_param[12]", "cfg_param[13]", "cfg_param[14]", "cfg_param[15]", "cfg_param[27]", "cfg_param[28]", "cfg_param[29]", "cfg_param[30]", "cfg_param[31]", "cfg_param[52]", "cfg_param[53]", "cfg_param[54]", "cfg_param[55]", "cfg_param[56]", "cfg_param[57]", "cfg_param[58]", "cfg_param[59]", "cfg_param[60]", "cfg_param[61]", "cfg_param[62]", "cfg_param[63]"]
reason = "reserved bits of the cfg_param layout in the interface note, read by nothing"

# Over 10,000 cells the release leaves the extra rules out, and so do these runs.
[decks]
extra_rules = false
