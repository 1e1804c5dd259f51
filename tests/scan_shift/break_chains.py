import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def read_chains(report):
    chains = {}
    for line in report.read_text().splitlines():
        chain, _, name = line.split()
        chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    return chains


def scan_data_lines(lines):
    found = {}
    current = None
    for number, line in enumerate(lines):
        header = INSTANCE.match(line)
        if header:
            current = header.group(2).lstrip("\\")
        match = SCAN_DATA.search(line)
        if match and current is not None:
            found[current] = (number, match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Cut chain 1 and shorten chain 2 in a partition netlist, and list chain 3 one flop short.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("out_netlist", type=Path)
    parser.add_argument("out_report", type=Path)
    args = parser.parse_args()

    chains = read_chains(args.report)
    lines = args.netlist.read_text().splitlines(keepends=True)
    scan_data = scan_data_lines(lines)

    # CUT CHAIN 1
    cut = chains[1][len(chains[1]) // 2]
    number, _ = scan_data[cut]
    lines[number] = SCAN_DATA.sub(lambda _: ".SCD(1'b0)", lines[number])

    # SHORTEN CHAIN 2
    middle = len(chains[2]) // 2
    skipped = chains[2][middle]
    follower = chains[2][middle + 1]
    _, net = scan_data[skipped]
    number, _ = scan_data[follower]
    lines[number] = SCAN_DATA.sub(lambda _: f".SCD({net})", lines[number])

    # SHORTEN REPORT OF CHAIN 3
    report_lines = args.report.read_text().splitlines(keepends=True)
    last = max(index for index, line in enumerate(report_lines) if line.split()[0] == "3")
    del report_lines[last]

    args.out_netlist.write_text("".join(lines))
    args.out_report.write_text("".join(report_lines))
    print(f"cut chain 1 at {cut}, chain 2 skips {skipped}, report of chain 3 one short")


if __name__ == "__main__":
    main()
