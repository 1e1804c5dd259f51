# Puts the wiring of route.py's nets into the full DEF: a routed net's entry
# is replaced, and a branch is added to its net's wiring.
#   python3 splice.py FULL_DEF ROUTED_DEF NETS BRANCHES OUT_DEF
import sys

full_def, routed_def, nets_file, branches_file, out_def = sys.argv[1:6]

with open(nets_file) as file:
    routed = {line.strip() for line in file if line.strip()}
with open(branches_file) as file:
    branched = {line.split()[0] for line in file if line.strip()}


# NETS SECTION
# An entry runs from its "- NAME" line to the line that ends with ";".
def entries(path):
    found = {}
    inside = False
    name = None
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                found[name] = [line]
            elif inside and name is not None:
                found[name].append(line)
    return found


# The wiring of an entry: its "+ ROUTED" statement and the NEW lines after it.
def wiring(lines):
    kept = []
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("+ ROUTED"):
            inside = True
        elif text.startswith("+ ") or text.startswith(";") or text.startswith("- "):
            inside = False
        if inside:
            kept.append(line.rstrip(" ;\n") + "\n")
    return kept


# A branch follows the net's own wiring as NEW statements.
def add_branch(lines, branch):
    branch = [line.replace("+ ROUTED", "NEW", 1) for line in branch]
    last = max(index for index, line in enumerate(lines)
               if line.strip().startswith(("+ ROUTED", "NEW")))
    text = lines[last]
    if text.rstrip().endswith(";"):
        lines[last] = text.rstrip(" ;\n") + "\n"
        branch[-1] = branch[-1].rstrip("\n") + " ;\n"
    return lines[:last + 1] + branch + lines[last + 1:]


# A routed net can have no wiring, a tie whose every load moved, but a
# branch must have some.
new = entries(routed_def)
for name in sorted(routed | branched):
    if name not in new or (name in branched and not wiring(new[name])):
        sys.exit(f"splice: {name} has no wiring in {routed_def}")

written = set()
with open(full_def) as source, open(out_def, "w") as out:
    inside = False
    entry = None
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and line.lstrip().startswith("- "):
            name = line.split()[1]
            entry = [] if name in routed | branched else None
        if entry is None:
            out.write(line)
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            if name in routed:
                out.writelines(new[name])
            else:
                out.writelines(add_branch(entry, wiring(new[name])))
            written.add(name)
            entry = None

left = sorted((routed | branched) - written)
if left:
    sys.exit(f"splice: not in {full_def}: {' '.join(left)}")
print(f"splice: {len(routed)} nets replaced and {len(branched)} branches added from {routed_def}")
