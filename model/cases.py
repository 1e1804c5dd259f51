import argparse
import bisect
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import top  # noqa: E402
from model.fixedpoint import unpack  # noqa: E402

MAGIC = 0x50494D43
REC_TRANSMIT = 0x01
REC_STROBES = 0x02
REC_ACCESS = 0x03
REC_RESET = 0x04
REC_END = 0x05
REC_PHASE = 0x06
REC_MEASURE = 0x07
REC_FIGURES = 0x08

ACC_WRITE = 1 << 0
ACC_EITHER = 1 << 1
ACC_MAIN = 1 << 2
ACC_REG = 1 << 3
ACC_DEPENDENT = 1 << 4
ACC_NOW = 1 << 5

RES_FIRST = 1
RES_SECOND = 2
RES_SIGNATURE = 3
SIGNATURE_FRAMES = 128

# Register-port pacing in clk cycles, with margin for the slowest crossing
SPACING_PLAIN = 34
SPACING_READBACK = 38
SPACING_LOAD = 58
WINDOW = 5

FCW = (0xF8E38E, 0x0638E4, 0x02AAAB, 0xFAAAAB)   # -0.64, +0.56, +0.24 and -0.48 MHz
POWER_ON = 4


def live_word(freeze=1, step_w=1, step_g=2, loop_kp=4, loop_ki=9, pmin_log2=8):
    return (freeze | step_w << 1 | step_g << 4 | loop_kp << 7 | loop_ki << 11
            | pmin_log2 << 15)


def source_field(delay, path, enable=1):
    return delay | path << 8 | enable << 10


def load_word(first, second=0):
    return first | second << 16


class Builder:
    """A scenario laid out along a timeline of register accesses and ADC frames."""

    def __init__(self, name, end):
        self.scenario = top.Scenario(name, end)
        self.now = 0
        self.strobe_phase = None

    # TIMELINE
    def at(self, cycle):
        self.now = max(self.now, cycle)
        return self

    def slot0(self, cycle):
        # slot 0 of the frame that holds this cycle, for frames set by regular strobes
        return cycle - ((cycle - (self.strobe_phase - 8)) % top.FRAME)

    def align(self, slot):
        # next cycle at or after now that is the given slot of a frame
        base = self.slot0(self.now)
        cycle = base + slot
        if cycle < self.now:
            cycle += top.FRAME
        self.now = cycle
        return cycle

    # REGISTER PORT
    def write(self, address, data, spacing=SPACING_PLAIN, slot=None, **options):
        # Writes that act on frames land in slots 9 to 14, clear of every frame decision.
        framed = (address == top.ADDR_ADC_CTRL
                  or (top.ADDR_BRANCH <= address < top.ADDR_BRANCH + 16 and address % 4 in (1, 2)))
        if slot is None and framed and self.strobe_phase is not None:
            slot = 9
        if slot is not None:
            self.align(slot)
        access = self.scenario.write(address, data, self.now, self.now + WINDOW, **options)
        self.now += spacing
        return access

    def read(self, address, spacing=SPACING_PLAIN, slot=None, frozen=False, **options):
        # Readback words of an adapting branch are taken in slots 6 to 11, inside one frame.
        if address >= top.ADDR_RB:
            spacing = max(spacing, SPACING_READBACK)
            if slot is None and not frozen and self.strobe_phase is not None:
                slot = 4
        if slot is not None:
            self.align(slot)
        access = self.scenario.read(address, self.now, self.now + WINDOW, **options)
        self.now += spacing
        return access

    def load(self, branch, data=None):
        if data is not None:
            self.write(top.ADDR_BRANCH + 4 * branch, data)
        return self.write(top.ADDR_BRANCH + 4 * branch + 2, 0, spacing=SPACING_LOAD)

    def live(self, branch, data, **options):
        return self.write(top.ADDR_BRANCH + 4 * branch + 1, data, **options)

    # STIMULUS
    def reset(self, cycle, length, main=True):
        self.scenario.reset(main, cycle, length)

    def strobes(self, first, count, period=top.FRAME, words=None):
        if self.strobe_phase is None:
            self.strobe_phase = first
        for index in range(count):
            self.scenario.strobe(first + index * period, 0 if words is None else words[index])

    def traffic(self, start, count, scale=0x5000, seed=1, paths=range(4), offsets=(0, 1, 3, 4),
                smooth=0):
        for path in paths:
            self.scenario.transmit(path, start + offsets[path], count, scale,
                                   0x1234567 * (seed + 1) + 0x9E3779B9 * (path + 1) & 0xFFFFFFFF,
                                   smooth=smooth)

    def phase(self, number):
        self.scenario.phase(self.now, number)

    def bring_up(self, until=None, seed=1, adc=True, scale=0x5000, smooth=0):
        """NCO words, basis_en and the ADC enable, with traffic from basis_en up to until."""
        for path in range(top.PATHS):
            self.write(top.ADDR_NCO + path, FCW[path])
        enable = self.write(top.ADDR_CTRL, 1)
        start = enable.high + 4
        if until is not None:
            self.traffic(start, (until - start) // 6, scale=scale, seed=seed, smooth=smooth)
        if adc:
            self.write(top.ADDR_ADC_CTRL, 1)
        return start


# RECEIVE SIGNAL

def visible_basis(result):
    # per path, cycles and complex words on the basis pins
    cycles = [[] for _ in range(top.PATHS)]
    words = [[] for _ in range(top.PATHS)]
    for cycle in sorted(result.basis):
        path, word = result.basis[cycle]
        i, q = unpack(word)
        cycles[path].append(cycle)
        words[path].append(complex(i, q))
    return cycles, [np.array(w) for w in words]


def interpolate(sequence, position, half=16):
    base = int(np.floor(position))
    offsets = np.arange(base - half, base + half + 1)
    valid = (offsets >= 0) & (offsets < len(sequence))
    if not valid.any():
        return 0j
    window = np.kaiser(2 * half + 1, 8.0)
    weights = np.sinc(position - offsets) * window
    return complex(np.sum(sequence[offsets[valid]] * weights[valid]))


def pim_words(result, strobes, sources, noise=3.0, seed=1, channel=(1.0,)):
    """ADC words for each strobe: per branch the PIM of its sources plus noise.

    sources[b] lists (path, delay, gain) with delay in samples (a number or a function of the
    strobe's index) and gain in ADC units per basis unit."""
    rng = np.random.default_rng(seed)
    cycles, words = visible_basis(result)
    out = []
    for index, t0 in enumerate(strobes):
        slot0 = t0 - 8
        samples = []
        for b in range(top.BRANCHES):
            value = 0j
            for path, delay, gain in sources[b]:
                count = bisect.bisect_right(cycles[path], slot0 - 2)
                tau = delay(index) if callable(delay) else delay
                for j, tap in enumerate(channel):
                    if count:
                        value += tap * gain * interpolate(words[path][:count], count - 1 - tau - j)
            value += noise * (rng.standard_normal() + 1j * rng.standard_normal())
            i = int(np.clip(np.round(value.real), -8192, 8191))
            q = int(np.clip(np.round(value.imag), -8192, 8191))
            samples.append((i, q))
        out.append(top.adc_word(samples))
    return out


def random_words(count, seed=1, amplitude=3000):
    rng = np.random.default_rng(seed)
    out = []
    for _ in range(count):
        samples = [(int(rng.integers(-amplitude, amplitude)), int(rng.integers(-amplitude, amplitude)))
                   for _ in range(top.BRANCHES)]
        out.append(top.adc_word(samples))
    return out


# IMAGE

def merge(scenario):
    early = top.compose(scenario, late=False)
    late = top.compose(scenario, late=True)
    groups = []
    for start in sorted(set(early.outputs) | set(late.outputs)):
        first = early.outputs.get(start)
        second = late.outputs.get(start)
        if first is None or second is None or first[1] != second[1]:
            raise ValueError(f"{scenario.name}: the output at cycle {start} depends on the crossing")
        if first == second:
            groups.append((0, start, first))
        else:
            groups.append((RES_FIRST, start, first))
            groups.append((RES_SECOND, start, second))
    reads = {}
    for index, access in enumerate(scenario.accesses):
        if access.write or access.expect:
            continue
        values = early.reads.get(index, set()) | late.reads.get(index, set())
        if not values or len(values) > 2:
            raise ValueError(f"{scenario.name}: read {index} of {access.address:03x} at cycle "
                             f"{access.low} has values {sorted(values)}")
        reads[index] = sorted(values)
    return groups, reads, early


def records(scenario, reads, extra):
    rows = []
    for reset in scenario.resets:
        rows.append((reset.cycle, 0, REC_RESET, (1 << 16 if reset.main else 0) | reset.length))
    for segment in scenario.transmits:
        payload = (segment.path | segment.count << 2 | segment.period << 18 | segment.scale << 26
                   | segment.seed << 42 | segment.smooth << 74)
        rows.append((segment.start, 1, REC_TRANSMIT, payload))
    strobes = sorted(scenario.strobes)
    runs = []
    for t0, _ in strobes:
        if runs and runs[-1][1] < 65535 and (runs[-1][1] == 1 or t0 - runs[-1][0] - (runs[-1][1] - 1)
                                             * runs[-1][2] == runs[-1][2]):
            first, count, period = runs[-1]
            if count == 1:
                period = t0 - first
            if period < 256 and t0 == first + count * period:
                runs[-1] = (first, count + 1, period)
                continue
        runs.append((t0, 1, top.FRAME))
    for first, count, period in runs:
        rows.append((first, 2, REC_STROBES, count | period << 16))
    for index, access in enumerate(scenario.accesses):
        flags = ACC_WRITE if access.write else 0
        exp0 = access.data if access.write else 0
        exp1 = 0
        if not access.write:
            values = list(access.expect) if access.expect else reads[index]
            exp0 = values[0]
            if len(values) > 1:
                exp1 = values[1]
                flags |= ACC_EITHER
        if access.inject == "main":
            flags |= ACC_MAIN
            if access.write:
                exp1 = 0
        if access.inject == "reg":
            flags |= ACC_REG
        if access.after:
            flags |= ACC_DEPENDENT
        cycle = access.low
        window = access.high - access.low
        if access.now >= 0:
            flags |= ACC_NOW
            cycle = access.now
            window = 0
        payload = (window | flags << 8 | access.address << 16 | exp0 << 28 | exp1 << 60
                   | access.offset << 92 | access.length << 100)
        rows.append((cycle, 3, REC_ACCESS, payload))
    for cycle, number in scenario.phases:
        rows.append((cycle, 4, REC_PHASE, number))
    rows.extend(extra)
    rows.append((scenario.end, 9, REC_END, 0))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [kind << 152 | (cycle & 0xFFFFFFFF) << 120 | payload for cycle, _, kind, payload in rows]


def crc_word(crc, word):
    for bit in range(31, -1, -1):
        top_bit = (crc >> 31) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if top_bit ^ ((word >> bit) & 1):
            crc ^= 0x04C11DB7
    return crc


def signature_line(block):
    crc = 0xFFFFFFFF
    for _, _, (words, _) in block:
        for word in words:
            crc = crc_word(crc, word)
    start = block[0][1]
    return RES_SIGNATURE << 156 | 0xF << 152 | start << 128 | top.FRAME << 64 | len(block) << 32 | crc


def write_image(builder, directory, extra=(), signature_from=None):
    scenario = builder.scenario
    groups, reads, result = merge(scenario)
    control = records(scenario, reads, list(extra))
    adc = [word for _, word in sorted(scenario.strobes)]
    lines = []
    block = []
    for group in groups + [None]:
        if block and (group is None or group[0] or group[2][1] != 0xF
                      or group[1] != block[-1][1] + top.FRAME or len(block) == SIGNATURE_FRAMES):
            lines.append(signature_line(block))
            block = []
        if group is None:
            break
        kind, start, (words, mask) = group
        if (signature_from is not None and start >= signature_from and kind == 0
                and mask == 0xF):
            block.append(group)
            continue
        value = kind << 156 | mask << 152 | start << 128
        for b, word in enumerate(words):
            value |= word << (32 * b)
        lines.append(value)
    header = (MAGIC << 128 | scenario.end << 96 | len(lines) << 64 | len(adc) << 32
              | len(control))
    path = os.path.join(directory, scenario.name + ".hex")
    with open(path, "w") as f:
        f.write("// generated by model/cases.py, do not edit\n")
        for value in [header] + control + adc + lines:
            f.write(f"{value:x}\n")
    variants = sum(1 for kind, _, _ in groups if kind == RES_FIRST)
    print(f"{scenario.name}: {len(control)} records, {len(adc)} strobes, {len(lines)} residual "
          f"frames ({variants} with two variants), {os.path.getsize(path)} bytes")
    return result


# SCENARIOS

def power_on(builder, length=POWER_ON, reg_length=12):
    # Each reset is pulsed twice. A simulator clears a flip-flop behind a stopped clock gate only
    # at an edge of its reset, and the first pulse may find a synchronizer already low.
    builder.reset(1, length, main=True)
    builder.reset(length + 9, length, main=True)
    builder.reset(1, reg_length, main=False)
    builder.reset(6 * reg_length + 12, reg_length, main=False)
    builder.at(9 * reg_length + 42)


def basis_rms(result):
    _, words = visible_basis(result)
    return [float(np.sqrt(np.mean(np.abs(w[8:]) ** 2))) if len(w) > 8 else 1.0 for w in words]


def pim_sources(result, plan, level=1400.0, channel=(1.0,)):
    """plan[b] lists (path, delay, phase in turns, relative level); gains follow the basis power."""
    rms = [value * float(np.sqrt(np.sum(np.abs(np.array(channel)) ** 2))) for value in basis_rms(result)]
    sources = []
    for entries in plan:
        sources.append([(entry[0], entry[1],
                         level * entry[3] / rms[entry[0]] * np.exp(2j * np.pi * entry[2]))
                        for entry in entries])
    return sources


def fill_pim(builder, plan, noise=3.0, seed=1, level=1400.0, channel=(1.0,)):
    scenario = builder.scenario
    scenario.strobes = [(t0, 0) for t0, _ in scenario.strobes]
    result = top.compose(scenario)
    sources = pim_sources(result, plan, level, channel)
    times = [t0 for t0, _ in sorted(scenario.strobes)]
    words = pim_words(result, times, sources, noise / np.sqrt(2), seed, channel)
    scenario.strobes = list(zip(times, words))


def configure(b, plan, live=None, load=True):
    """Source fields, live fields and loads for every branch from a PIM plan."""
    for branch, entries in enumerate(plan):
        fields = [source_field(entry[4] if len(entry) > 4 else
                               int(np.floor(entry[1] if not callable(entry[1]) else entry[1](0))),
                               entry[0])
                  for entry in entries][:2]
        while len(fields) < 2:
            fields.append(source_field(16, 0, enable=0))
        b.write(top.ADDR_BRANCH + 4 * branch, load_word(*fields))
    for branch in range(top.BRANCHES):
        b.live(branch, live_word(freeze=0) if live is None else live)
    if load:
        for branch in range(top.BRANCHES):
            b.load(branch)


WORKLOAD_PLAN = [
    [(0, 18.3, 0.10, 1.0), (1, 21.7, 0.60, 0.7)],
    [(1, 17.5, 0.35, 1.0), (2, 24.2, 0.85, 0.6)],
    [(2, 19.9, 0.70, 1.0), (3, 16.4, 0.20, 0.8)],
    [(3, 22.6, 0.95, 1.0), (0, 20.1, 0.45, 0.5)],
]


def case_workload(directory):
    end = 2780
    b = Builder("workload", end)
    power_on(b)
    b.strobes(150, (end - 160) // top.FRAME)
    b.bring_up(until=end, scale=0x32A0, smooth=3)
    configure(b, WORKLOAD_PLAN)
    fill_pim(b, WORKLOAD_PLAN, seed=11)
    return write_image(b, directory, extra=[(150, 5, REC_FIGURES, 0)])


def case_register(directory):
    end = 5800
    b = Builder("register", end)
    power_on(b)
    b.phase(1)
    b.read(top.ADDR_ID)
    for address in (top.ADDR_CTRL, top.ADDR_ADC_CTRL):
        b.read(address)
    b.strobes(260, 305)
    start = b.bring_up()
    b.traffic(start, 300)
    b.read(top.ADDR_CTRL)
    b.read(top.ADDR_ADC_CTRL)
    b.write(top.ADDR_ADC_CTRL, 0xA5 | 0xFFFFFF00)
    b.read(top.ADDR_ADC_CTRL)
    b.write(top.ADDR_ADC_CTRL, 0x01)
    for path in range(top.PATHS):
        b.write(top.ADDR_NCO + path, FCW[path] | 0xFF000000)
        b.read(top.ADDR_NCO + path)
    b.write(top.ADDR_CTRL, 0xFFFFFFFF)
    b.read(top.ADDR_CTRL)
    b.write(top.ADDR_ID, 0x12345678)
    b.read(top.ADDR_ID)
    for branch in range(top.BRANCHES):
        b.read(top.ADDR_BRANCH + 4 * branch + 1)
        b.write(top.ADDR_BRANCH + 4 * branch, 0xFFFFFFFF)
        b.read(top.ADDR_BRANCH + 4 * branch)
        b.write(top.ADDR_BRANCH + 4 * branch + 1, 0xFFFFFFFE)
        b.read(top.ADDR_BRANCH + 4 * branch + 1)
        b.read(top.ADDR_BRANCH + 4 * branch + 2)
        b.live(branch, live_word(freeze=0))
    b.read(0x003)
    b.write(0x003, 0x12345678)
    b.read(0x003)
    b.read(0xFFF)
    sources = [(16 + 3 * branch, branch, 1) for branch in range(top.BRANCHES)]
    for branch in range(top.BRANCHES):
        b.write(top.ADDR_BRANCH + 4 * branch,
                load_word(source_field(*sources[branch]), source_field(20 + branch, (branch + 1) % 4)))
        b.read(top.ADDR_BRANCH + 4 * branch)
        b.load(branch)
    b.phase(2)
    b.at(1900)
    for branch in range(top.BRANCHES):
        for word in (0, 2, 17):
            b.read(top.ADDR_RB + 32 * branch + word)
    b.phase(3)
    for branch in range(top.BRANCHES):
        b.live(branch, live_word(freeze=1))
    for branch in range(top.BRANCHES):
        for word in (0, 1, 2, 3, 4, 5, 7, 8, 9, 16, 17, 18, 19, 20, 23, 24, 31):
            if branch and word in (3, 5, 9, 19, 20, 24):
                continue
            b.read(top.ADDR_RB + 32 * branch + word, frozen=True)
    assert b.now < end - 60, b.now
    words = random_words(305, seed=4)
    b.scenario.strobes = [(t0, words[i]) for i, (t0, _) in enumerate(b.scenario.strobes)]
    return write_image(b, directory)


CHANNEL = (1.0, 0.3j, -0.12)


def case_converge(directory, frames=4000, window=(2000, 4000)):
    """The four convergence cases of the specification, one per branch, from a cleared state."""
    setup = 1000
    end = setup + (frames + 10) * top.FRAME
    b = Builder("converge", end)
    power_on(b)
    b.strobes(150, (end - 170) // top.FRAME)
    b.bring_up(until=end, seed=3, scale=0x3EE0, smooth=4)
    loads = setup - 20

    def rising(index):
        return 57.8 + 0.5 * max(0, index - (loads - 150) // top.FRAME) / frames

    plan = [
        [(0, 100.37, 0.10, 1.0, 100)],
        [(1, 16.02, 0.35, 1.0, 16)],
        [(2, 240.97, 0.60, 1.0, 240)],
        [(3, rising, 0.85, 1.0, 58)],
    ]
    configure(b, plan, live=live_word(freeze=0))
    assert b.now < loads, b.now
    fill_pim(b, plan, noise=4.0, seed=5, level=800.0, channel=CHANNEL)
    first = loads + window[0] * top.FRAME
    last = loads + window[1] * top.FRAME
    measure = (first, 3, REC_MEASURE, last | 290 << 32)
    return write_image(b, directory, extra=[measure], signature_from=setup + 20 * top.FRAME)


DELAY_PLAN = [
    [(0, 16.02, 0.10, 1.0), (1, 240.97, 0.55, 0.8)],
    [(2, 100.0, 0.30, 1.0, 100), (3, 57.0, 0.80, 0.7, 57)],
    [(1, 240.97, 0.65, 1.0), (0, 16.02, 0.15, 0.6)],
    [(3, 130.0, 0.90, 1.0, 130), (2, 190.0, 0.40, 0.7, 190)],
]


def case_delay(directory, frames=620, move=440):
    """Limits of the delay range, a borrow and a carry, then the true delays move back inside."""
    end = 400 + frames * top.FRAME
    b = Builder("delay", end)
    power_on(b)
    first = 150
    b.strobes(first, (end - 170) // top.FRAME)
    b.bring_up(until=end, seed=7)

    def moving(before, after):
        return lambda index: before if index < move else after

    plan = [list(entries) for entries in DELAY_PLAN]
    plan[0] = [(0, moving(16.02, 16.70), 0.10, 1.0, 16), (1, moving(240.97, 239.40), 0.55, 0.8, 240)]
    plan[1] = [(2, 99.7, 0.30, 1.0, 100), (3, 58.3, 0.80, 0.7, 57)]
    plan[2] = [(1, moving(240.97, 239.60), 0.65, 1.0, 240), (0, moving(16.02, 16.55), 0.15, 0.6, 16)]
    plan[3] = [(3, moving(129.5, 130.4), 0.90, 1.0, 130), (2, moving(190.6, 189.8), 0.40, 0.7, 190)]
    configure(b, plan, live=live_word(freeze=0, step_w=2, step_g=3, loop_kp=3, loop_ki=8))
    b.at(end - 800)
    for branch in range(top.BRANCHES):
        b.live(branch, live_word(freeze=1))
    for branch in range(top.BRANCHES):
        b.read(top.ADDR_RB + 32 * branch, frozen=True)
        b.read(top.ADDR_RB + 32 * branch + 16, frozen=True)
    assert b.now < end - 40, b.now
    fill_pim(b, plan, seed=9, level=1000.0)
    return write_image(b, directory, signature_from=1500)


def case_idle(directory):
    """Path 1 sends zeros and path 3 is backed off, then both return; branch 2 shares a bank."""
    end = 6200
    b = Builder("idle", end)
    power_on(b)
    b.strobes(150, (end - 170) // top.FRAME)
    start = b.bring_up()
    quiet = 2400
    back = 3300
    for path, seed in ((0, 21), (2, 23)):
        b.scenario.transmit(path, start + (0, 1, 3, 4)[path], (end - start) // 6, 0x5000, seed)
    for path, seed, low in ((1, 22, 0), (3, 24, 0x0300)):
        offset = start + (0, 1, 3, 4)[path]
        b.scenario.transmit(path, offset, (quiet - offset) // 6, 0x5000, seed)
        resume = offset + ((quiet - offset) // 6) * 6
        b.scenario.transmit(path, resume, (back - resume) // 6, low, seed + 10)
        again = resume + ((back - resume) // 6) * 6
        b.scenario.transmit(path, again, (end - again) // 6, 0x5000, seed + 20)
    plan = [
        [(1, 20.4, 0.10, 1.0), (0, 22.7, 0.55, 0.6)],
        [(3, 18.2, 0.30, 1.0), (1, 25.5, 0.80, 0.7)],
        [(2, 21.3, 0.65, 1.0), (2, 23.8, 0.15, 0.6)],
        [(1, 19.6, 0.90, 1.0), (3, 24.1, 0.40, 0.7)],
    ]
    configure(b, plan, live=live_word(freeze=0, step_w=2, step_g=3))
    b.at(quiet + 400)
    b.read(top.ADDR_RB + 8)
    b.read(top.ADDR_RB + 32 + 8)
    b.at(back + 100)
    b.read(top.ADDR_RB + 2)
    fill_pim(b, plan, seed=13, level=900.0)
    return write_image(b, directory, signature_from=1500)


SLOT_PLAN = [
    [(0, 17.4, 0.10, 1.0), (1, 19.7, 0.55, 0.6)],
    [(1, 16.8, 0.30, 1.0), (2, 18.2, 0.80, 0.7)],
    [(2, 18.9, 0.65, 1.0), (3, 16.5, 0.15, 0.6)],
    [(3, 17.6, 0.90, 1.0), (0, 18.1, 0.40, 0.7)],
]


def case_slots(directory):
    """A freeze, a load and a load with a new binding written in every slot of a frame."""
    probes = [(kind, slot) for slot in range(top.FRAME) for kind in ("freeze", "load", "bind")]
    per_probe = 14 * top.FRAME
    setup = 900
    end = setup + 400 + len(probes) * per_probe
    b = Builder("slots", end)
    power_on(b)
    b.strobes(150, (end - 170) // top.FRAME)
    b.bring_up(until=end, seed=17)
    unfrozen = live_word(freeze=0, step_w=2, step_g=3)
    configure(b, SLOT_PLAN, live=unfrozen)
    b.at(setup + 300)
    bound = load_word(source_field(17, 0), source_field(19, 1))
    for number, (kind, slot) in enumerate(probes):
        begin = b.now
        b.phase(number)
        if kind == "freeze":
            b.live(0, live_word(freeze=1, step_w=2, step_g=3), slot=slot)
            b.at(begin + 3 * top.FRAME)
            b.live(0, unfrozen)
        else:
            if kind == "bind":
                bound = (load_word(source_field(17, 1), source_field(19, 0))
                         if bound == load_word(source_field(17, 0), source_field(19, 1))
                         else load_word(source_field(17, 0), source_field(19, 1)))
                b.write(top.ADDR_BRANCH, bound)
            b.write(top.ADDR_BRANCH + 2, 0, spacing=SPACING_LOAD, slot=slot)
            b.at(begin + 5 * top.FRAME)
        b.load(0)
        b.at(begin + per_probe)
    fill_pim(b, SLOT_PLAN, seed=19, level=900.0)
    return write_image(b, directory, signature_from=setup)


# Strobe offsets of the groups in the tail of resync: pairs from the 4 cycles that the residual bus
# allows up, and four strobes 4 cycles apart
RESYNC_END = 5600
RESYNC_GROUPS = ((0, 4), (0, 5), (0, 6), (0, 7), (0, 8), (0, 20), (0, 4, 8, 12))


def case_resync(directory):
    """Strobes early, late and missing while every source adapts, then strobes 4 to 20 cycles
    apart with every source disabled."""
    end = RESYNC_END
    b = Builder("resync", end)
    power_on(b)
    first = 150
    times = [first + k * top.FRAME for k in range(60)]
    # shifts of the next strobe relative to the regular one, each followed by regular frames
    for shift in (-3, +5, None, -9, +7, +12, -1, +1, None):
        t = times[-1] + top.FRAME
        if shift is None:
            t += top.FRAME
        else:
            t += shift
        times.append(t)
        for _ in range(14):
            times.append(times[-1] + top.FRAME)
    while times[-1] + top.FRAME < end - 20:
        times.append(times[-1] + top.FRAME)
    for t0 in times:
        b.scenario.strobe(t0, 0)
    b.strobe_phase = first
    b.bring_up(until=end, seed=29)
    configure(b, SLOT_PLAN, live=live_word(freeze=0, step_w=2, step_g=3))
    fill_pim(b, SLOT_PLAN, seed=31, level=900.0)

    # CLOSE STROBES
    # With both sources of every branch disabled, the residual of branch c is channel c of its
    # sample. Channel c of tail strobe n carries 256 c + n in I and its negative in Q, so each word
    # names its strobe and branch.
    b.strobe_phase = times[-1]
    b.at(end)
    b.phase(1)
    for branch in range(top.BRANCHES):
        b.write(top.ADDR_BRANCH + 4 * branch, load_word(*[source_field(16, 0, enable=0)] * 2))
    for branch in range(top.BRANCHES):
        b.load(branch)
    grid = times[-1]
    tail = []
    while grid < b.now + 2 * top.FRAME:
        grid += top.FRAME
        tail.append(grid)
    grouped = len(tail)
    for group in RESYNC_GROUPS:
        grid += top.FRAME
        tail.extend(grid + offset for offset in group)
        for _ in range(3):
            grid += top.FRAME
            if grid >= tail[-1] + 4:
                tail.append(grid)
    words = [top.adc_word([(256 * c + n, -256 * c - n) for c in range(top.BRANCHES)])
             for n in range(len(tail))]
    b.scenario.strobes.extend(zip(tail, words))
    b.scenario.end = tail[-1] + 2 * top.FRAME
    result = write_image(b, directory)

    # From the first group on, every strobe must give its four channels whole, branch 0 first.
    lost = [t0 for t0, word in list(zip(tail, words))[grouped:]
            if result.outputs.get(t0 + 3 + top.SERIALIZER_DELAY)
            != [[top.adc_channel(word, c) for c in range(top.BRANCHES)], 0xF]]
    assert not lost, f"resync: the model gives no whole residual for the strobes at {lost}"
    return result


def rebuild(b, plan, live, until, seed):
    b.bring_up(until=until, seed=seed)
    configure(b, plan, live=live)


def case_reset_main(directory):
    """rst_n alone in mid-traffic, a request during it, then rst_n in every cycle of a transfer."""
    end = 12000
    b = Builder("reset_main", end)
    power_on(b)
    b.strobes(150, (end - 170) // top.FRAME)
    b.bring_up(until=2000, seed=37)
    live = live_word(freeze=0, step_w=2, step_g=3)
    configure(b, WORKLOAD_PLAN, live=live)

    # in mid-traffic, cutting a group of residual words
    b.at(1800)
    hit = b.slot0(b.now) + 18 + 14
    b.phase(1)
    b.reset(hit, 2)
    b.scenario.read(top.ADDR_BRANCH + 1, hit + 4, hit + 40, now=hit + 1)
    again = hit + 160
    b.reset(again, 2)
    b.scenario.read(top.ADDR_BRANCH + 5, again + 4, again + 40, now=again + 2)
    b.at(max(again + 80, 2040))
    rebuild(b, WORKLOAD_PLAN, live, b.now + 1500, 38)
    b.at(b.now + 40 * top.FRAME)

    # every cycle of a read and of a write
    b.phase(2)
    b.write(top.ADDR_ADC_CTRL, 0)
    for offset in range(0, 27):
        value = 0x01230123 + offset * 0x00010001
        b.write(top.ADDR_BRANCH, value)
        b.read(top.ADDR_BRANCH, spacing=offset + 80, inject="main", offset=offset, length=2,
               expect=(value & 0x07FF07FF, 0))
    b.phase(3)
    for offset in range(0, 27):
        value = 0x04560456 + offset * 0x00010001
        b.write(top.ADDR_BRANCH + 4, value, spacing=offset + 80, inject="main", offset=offset,
                length=2)
        b.read(top.ADDR_BRANCH + 4, after=True, expect=(0, value & 0x07FF07FF))
    assert b.now < end - 100, b.now
    fill_pim(b, WORKLOAD_PLAN, seed=41, level=900.0)
    return write_image(b, directory)


def case_reset_reg(directory):
    """reg_rst_n alone in mid-traffic and in every cycle of a write."""
    end = 6400
    b = Builder("reset_reg", end)
    power_on(b, reg_length=10)
    b.strobes(150, (end - 170) // top.FRAME)
    b.bring_up(until=end, seed=43)
    live = live_word(freeze=0, step_w=2, step_g=3)
    configure(b, WORKLOAD_PLAN, live=live)

    b.at(1900)
    b.phase(1)
    hit = b.now
    b.reset(hit, 10, main=False)
    release = hit + (10 * 20000) // 7234 + 4
    b.scenario.read(top.ADDR_BRANCH + 5, release, release + 40, now=release)
    b.at(release + 60)
    b.read(top.ADDR_ID)

    b.phase(2)
    for offset in range(0, 10):
        old = 0x01110111 + offset
        value = 0x02220222 + offset
        b.write(top.ADDR_BRANCH + 8, old)
        b.write(top.ADDR_BRANCH + 8, value, spacing=90, inject="reg", offset=offset, length=10)
        b.read(top.ADDR_BRANCH + 8, after=True, expect=(value & 0x07FF07FF, old & 0x07FF07FF))
    assert b.now < end - 100, b.now
    fill_pim(b, WORKLOAD_PLAN, seed=47, level=900.0)
    return write_image(b, directory, signature_from=1500)


def case_reset_both(directory):
    """Both resets at their minimum length from power-on and in mid-traffic."""
    end = 4600
    b = Builder("reset_both", end)
    power_on(b, length=2, reg_length=10)
    b.strobes(150, (end - 170) // top.FRAME)
    b.bring_up(until=1900, seed=53)
    live = live_word(freeze=0, step_w=2, step_g=3)
    configure(b, WORKLOAD_PLAN, live=live)
    b.at(1700)
    hit = b.slot0(b.now) + 18 + 12
    b.phase(1)
    b.reset(hit, 2)
    b.reset(hit, 10, main=False)
    release = hit + (10 * 20000) // 7234 + 4
    b.scenario.read(top.ADDR_BRANCH + 1, release, release + 40, now=release)
    b.at(max(release + 80, 1940))
    rebuild(b, WORKLOAD_PLAN, live, end, 54)
    fill_pim(b, WORKLOAD_PLAN, seed=59, level=900.0)
    return write_image(b, directory)


CASES = {
    "workload": case_workload,
    "converge": case_converge,
    "delay": case_delay,
    "register": case_register,
    "reset_main": case_reset_main,
    "reset_reg": case_reset_reg,
    "reset_both": case_reset_both,
    "idle": case_idle,
    "slots": case_slots,
    "resync": case_resync,
}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level bench cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        CASES[name](args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
