from dataclasses import dataclass

from model.basis import BASIS_LATENCY, BasisGenerator
from model.branch import LIVE_RESET, Branch
from model.fixedpoint import wrap

BRANCHES = 4
PATHS = 4
FRAME = 18
ID_VALUE = 0x50494D43

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_ADC_CTRL = 0x002
ADDR_NCO = 0x004
ADDR_BRANCH = 0x010
ADDR_RB = 0x100

# Cycle timing table: residual register in t0 + 3, collection in t0 + 4, branch b in t0 + 5 + b
SERIALIZER_DELAY = 2       # from the partitions' residual register to branch 0's word
READBACK_LOOK = 2          # a readback shows the branch as it is in access cycle + 2

# Edges held in reset after the cycle in which rst_n rises again
TOP_RELEASE = 2
BRANCH_RELEASE = 4


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def transmit_word(state, scale):
    i = (wrap(state >> 16, 16) * scale) >> 15
    q = (wrap(state, 16) * scale) >> 15
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def smooth_word(state, scale, shift, memory):
    # Two one-pole low-pass stages per part narrow the transmit band, then the scale restores it.
    out = []
    for part, raw in enumerate((wrap(state >> 16, 16), wrap(state, 16))):
        first, second = memory[part]
        first += (raw - first) >> shift
        second += (first - second) >> shift
        memory[part] = (first, second)
        value = max(-32768, min(32767, (second * scale) >> 12))
        out.append(value & 0xFFFF)
    return out[0] << 16 | out[1]


def adc_channel(word, channel):
    value = (word >> (28 * channel)) & ((1 << 28) - 1)
    i = wrap(value >> 14, 14)
    q = wrap(value, 14)
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def adc_word(samples):
    word = 0
    for channel, (i, q) in enumerate(samples):
        word |= (((i & 0x3FFF) << 14) | (q & 0x3FFF)) << (28 * channel)
    return word


@dataclass
class Transmit:
    path: int
    start: int
    count: int
    scale: int
    seed: int
    period: int = 6
    smooth: int = 0

    def words(self):
        state = self.seed
        memory = [(0, 0), (0, 0)]
        for index in range(self.count):
            state = xorshift(state)
            if self.smooth:
                word = smooth_word(state, self.scale, self.smooth, memory)
            else:
                word = transmit_word(state, self.scale)
            yield self.start + index * self.period, word


@dataclass
class Access:
    low: int                  # earliest access cycle
    high: int                 # latest access cycle
    write: bool
    address: int
    data: int = 0
    inject: str = ""          # "", "main" or "reg": a reset raised during the transfer
    offset: int = 0           # cycles of the reset's own clock after the request start
    length: int = 0
    after: bool = False       # read whose value depends on the last injected transfer
    now: int = -1             # raise reg_req from this cycle on, whatever the window
    expect: tuple = ()        # values given by the scenario instead of the model


@dataclass
class Reset:
    main: bool
    cycle: int                # rst_n falls in this cycle, reg_rst_n at the next reg_clk edge
    length: int               # cycles of its own clock


class Scenario:
    def __init__(self, name, end):
        self.name = name
        self.end = end
        self.transmits = []
        self.strobes = []         # (t0, 112-bit word), t0 the ADC's launch edge
        self.accesses = []
        self.resets = []
        self.phases = []

    def transmit(self, path, start, count, scale, seed, period=6, smooth=0):
        self.transmits.append(Transmit(path, start, count, scale, seed, period, smooth))

    def strobe(self, t0, word):
        self.strobes.append((t0, word))

    def write(self, address, data, low, high=None, **options):
        access = Access(low, low + 5 if high is None else high, True, address, data, **options)
        self.accesses.append(access)
        return access

    def read(self, address, low, high=None, **options):
        access = Access(low, low + 5 if high is None else high, False, address, **options)
        self.accesses.append(access)
        return access

    def reset(self, main, cycle, length):
        self.resets.append(Reset(main, cycle, length))

    def phase(self, cycle, number):
        self.phases.append((cycle, number))


class Registers:
    def __init__(self):
        self.clear()

    def clear(self):
        self.ctrl = 0
        self.adc_ctrl = 0
        self.nco = [0] * PATHS
        self.src_cfg = [0] * BRANCHES
        self.live = [LIVE_RESET] * BRANCHES
        self.load_fields = [0] * BRANCHES
        self.load_pulse = [0] * BRANCHES
        self.rb_sel = 0

    def value(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_ADC_CTRL:
            return self.adc_ctrl
        if ADDR_NCO <= address < ADDR_NCO + PATHS:
            return self.nco[address - ADDR_NCO]
        if ADDR_BRANCH <= address < ADDR_BRANCH + 4 * BRANCHES:
            branch, offset = divmod(address - ADDR_BRANCH, 4)
            if offset == 0:
                return self.src_cfg[branch]
            if offset == 1:
                return self.live[branch]
        return 0

    def write(self, address, data):
        self.load_pulse = [0] * BRANCHES
        if address == ADDR_CTRL:
            self.ctrl = data & 1
        elif address == ADDR_ADC_CTRL:
            self.adc_ctrl = data & 0xFF
        elif ADDR_NCO <= address < ADDR_NCO + PATHS:
            self.nco[address - ADDR_NCO] = data & 0xFFFFFF
        elif ADDR_BRANCH <= address < ADDR_BRANCH + 4 * BRANCHES:
            branch, offset = divmod(address - ADDR_BRANCH, 4)
            if offset == 0:
                self.src_cfg[branch] = data & 0x07FF07FF
            elif offset == 1:
                self.live[branch] = data & 0xFFFFF
            elif offset == 2:
                self.load_fields[branch] = self.src_cfg[branch]
                self.load_pulse[branch] = 1


@dataclass
class Result:
    outputs: dict             # cycle of branch 0's word -> four words
    reads: dict               # access index -> set of values
    frames: list              # per branch, cycle of every slot 0
    basis: dict               # cycle on the basis pins -> (path, word)
    branches: list


def reset_edges(resets, release):
    # Edges at which the main domain (top or partition) is held in reset.
    edges = set()
    for reset in resets:
        edges.update(range(reset.cycle + 1, reset.cycle + reset.length + release + 1))
    return edges


def compose(scenario, late=False):
    tx = {}
    for segment in scenario.transmits:
        for cycle, word in segment.words():
            assert cycle not in tx, f"two transmit words in cycle {cycle}"
            tx[cycle] = (segment.path, word)
    strobes = dict(scenario.strobes)

    # Every access lands at one end of its window, the same end for all of them.
    # Transfers that meet an injected reset are judged by the bench alone.
    writes = {}
    reads = {}
    resets = [reset for reset in scenario.resets if reset.main]
    for index, access in enumerate(scenario.accesses):
        cycle = access.high if late else access.low
        if access.inject == "main":
            resets.append(Reset(True, cycle - 2 + access.offset, access.length))
        elif access.inject:
            continue
        elif access.write:
            assert cycle not in writes, f"two writes in access cycle {cycle}"
            writes[cycle] = access
        else:
            for candidate in range(access.low, access.high + 1):
                reads.setdefault(candidate, []).append(index)
    top_reset = reset_edges(resets, TOP_RELEASE)
    branch_reset = reset_edges(resets, BRANCH_RELEASE)

    registers = Registers()
    basis = BasisGenerator()
    branches = [Branch() for _ in range(BRANCHES)]
    basis_bus = {}
    adc_valid = 0
    adc_data = 0
    capture_valid = 0
    capture_data = 0
    outputs = {}
    values = {}
    frames = [[] for _ in range(BRANCHES)]
    readback = {}
    looks = []

    for cycle in range(scenario.end):
        # Partitions, with their pins during this cycle
        partition = []
        for b, branch in enumerate(branches):
            if cycle in branch_reset:
                branch.reset()
            bus = basis_bus.get(cycle)
            pins = {
                "basis_valid": 1 if bus else 0,
                "basis_path": bus[0] if bus else 0,
                "basis_data": bus[1] if bus else 0,
                "rx_valid": capture_valid,
                "rx_data": adc_channel(capture_data, b),
                "cfg_param": registers.live[b] << 32 | registers.load_fields[b],
                "cfg_load": registers.load_pulse[b],
                "rb_sel": registers.rb_sel,
            }
            out = branch.cycle(pins)
            if out["slot"] == 0:
                frames[b].append(cycle)
            partition.append(out)

        # A readback word shows the branch as it was two cycles after the access, either before
        # or after that frame's update
        for index, b, word in readback.pop(cycle, []):
            branch = branches[b]
            looks.append((index, word, branch.pre_words, branch.post_words, partition[b]["frame"]))

        for index in reads.get(cycle, []):
            access = scenario.accesses[index]
            values.setdefault(index, set())
            if ADDR_RB <= access.address < ADDR_RB + 32 * BRANCHES:
                b, word = divmod(access.address - ADDR_RB, 32)
                registers.rb_sel = word
                readback.setdefault(cycle + READBACK_LOOK, []).append((index, b, word))
            else:
                values[index].add(registers.value(access.address))

        # Next state, loaded at the following edge
        edge = cycle + 1
        ctrl_before = registers.adc_ctrl
        if edge in top_reset:
            registers.clear()
            basis.clear()
            ctrl_before = 0
            capture_valid = 0
            for start, group in outputs.items():
                for b in range(BRANCHES):
                    if start + b >= edge:
                        group[1] &= ~(1 << b)
        else:
            if any(p["res_valid"] for p in partition):
                outputs[cycle + SERIALIZER_DELAY] = [[p["res_data"] for p in partition],
                                                     (1 << BRANCHES) - 1]

            capture_valid, capture_data = adc_valid, adc_data

            registers.load_pulse = [0] * BRANCHES
            access = writes.get(cycle)
            if access is not None:
                registers.write(access.address, access.data)

            # A word is taken if basis_en is 1 in the cycle after it was on the pins
            basis.fcw = list(registers.nco)
            word = tx.get(cycle)
            result = basis.step(registers.ctrl & 1, word)
            if result is not None:
                due = cycle + BASIS_LATENCY
                if not any(e in top_reset for e in range(edge + 1, due + 1)):
                    basis_bus[due] = (word[0], result)

        # ADC: dvalid is gated by ctrl[0] as it was before the edge
        adc_valid = 0
        if edge in strobes:
            adc_valid = ctrl_before & 1
            adc_data = strobes[edge]

    for index, word, pre, post, frame in looks:
        for words in (pre, post):
            if frame in words:
                values[index].add(words[frame][word])
    outputs = {start: group for start, group in outputs.items() if group[1]}
    return Result(outputs, values, frames, basis_bus, branches)
