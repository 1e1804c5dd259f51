import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("filter array", r"u_array"),
    ("Farrow generator", r"u_farrow"),
    ("source state, two", r"g_source\["),
    ("gain, discriminator and squares", r"u_scalar"),
    ("history windows, two", r"g_window\["),
    ("delay loop filter", r"u_loop"),
    ("history banks, four", r"g_bank\["),
    ("slot control and reset synchronizer", r"u_ctrl|u_reset_sync"),
]


def kind(cell):
    if cell.startswith("sg13g2_buf"):
        return "buffer"
    if "tie" in cell:
        return "tie"
    if cell.startswith("RM_"):
        return "macro"
    if "dlygate" in cell:
        return "hold"
    if "df" in cell or "sdf" in cell:
        return "flop"
    if "slgcp" in cell:
        return "gate"
    return "comb"


def read_stat(path):
    modules = defaultdict(Counter)
    name = None
    for line in open(path):
        match = re.match(r"^=== (.+) ===", line)
        if match:
            name = match.group(1)
            if name == "design hierarchy":
                name = None
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if name and match:
            modules[name][match.group(3)] += int(match.group(1))
            modules[name]["area:" + match.group(3)] += float(match.group(2)) if match.group(2) != "-" else 0.0
    return modules


def unit_of(module):
    for unit, pattern in UNITS:
        if re.search(pattern, module):
            return unit
    return "port registers, residual and readback"


def main():
    modules = read_stat(sys.argv[1])
    units = defaultdict(Counter)
    for module, cells in modules.items():
        for cell, count in cells.items():
            if cell.startswith("area:"):
                if kind(cell[5:]) in ("comb", "flop", "gate"):
                    units[unit_of(module)]["area"] += count
                continue
            units[unit_of(module)][kind(cell)] += count
    total = Counter()
    print(f"{'unit':40s}{'logic':>8s}{'flops':>7s}{'buffers':>9s}{'ties':>6s}{'logic um2':>11s}")
    for unit in [u for u, _ in UNITS] + ["port registers, residual and readback"]:
        counts = units[unit]
        total.update(counts)
        logic = counts["comb"] + counts["flop"] + counts["gate"]
        print(f"{unit:40s}{logic:8d}{counts['flop']:7d}{counts['buffer']:9d}{counts['tie']:6d}{counts['area']:11.0f}")
    logic = total["comb"] + total["flop"] + total["gate"]
    print(f"{'total':40s}{logic:8d}{total['flop']:7d}{total['buffer']:9d}{total['tie']:6d}{total['area']:11.0f}")


if __name__ == "__main__":
    main()
