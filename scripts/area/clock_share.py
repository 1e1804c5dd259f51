import collections
import csv
import re
import sys

tree_file, power_file = sys.argv[1], sys.argv[2]


def clean(name):
    return name.replace("\\", "")


power = {}
cells = {}
for row in csv.DictReader(open(power_file), delimiter="\t"):
    power[row["instance"]] = float(row["total_w"])
    cells[row["instance"]] = row["cell"]

children = collections.defaultdict(list)
parent = {}
for line in open(tree_file):
    driver, sink, master, pin = line.rstrip("\n").split("\t")
    driver, sink = clean(driver), clean(sink)
    children[driver].append(sink)
    parent[sink] = driver

leaves_below = {}


def count(node):
    if node in leaves_below:
        return leaves_below[node]
    if node not in children:
        leaves_below[node] = 1
        return 1
    leaves_below[node] = sum(count(child) for child in children[node])
    return leaves_below[node]


count("port")
share = collections.Counter()


def spread(node, carried):
    if node not in children:
        share[node] += carried
        return
    own = power.get(node, 0.0) if node != "port" else 0.0
    total = carried + own
    for child in children[node]:
        spread(child, total * leaves_below[child] / leaves_below[node])


spread("port", 0.0)
tree_total = sum(power.get(n, 0.0) for n in children if n != "port")
leaves = [n for n in share]
print(f"clock network instances {len(children) - 1}, power {tree_total * 1e3:.3f} mW, leaves {len(leaves)}")


def gated_by(node):
    while node in parent:
        node = parent[node]
        if cells.get(node, "").startswith("sg13g2_slgcp"):
            return node
    return None


def group(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d\]", "[*]", name)


groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
for leaf in leaves:
    entry = groups[group(leaf)]
    entry[0] += 1
    entry[1] += power.get(leaf, 0.0)
    entry[2] += share[leaf]
    entry[3] += 1 if gated_by(leaf) else 0

ungated = [l for l in leaves if not gated_by(l) and "sdfrbpq" in cells.get(l, "")]
gated = [l for l in leaves if gated_by(l) and "sdfrbpq" in cells.get(l, "")]
for label, subset in (("ungated flops", ungated), ("gated flops", gated)):
    flop = sum(power[l] for l in subset)
    tree = sum(share[l] for l in subset)
    print(f"{label}: {len(subset)}, flop {flop * 1e3:.3f} mW ({flop / len(subset) * 1e6:.2f} uW each), "
          f"tree {tree * 1e3:.3f} mW ({tree / len(subset) * 1e6:.2f} uW each)")
print(f"{'register':58s}{'flops':>6s}{'gated':>6s}{'flop mW':>9s}{'tree mW':>9s}")
for name, (number, flop, tree, gated_count) in sorted(groups.items(), key=lambda x: -(x[1][1] + x[1][2])):
    print(f"{name:58s}{number:6d}{gated_count:6d}{flop * 1e3:9.3f}{tree * 1e3:9.3f}")
