#!/usr/bin/env python3
import re
import sys
from pathlib import Path

ROOT = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parents[2]
LEF = ROOT / "views/adc/quad_rx_adc.lef"
LIBERTY = {corner: ROOT / f"views/adc/quad_rx_adc_{corner}.lib" for corner in ("slow", "typ", "fast")}
VERILOG = {"stub": ROOT / "rtl/quad_rx_adc.sv", "model": ROOT / "tb/quad_rx_adc_model.sv"}

WIDTH = 1000.0
HEIGHT = 500.0
PIN_LAYER = "Metal4"
TRACK_STEP = 3.36  # both 0.42 and 0.48 track grids
GRID = 0.005
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "AVDD": "POWER", "AVSS": "GROUND"}
ANALOG_WIDTH = 10.0
END_ZONE = 50.0

passed = 0
failed = 0


def check(condition, message):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL: {message}")


# LEF

def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    in_obs = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    return size, pins, obstructions


# LIBERTY

def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?|\S', text)
    root = {"name": "", "args": "", "attributes": {}, "children": []}
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)", head)
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            head = " ".join(statement)
            if ":" in head:
                key, value = head.split(":", 1)
                stack[-1]["attributes"][key.strip()] = value.strip().strip('"')
            statement = []
        else:
            statement.append(token)
    return root


def read_liberty(path):
    library = parse_groups(path.read_text())["children"][0]
    types = {}
    for group in library["children"]:
        if group["name"] == "type":
            attributes = group["attributes"]
            types[group["args"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [group for group in library["children"] if group["name"] == "cell"]
    pins = {}
    supplies = {}
    for group in cells[0]["children"]:
        direction = group["attributes"].get("direction")
        if group["name"] == "pin":
            pins[group["args"]] = direction
        elif group["name"] == "bus":
            high, low = types[group["attributes"]["bus_type"]]
            for bit in range(min(high, low), max(high, low) + 1):
                pins[f"{group['args']}[{bit}]"] = direction
        elif group["name"] == "pg_pin":
            supplies[group["args"]] = group["attributes"].get("pg_type")
    return library, cells, pins, supplies


# VERILOG

def read_ports(path):
    text = re.sub(r"//.*", "", path.read_text())
    match = re.search(r"module\s+quad_rx_adc\s*\((.*?)\)\s*;", text, flags=re.S)
    if not match:
        return None
    ports = {}
    for entry in match.group(1).split(","):
        port = re.match(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", entry)
        if not port:
            return None
        direction, high, low, name = port.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# PIN LISTS

for path in [LEF, *LIBERTY.values(), *VERILOG.values()]:
    if not path.is_file():
        print(f"FAIL: {path} is missing")
        sys.exit(1)

size, lef_pins, obstructions = read_lef(LEF)
signals = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
lef_directions = {name: pin["direction"].lower() for name, pin in signals.items()}
expected = {"clk": "input", "dvalid": "output"}
expected.update({f"dout[{bit}]": "output" for bit in range(112)})
expected.update({f"ctrl[{bit}]": "input" for bit in range(8)})

check(size == (WIDTH, HEIGHT), f"LEF size {size}")
check(lef_directions == expected, "LEF signal pins or directions differ from clk, dout[111:0], dvalid, ctrl[7:0]")

for corner, path in LIBERTY.items():
    library, cells, pins, supplies = read_liberty(path)
    check(len(cells) == 1 and cells[0]["args"] == "quad_rx_adc", f"{path.name}: one cell quad_rx_adc")
    check(pins == lef_directions, f"{path.name}: signal pins or directions differ from the LEF")
    lef_supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    kinds = {name: ("POWER" if kind == "primary_power" else "GROUND") for name, kind in supplies.items()}
    check(kinds == lef_supplies == SUPPLIES, f"{path.name}: supply pins differ from the LEF")

for role, path in VERILOG.items():
    ports = read_ports(path)
    check(ports == lef_directions, f"{path.name}: {role} ports differ from the LEF")

# SIGNAL PIN PLACEMENT

centres = {}
for name, pin in signals.items():
    layers = {layer for layer, rect in pin["shapes"]}
    check(layers == {PIN_LAYER}, f"{name} is not on {PIN_LAYER} alone")
    touches = any(rect[3] == HEIGHT and rect[1] < HEIGHT for layer, rect in pin["shapes"])
    check(touches, f"{name} does not reach the north edge")
    inside = all(0 <= rect[0] < rect[2] <= WIDTH and 0 <= rect[1] < rect[3] <= HEIGHT for layer, rect in pin["shapes"])
    check(inside, f"{name} lies outside the macro")
    check(all(on_grid(value, GRID) for layer, rect in pin["shapes"] for value in rect), f"{name} is off the manufacturing grid")
    rect = pin["shapes"][0][1]
    centres[name] = (rect[0] + rect[2]) / 2
    check(on_grid(centres[name], TRACK_STEP), f"{name} centre {centres[name]:.3f} is off the track grid")

clock = centres["clk"]
check(abs(clock - WIDTH / 2) <= 2.0, f"clk at x {clock:.3f} is not at the centre")
for channel in range(4):
    xs = [centres[f"dout[{bit}]"] for bit in range(28 * channel, 28 * channel + 28)]
    west = channel < 2
    check(all((x < clock) == west for x in xs), f"channel {channel} is not on the {'west' if west else 'east'} side of clk")
between = [name for name, x in centres.items() if min(clock, centres["dvalid"]) < x < max(clock, centres["dvalid"])]
check(not between, f"dvalid is not beside clk ({between})")
check(all(abs(centres[f"ctrl[{bit}]"] - clock) <= 100.0 for bit in range(8)), "ctrl is not within 100 um of clk")
ordered = sorted(centres.values())
check(all(right - left >= 1.0 for left, right in zip(ordered, ordered[1:])), "signal pins closer than 1 um")

# SUPPLY PINS

for name, use in SUPPLIES.items():
    pin = lef_pins.get(name)
    check(pin is not None and pin["use"] == use and pin["direction"] == "INOUT", f"{name} is not an INOUT {use} pin")
    if pin is None:
        continue
    check(all(layer == "TopMetal2" for layer, rect in pin["shapes"]), f"{name} is not on TopMetal2")
    rects = [rect for layer, rect in pin["shapes"]]
    if name in ("VDD", "VSS"):
        check(any(rect[3] == HEIGHT for rect in rects), f"{name} does not reach the north edge")
    else:
        west = [rect for rect in rects if rect[2] <= END_ZONE]
        east = [rect for rect in rects if rect[0] >= WIDTH - END_ZONE]
        check(len(west) == 1 and len(east) == 1 and len(rects) == 2, f"{name} needs one shape at each end")
        check(all(min(rect[2] - rect[0], rect[3] - rect[1]) >= ANALOG_WIDTH for rect in rects), f"{name} is narrower than {ANALOG_WIDTH} um")

# OBSTRUCTIONS

for layer in BLOCKED_LAYERS:
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in obstructions.get(layer, []))
    check(area >= 0.99 * WIDTH * HEIGHT, f"{layer} obstruction covers {area:.0f} um2 only")
check("TopMetal2" in obstructions, "no TopMetal2 obstruction")
for name, pin in lef_pins.items():
    for layer, rect in pin["shapes"]:
        clash = [obstruction for obstruction in obstructions.get(layer, []) if overlaps(rect, obstruction)]
        check(not clash, f"an obstruction on {layer} covers {name}")

print(f"adc_views: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
