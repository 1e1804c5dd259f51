#!/usr/bin/env python3
"""Finishes a timing model that write_timing_model wrote: the setup and hold
constraints at the inputs with the SDC's derates, and the insertion delay on
the clock pins."""

import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_required(path):
    required = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: unparsed line {line!r}")
        port, clock, edge, side, time = fields
        required[(port, clock, edge, side)] = float(time)
    return required


def shift_values(group, delta):
    """Adds delta to every number of each values() in a table group."""
    def shift(match):
        numbers = [float(value) + delta for value in match.group(1).replace('"', "").split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
    return re.sub(r'values\(("[^)]*")\)', shift, group)


def blocks(text, start):
    """(begin, end) of each brace group that opens at a match of start."""
    for match in re.finditer(start, text):
        depth = 0
        position = text.index("{", match.end() - 1)
        for index in range(position, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1, match
                    break


if len(sys.argv) != 6:
    fail("usage: lib.py RAW_LIB NETLIST_REQUIRED MODEL_REQUIRED INSERTION OUT_LIB")
raw, netlist_file, model_file, insertion_file, out = sys.argv[1:]
text = Path(raw).read_text()
netlist = read_required(netlist_file)
model = read_required(model_file)
insertion = {}
for line in Path(insertion_file).read_text().splitlines():
    clock, early, late, pin = line.split("\t")
    insertion[clock] = (float(early), float(late))

# INPUT CONSTRAINTS
# write_timing_model leaves the derates out of the setup and hold values, and
# a chip's derates do not reach a check. Each value moves by the difference of
# the required time at the pin between the netlist and the model as written.
edits = []
changed = 0
unused = 0
for begin, end, match in blocks(text, r'\n\s*pin\("([^"]+)"\) \{'):
    port = match.group(1)
    pin_text = text[begin:end]
    pieces = []
    last = 0
    for timing_begin, timing_end, _ in blocks(pin_text, r'\n\s*timing\(\) \{'):
        group = pin_text[timing_begin:timing_end]
        related = re.search(r'related_pin : "([^"]+)";', group)
        kind = re.search(r"timing_type : (setup|hold)_rising;", group)
        if not related or not kind:
            continue
        side = "max" if kind.group(1) == "setup" else "min"
        for edge, name in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
            key = (port, related.group(1), edge, side)
            if key not in model:
                # A check that the wrapper's SDC sets false (the resets)
                # stays as written.
                unused += 1
                continue
            if key not in netlist:
                fail(f"no required time for {' '.join(key)} in the netlist")
            delta = model[key] - netlist[key] if side == "max" else netlist[key] - model[key]
            table = re.search(name + r"\([^)]*\) \{[^}]*\}", group)
            if not table:
                fail(f"{port}: no {name} for {related.group(1)}")
            group = group[:table.start()] + shift_values(table.group(0), delta) + group[table.end():]
            changed += 1
        pieces.append(pin_text[last:timing_begin])
        pieces.append(group)
        last = timing_end
    pieces.append(pin_text[last:])
    edits.append((begin, end, "".join(pieces)))
for begin, end, replacement in reversed(edits):
    text = text[:begin] + replacement + text[end:]

# INSERTION DELAY
# The clock tree paths give the arrival at the register that the port budgets
# count from, early as the minimum and late as the maximum, for a chip's tree
# to balance against. write_timing_model gives other figures there.
for clock, (early, late) in insertion.items():
    found = 0
    for begin, end, _ in list(blocks(text, r'\n\s*pin\("' + re.escape(clock) + r'"\) \{')):
        pin_text = text[begin:end]
        for kind, value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
            pattern = re.compile(r"(timing_type : " + kind + r";.*?)(\n\s*\}\n\s*\})", re.S)
            group = pattern.search(pin_text)
            if not group:
                fail(f"pin {clock} has no {kind}")
            body = re.sub(r'values\("[^"]*"\)', f'values("{value:.5f}")', group.group(1))
            pin_text = pin_text[:group.start()] + body + group.group(2) + pin_text[group.end():]
            found += 1
        text = text[:begin] + pin_text + text[end:]
    if found != 2:
        fail(f"clock pin {clock} not found once")

Path(out).write_text(text)
print(f"RESULT constraints={changed} unchanged={unused} clocks={len(insertion)}")
