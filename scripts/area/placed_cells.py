import collections
import re
import sys

UNITS = [
    ("filter array", r"^u_array/"),
    ("Farrow generator", r"^u_farrow/"),
    ("source state, two", r"^g_source\["),
    ("gain, discriminator and squares", r"^u_scalar/"),
    ("history windows, two", r"^g_window\["),
    ("delay loop filter", r"^u_loop/"),
    ("history banks, four", r"^g_bank\["),
    ("slot control and reset synchronizer", r"^u_ctrl/|^u_reset_sync/"),
]
OTHER = "port registers, residual and readback"


def kind(cell):
    if cell.startswith("sg13g2_buf"):
        return "buffer"
    if "tie" in cell:
        return "tie"
    if "dlygate" in cell:
        return "hold"
    if cell.startswith("RM_"):
        return "macro"
    if re.search(r"fill|decap|tap|antenna", cell):
        return "physical"
    return "logic"


def unit(name):
    name = name.replace("\\", "")
    for label, pattern in UNITS:
        if re.search(pattern, name):
            return label
    return OTHER


def load(path):
    counts = collections.defaultdict(collections.Counter)
    masters = {}
    for line in open(path):
        name, cell = line.rstrip("\n").split("\t")
        counts[unit(name)][kind(cell)] += 1
        masters[name] = cell
    return counts, masters


stages = [(path, *load(path)) for path in sys.argv[1:]]
labels = [label for label, _ in UNITS] + [OTHER]
print(f"{'unit':40s}" + "".join(f"{p.split('/')[-1].split('.')[0]:>22s}" for p, _, _ in stages))
print(f"{'':40s}" + "".join(f"{'logic buf tie hold':>22s}" for _ in stages))
for label in labels + ["total"]:
    line = f"{label:40s}"
    for _, counts, _ in stages:
        c = collections.Counter()
        for key in (labels if label == "total" else [label]):
            c.update(counts[key])
        line += f"{c['logic']:>8d}{c['buffer']:>6d}{c['tie']:>5d}{c['hold']:>5d}"
    print(line)

# resizing between the first and last stage
first, last = stages[0][2], stages[-1][2]
resized = collections.Counter()
for name, cell in first.items():
    if name in last and last[name] != cell:
        resized[(cell, last[name])] += 1
print(f"instances kept with another master: {sum(resized.values())}")
for (before, after), number in resized.most_common(12):
    print(f"  {before} -> {after}: {number}")
new = collections.Counter(re.sub(r"\d+$", "", name.split("/")[-1]) for name in last if name not in first)
print("new instances by name prefix:", ", ".join(f"{k} {v}" for k, v in new.most_common(10)))
