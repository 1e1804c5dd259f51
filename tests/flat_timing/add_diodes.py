import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy a SPEF with an antenna diode that the netlist lacks on each of its first few loaded nets.")
    parser.add_argument("spef", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    lines = args.spef.read_text().splitlines(keepends=True)
    indices = [int(line.split()[0][1:]) for line in lines if line.startswith("*") and line[1:2].isdigit()]
    if not indices:
        raise SystemExit(f"{args.spef}: no name map")
    next_index = max(indices) + 1

    # NAME MAP
    out = []
    names = []
    position = 0
    while position < len(lines) and not lines[position].startswith("*NAME_MAP"):
        out.append(lines[position])
        position += 1
    out.append(lines[position])
    position += 1
    for number in range(args.count):
        names.append((f"*{next_index + number}", f"ANTENNA_TEST_{number}"))
        out.append(f"{names[-1][0]} {names[-1][1]}\n")

    # NETS
    # Each diode hangs off the driver's pin at the end of a new resistor, as the
    # router places one, so no load is cut off when the reader leaves it out.
    section = None
    added = []
    for line in lines[position:]:
        if line.startswith("*D_NET"):
            section = [line]
            continue
        if section is None:
            out.append(line)
            continue
        section.append(line)
        if not line.startswith("*END"):
            continue
        loaded = (any(entry.startswith("*I ") and entry.split()[2] == "I" for entry in section)
                  and not any(entry.startswith("*P ") for entry in section))
        drivers = [entry.split()[1] for entry in section if entry.startswith("*I ") and entry.split()[2] == "O"]
        if loaded and len(drivers) == 1 and len(added) < args.count:
            index, name = names[len(added)]
            diode = f"{index}:A"
            edited = []
            block = None
            for entry in section:
                if entry.startswith(("*CAP", "*RES", "*END")):
                    if block == "*CONN":
                        edited.append(f"*I {diode} I *D sg13g2_antennanp\n")
                    elif block == "*CAP":
                        edited.append(f"{count + 1} {diode} 0.0002\n")
                    elif block == "*RES":
                        edited.append(f"{count + 1} {drivers[0]} {diode} 12.5\n")
                    block = entry.split()[0]
                    count = 0
                elif entry.startswith("*CONN"):
                    block = "*CONN"
                elif block in ("*CAP", "*RES") and entry.strip():
                    count = int(entry.split()[0])
                edited.append(entry)
            out.extend(edited)
            added.append(f"{section[0].split()[1]}:{name}")
        else:
            out.extend(section)
        section = None

    if len(added) < args.count or section is not None:
        raise SystemExit(f"{args.spef}: found {len(added)} of {args.count} loaded nets for a diode")
    args.out.write_text("".join(out))
    print(f"diodes on {' '.join(added)}")


if __name__ == "__main__":
    main()
