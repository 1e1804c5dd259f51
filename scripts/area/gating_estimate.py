import re
import sys

# register pattern, enable, loads per 18-cycle frame (or a duty below 1), clock gates needed
CANDIDATES = [
    ("array partials", r"^u_array/partial_[iq]$", "op_stage PART at the entry's target", 1, 6),
    ("array tail results", r"^u_array/(replica|output|slope|gained_head)_[iq]$", "op_stage TAIL_RZ or TAIL_QG of the source", 1, 4),
    ("array gradients", r"^u_array/gradient_[iq]$", "op_stage GRAD", 2, 1),
    ("array pending partials", r"^u_array/pending_[iq]$", "tails and the cycle after", 4, 2),
    ("array operands", r"^u_array/[ab]_[iq]$", "op not NONE", 14, 1),
    ("array multiplier pipelines", r"^u_array/g_tap\[\*\]\.u_mul_\w+/(sum|carry)$", "op_stage not NONE", 14, 2),
    ("Farrow multiplier pipelines", r"^u_farrow/g_lane\[\*\]\.u_mul/(sum|carry)$", "lane operand valid (slots 1 to 13)", 13, 1),
    ("Farrow held coefficients", r"^u_farrow/held$", "first_active", 6, 1),
    ("Farrow Horner registers", r"^u_farrow/horner$", "pre_add or second_active", 6, 1),
    ("Farrow early and late", r"^u_farrow/(early|late)_[iq]$", "final_step", 2, 1),
    ("bank read capture", r"^g_bank\[\*\]\.u_bank/read_data$", "read issued a cycle before", 0.053 * 18, 4),
    ("bank macro input registers", r"^g_bank\[\*\]\.u_bank/sram_(data|address)$", "read_request or buffer_full", 0.10 * 18, 4),
    ("bank write buffer", r"^g_bank\[\*\]\.u_bank/buffer_(data|address)$", "write_valid", 0.049 * 18, 4),
    ("bank write counts", r"^g_bank\[\*\]\.u_bank/(pointer|count)$", "write_valid", 0.049 * 18, 4),
    ("scalar results", r"^u_scalar/(prompt_power|output_power|gain_power|diff_power|correlation|mix_\w+)$", "use_stage of the result", 1, 8),
    ("loop stages", r"^u_loop/(current|proportional_a|increment_a|integ_b|integ_old|step_b)$", "phase 3 or 4, valid_a", 2, 2),
    ("port data registers", r"^(basis_data_reg|rx_data_reg)$", "basis_valid, rx_valid pins", 0.12 * 18, 2),
    ("residual and error", r"^(res_data|error_[iq])$", "rx_valid_reg", 1, 1),
    ("window anchors", r"^g_window\[\*\]\.u_window/(request_base|snapshot|low)$", "late phase, frame edge, slot 0", 1, 6),
]
RESIDUAL_UW = 1.27     # a gated flop's own cost beyond its duty, from the gated registers of the layout
GATE_UW = 2.7          # one sg13g2_slgcp_1 at the workload

rows = []
for line in open(sys.argv[1]):
    match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)$", line)
    if match:
        rows.append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4)), float(match.group(5))))

total = 0.0
print(f"{'candidate':30s}{'flops':>6s}{'duty':>7s}{'flop mW':>9s}{'tree mW':>9s}{'saving mW':>11s}  enable")
for label, pattern, enable, loads, gates in CANDIDATES:
    chosen = [r for r in rows if re.search(pattern, r[0]) and r[2] == 0]
    flops = sum(r[1] for r in chosen)
    flop = sum(r[3] for r in chosen)
    tree = sum(r[4] for r in chosen)
    duty = loads / 18
    saving = (flop + tree) * (1 - duty) - flops * RESIDUAL_UW / 1000 - gates * GATE_UW / 1000
    total += saving
    print(f"{label:30s}{flops:6d}{duty:7.3f}{flop:9.3f}{tree:9.3f}{saving:11.2f}  {enable}")
print(f"{'total':30s}{'':6s}{'':7s}{'':9s}{'':9s}{total:11.2f}")
