#!/usr/bin/env python3
"""Compares two port tables of ports.tcl.

sdc: the stand-alone SDC against the level's own mode SDC; every arrival,
required time and slack within 1 ps.
model: the timing model in a wrapper against the netlist; every setup and hold
slack within 20 ps, and none negative in the model."""

import sys

COLUMNS = ("early", "late", "setup", "hold")


def read(path):
    ports = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line {line!r}")
            ports[fields[0]] = dict(zip(COLUMNS, fields[2:]))
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


if len(sys.argv) != 4 or sys.argv[1] not in ("sdc", "model"):
    print("error: usage: compare.py sdc|model REFERENCE CANDIDATE")
    sys.exit(2)
kind = sys.argv[1]
reference = read(sys.argv[2])
candidate = read(sys.argv[3])
limit = 0.001 if kind == "sdc" else 0.020
columns = COLUMNS if kind == "sdc" else ("setup", "hold")

errors = []
worst = (0.0, "")
compared = 0
if set(reference) != set(candidate):
    errors.append(f"ports differ: {sorted(set(reference) ^ set(candidate))[:5]}")
for port in sorted(set(reference) & set(candidate)):
    for column in columns:
        a = reference[port][column]
        b = candidate[port][column]
        if (a == "-") != (b == "-"):
            errors.append(f"{port} {column}: {a} against {b}")
            continue
        if a == "-":
            continue
        difference = abs(float(a) - float(b))
        compared += 1
        if difference > worst[0]:
            worst = (difference, f"{port} {column}")
        if difference > limit:
            errors.append(f"{port} {column}: {a} against {b} ns")
        if kind == "model" and float(b) < 0:
            errors.append(f"{port} {column}: the model misses by {b} ns in the wrapper")

for error in errors[:20]:
    print(f"error: {error}")
if errors:
    print(f"{len(errors)} differences")
    sys.exit(1)
least = min((float(ports[column]) for ports in candidate.values() for column in ("setup", "hold")
             if ports[column] != "-"), default=None)
print(f"RESULT compared={compared} worst_ps={worst[0] * 1000:.1f} at={worst[1].replace(' ', ':') or '-'}"
      f" least_slack_ns={'-' if least is None else f'{least:.3f}'}")
