import argparse
import re
import sys

# GATE LIST
# (instance, cell, pins), inputs named by the register bits of the release (see eco/README.rst) or
# by earlier outputs. Each source s contributes eight cells, the select six more.
SOURCE_GATES = [
    ("low01", "nor2", {"A": "D16", "B": "D17"}),
    ("low23", "nor2", {"A": "D18", "B": "D19"}),
    ("low_n", "nand2", {"A": "low01", "B": "low23"}),
    ("base", "nor2", {"A": "low_n", "B": "D20_N"}),
    ("high56", "xor2", {"A": "D21", "B": "D22"}),
    ("high67", "xor2", {"A": "D22", "B": "D23"}),
    ("high", "nor2", {"A": "high56", "B": "high67"}),
    ("limit_n", "nand2", {"A": "base", "B": "high"}),
]
SELECT_GATES = [
    ("word01", "nor2", {"A": "SEL0", "B": "SEL1"}),
    ("word23", "nor2", {"A": "SEL2", "B": "SEL3"}),
    ("word0_n", "nand2", {"A": "word01", "B": "word23"}),
    ("limit_sel_n", "mux2", {"A0": "s0_limit_n", "A1": "s1_limit_n", "S": "SEL4"}),
    ("limit_sel", "inv", {"A": "limit_sel_n"}),
    ("word30", "mux2", {"A0": "limit_sel", "A1": "WORD30", "S": "word0_n"}),
]
OUTPUT_PIN = {"inv": "Y", "nand2": "Y", "nor2": "Y", "xor2": "X", "mux2": "X", "o21ai": "Y",
              "a21oi": "Y", "buf": "X"}
PREFIX = "eco_at_limit_"

FUNCTION = {
    "inv": lambda A: 1 - A,
    "nand2": lambda A, B: 1 - (A & B),
    "nor2": lambda A, B: 1 - (A | B),
    "xor2": lambda A, B: A ^ B,
    "mux2": lambda A0, A1, S: A1 if S else A0,
}


def check_gates():
    # Every D of both sources, every select and both values of the old bit, against the equations.
    for delay in range(256):
        values = {f"D{16 + bit}": (delay >> bit) & 1 for bit in range(8)}
        values["D20_N"] = 1 - values["D20"]
        for name, cell, pins in SOURCE_GATES:
            values[name] = FUNCTION[cell](**{pin: values[net] for pin, net in pins.items()})
        if values["limit_n"] != (0 if delay in (16, 240) else 1):
            sys.exit(f"gate list gives limit_n = {values['limit_n']} for D = {delay}")
    for limits in range(4):
        for select in range(32):
            for old in range(2):
                values = {"s0_limit_n": 1 - (limits & 1), "s1_limit_n": 1 - (limits >> 1),
                          "WORD30": old}
                values.update({f"SEL{bit}": (select >> bit) & 1 for bit in range(5)})
                for name, cell, pins in SELECT_GATES:
                    values[name] = FUNCTION[cell](**{pin: values[net] for pin, net in pins.items()})
                expected = (limits >> (select >> 4)) & 1 if select & 15 == 0 else old
                if values["word30"] != expected:
                    sys.exit(f"gate list gives {values['word30']} for select {select}, limits "
                             f"{limits:02b} and old bit {old}")


INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def find_module(text, name):
    start = re.search(r"^module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {name} not found")
    end = text.index("endmodule", start.end())
    return start.start(), end


def register_pins(body):
    # instance name without the Yosys suffix -> (instance match, pins)
    found = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(2), match.group(3)
        if not cell.startswith(("sg13g2_df", "sg13g2_sdf")):
            continue
        base = re.sub(r"\$_DFF_\w+$", "", name.lstrip("\\"))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        found[base] = (match, pins, name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Add the at_limit gates to a partition netlist")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--module", default="pimc_branch")
    args = parser.parse_args()
    check_gates()

    text = open(args.netlist).read()
    start, end = find_module(text, args.module)
    body = text[start:end]
    registers = register_pins(body)

    # Register outputs. A flop that resets to 1 is mapped to a reset flop with inverted D and Q,
    # so its Q is the complement of the bit.
    nets = {}
    inverted = []
    for source in range(2):
        for bit in range(16, 24):
            key = f"g_source[{source}].u_source.delay[{bit}]"
            if key not in registers:
                sys.exit(f"register {key} not found")
            _, pins, name = registers[key]
            low_reset = name.endswith("$_DFF_PN0_")
            label = f"s{source}_D{bit}"
            if bit == 20:
                if low_reset:
                    inverted.append((f"s{source}_D20_N", pins["Q"]))
                else:
                    nets[f"s{source}_D20_N"] = pins["Q"]
            elif low_reset:
                nets[label] = pins["Q"]
            else:
                sys.exit(f"register {key} resets to 1, which the gate list does not expect")
    for bit in range(5):
        _, pins, name = registers[f"rb_sel_reg[{bit}]"]
        nets[f"SEL{bit}"] = pins["Q"]
    flop, flop_pins, flop_name = registers["rb_data[30]"]
    nets["WORD30"] = flop_pins["D"]

    # CELLS
    cells = []
    for label, net in inverted:
        cells.append((label, "inv", {"A": net}))
    for source in range(2):
        for name, cell, pins in SOURCE_GATES:
            mapped = {}
            for pin, net in pins.items():
                if net.startswith("D"):
                    net = f"s{source}_{net}"
                elif not net.isupper():
                    net = f"s{source}_{net}"
                mapped[pin] = net
            cells.append((f"s{source}_{name}", cell, mapped))
    cells.extend(SELECT_GATES)

    outputs = {name for name, _, _ in cells}
    # Nets and instances share one name space, so each output net takes the suffix _out.
    lines = [f"  wire {PREFIX}{name}_out;" for name, _, _ in cells]
    for name, cell, pins in cells:
        connections = [f".{OUTPUT_PIN[cell]}({PREFIX}{name}_out)"]
        for pin, net in pins.items():
            connections.append(f".{pin}({PREFIX + net + '_out' if net in outputs else nets[net] + ' '})")
        lines.append(f"  sg13g2_{cell}_1 {PREFIX}{name} ({', '.join(connections)});")

    # The flop's D moves from the old word bit to the last cell.
    old = flop.group(0)
    new = re.sub(r"\.D\(\s*" + re.escape(flop_pins["D"]) + r"\s*\)", f".D({PREFIX}word30_out)", old,
                 count=1)
    if new == old:
        sys.exit("D pin of rb_data[30] not rewired")
    body = body.replace(old, new, 1) + "\n".join(lines) + "\n"
    with open(args.out, "w") as f:
        f.write(text[:start] + body + text[end:])

    counts = {}
    for _, cell, _ in cells:
        counts[cell] = counts.get(cell, 0) + 1
    print(f"{args.out}: {len(cells)} cells ({', '.join(f'{n} {c}' for c, n in sorted(counts.items()))}), "
          f"{flop_name.strip()} D from {flop_pins['D']} to {PREFIX}word30_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
