from model.fixedpoint import clamp, cmul, cmul_conj, cpow, csat, cshift, lead, pack, sat, unpack

SLOTS = 18
RESIDUAL_SLOT = 10
REFILL_FRAMES = 4
DELAY_MIN = 16 << 16
DELAY_MAX = (240 << 16) | 0xFFFF
STEP_MAX = 65535
GAIN_ONE = 1 << 14
POWER_RESET = 1 << 8
LIVE_RESET = 0x00044A23


def round_shift(value, n):
    if n:
        return (value + (1 << (n - 1))) >> n
    return value


def live_fields(word):
    return {
        "freeze": word & 1,
        "step_w": (word >> 1) & 7,
        "step_g": (word >> 4) & 7,
        "loop_kp": (word >> 7) & 15,
        "loop_ki": (word >> 11) & 15,
        "pmin_log2": (word >> 15) & 31,
    }


def load_fields(word, source):
    field = (word >> (16 * source)) & 0xFFFF
    return {
        "delay": clamp(field & 0xFF, 16, 240),
        "path": (field >> 8) & 3,
        "enable": (field >> 10) & 1,
    }


def farrow(x, fraction):
    out = []
    for part in range(2):
        xm1, x0, x1, x2 = (sample[part] for sample in x)
        a0 = 2 * x0
        a1 = x1 - xm1
        a2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
        a3 = -xm1 + 3 * x0 - 3 * x1 + x2
        h = a3
        h = a2 + ((h * fraction) >> 12)
        h = a1 + ((h * fraction) >> 12)
        h = a0 + ((h * fraction) >> 12)
        out.append(sat(h >> 1, 16))
    return tuple(out)


def dot(taps, line):
    acc_i = 0
    acc_q = 0
    for tap, entry in zip(taps, line):
        product = cmul(tap, entry)
        acc_i += product[0]
        acc_q += product[1]
    return csat(cshift((acc_i, acc_q), 17), 16)


class Source:
    def __init__(self, taps):
        self.taps = taps
        self.path = 0
        self.enable = 0
        self.clear(16, POWER_RESET)

    def clear(self, delay, power):
        self.delay = delay << 16
        self.integ = 0
        self.w = [(0, 0)] * self.taps
        self.v = [(0, 0)] * self.taps
        self.g = (GAIN_ONE, 0)
        self.power = power
        self.power_z = 0
        self.power_q = 0
        self.prompt_line = [(0, 0)] * self.taps
        self.diff_line = [(0, 0)] * self.taps
        self.gain_line = [(0, 0)] * self.taps

    def words(self, active):
        def component(value):
            return ((value[0] >> 2) & 0xFFFF) << 16 | ((value[1] >> 2) & 0xFFFF)

        words = [0] * 16
        words[0] = self.delay | (active << 31)
        words[1] = component(self.g)
        for k in range(self.taps):
            words[2 + k] = component(self.w[k])
        words[7] = self.integ & 0xFFFFFFFF
        words[8] = self.power
        return words


class Branch:
    def __init__(self, taps=2):
        assert 2 <= taps <= 5
        self.taps = taps
        self.reset()

    # RESET STATE
    def reset(self):
        self.sources = [Source(self.taps), Source(self.taps)]
        self.banks = [[], [], [], []]
        self.slot = 0
        self.refill = REFILL_FRAMES
        self.pending = 0
        self.cfg_reg = 0
        self.load_reg = 0
        self.basis_reg = (0, 0, 0)
        self.rx_reg = 0
        self.rx_valid_reg = 0
        self.rb_sel_reg = 0
        self.res_data = 0
        self.res_valid = 0
        self.rb_data = 0
        self.live = live_fields(0)
        self.frame = 0
        self.frame_normal = False
        self.frame_resync = False
        self.start_frame(counts=[0, 0, 0, 0])
        self.pre_words = {}
        self.post_words = {}
        self.pre_words[0] = self.readback_words()

    # HISTORY
    def history(self, path, count, age):
        if age < min(count, 256):
            return unpack(self.banks[path][count - 1 - age])
        return (0, 0)

    def start_frame(self, counts):
        self.counts = counts
        self.active = []
        for source in self.sources:
            eligible = (source.enable and self.refill == 0
                        and min(counts[source.path], 256) >= (source.delay >> 16) + 4)
            self.active.append(1 if eligible else 0)

    def readback_words(self):
        words = []
        for index, source in enumerate(self.sources):
            words += source.words(self.active[index])
        return words

    # REPLICAS
    def replicas(self, source):
        count = self.counts[source.path]
        out = []
        for offset in (-32768, 0, 32768):
            position = source.delay + offset
            base = position >> 16
            fraction = (position >> 4) & 4095
            x = [self.history(source.path, count, base + j) for j in (-1, 0, 1, 2)]
            out.append(farrow(x, fraction))
        early, prompt, late = out
        diff = csat((late[0] - early[0], late[1] - early[1]), 16)
        return prompt, diff

    # FORWARD PASS AND UPDATES
    def residual_frame(self, rx):
        passes = []
        for index, source in enumerate(self.sources):
            if not self.active[index]:
                passes.append(None)
                continue
            prompt, diff = self.replicas(source)
            prompt_line = [prompt] + source.prompt_line[:-1]
            diff_line = [diff] + source.diff_line[:-1]
            gained = csat(cshift(cmul(source.g, prompt), 14), 18)
            gain_line = [gained] + source.gain_line[:-1]
            passes.append({
                "y": prompt,
                "prompt_line": prompt_line,
                "diff_line": diff_line,
                "gain_line": gain_line,
                "r": dot(source.v, prompt_line),
                "q": dot(source.v, diff_line),
                "z": dot(source.w, prompt_line),
            })
        error = list(rx)
        for forward in passes:
            if forward is not None:
                error[0] -= forward["r"][0]
                error[1] -= forward["r"][1]
        error = csat(tuple(error), 16)
        for index, source in enumerate(self.sources):
            forward = passes[index]
            if forward is None:
                continue
            source.prompt_line = forward["prompt_line"]
            source.diff_line = forward["diff_line"]
            source.gain_line = forward["gain_line"]
            if not self.live["freeze"]:
                self.update(source, forward, error)
        return error

    def update(self, source, forward, error):
        live = self.live
        floor = 1 << live["pmin_log2"]
        taps = self.taps

        # taps through the gain
        energy = sum(cpow(entry) for entry in forward["prompt_line"])
        norm = max(source.power, floor, energy)
        g = source.g
        g2 = cpow(g)
        shift_w = max(0, lead(norm) + lead(g2) + live["step_w"] - 44)
        w = []
        for k in range(taps):
            grad = cshift(cmul_conj(error, forward["gain_line"][k]), shift_w)
            w.append(csat((source.w[k][0] + grad[0], source.w[k][1] + grad[1]), 18))

        # gain
        z = forward["z"]
        norm_z = max(cpow(z), source.power_z, floor)
        power_z = source.power_z + ((cpow(z) - source.power_z) >> 4)
        shift_g = max(0, lead(norm_z) + live["step_g"] - 13)
        grad = cshift(cmul_conj(error, z), shift_g)
        g_new = csat((g[0] + grad[0], g[1] + grad[1]), 18)

        # power
        y = forward["y"]
        power = source.power + ((cpow(y) - source.power) >> 4)

        # delay loop
        q = forward["q"]
        corr = error[0] * q[0] + error[1] * q[1]
        norm_q = max(cpow(q), source.power_q, floor)
        power_q = source.power_q + ((cpow(q) - source.power_q) >> 4)
        delay_error = clamp((corr << 16) >> lead(norm_q), -STEP_MAX, STEP_MAX)
        inc = round_shift(delay_error, live["loop_ki"])
        integ_cand = clamp(source.integ + inc, -STEP_MAX, STEP_MAX)
        step = clamp(round_shift(delay_error, live["loop_kp"]) + integ_cand, -STEP_MAX, STEP_MAX)
        delay_cand = source.delay + step
        if delay_cand > DELAY_MAX:
            delay = DELAY_MAX
            integ = integ_cand if inc <= 0 else source.integ
        elif delay_cand < DELAY_MIN:
            delay = DELAY_MIN
            integ = integ_cand if inc >= 0 else source.integ
        else:
            delay = delay_cand
            integ = integ_cand

        # gained taps from the new gain and taps
        v = [csat(cshift(cmul(g_new, w[k]), 14), 18) for k in range(taps)]

        source.w = w
        source.g = g_new
        source.power = power
        source.power_z = power_z
        source.power_q = power_q
        source.delay = delay
        source.integ = integ
        source.v = v

    # CYCLE
    def cycle(self, pins):
        # Takes the pin values of one cycle and returns the registered outputs of that cycle.
        out = {"res_data": self.res_data, "res_valid": self.res_valid, "rb_data": self.rb_data,
               "slot": self.slot, "frame": self.frame}

        # readback register from the state of this cycle
        sel = self.rb_sel_reg
        next_rb = self.readback_words()[sel]

        # residual register
        next_res_valid = self.rx_valid_reg
        next_res_data = self.res_data
        if self.rx_valid_reg:
            rx = unpack(self.rx_reg)
            if self.slot == RESIDUAL_SLOT:
                self.frame_normal = True
                error = self.residual_frame(rx)
            else:
                self.frame_resync = True
                error = rx
            next_res_data = pack(error)
        elif self.slot == RESIDUAL_SLOT:
            self.frame_resync = True

        # basis word becomes visible to frames starting two cycles after the pins
        valid, path, word = self.basis_reg
        if valid:
            self.banks[path].append(word)

        # slot counter
        if self.rx_valid_reg:
            next_slot = 11
        else:
            next_slot = (self.slot + 1) % SLOTS

        load_now = self.pending or self.load_reg
        if next_slot == 0:
            self.end_frame(load_now)
            next_pending = 0
        else:
            next_pending = load_now

        # input registers
        self.res_data = next_res_data
        self.res_valid = next_res_valid
        self.rb_data = next_rb
        self.pending = next_pending
        self.slot = next_slot
        self.cfg_reg = pins["cfg_param"]
        self.load_reg = pins["cfg_load"]
        self.basis_reg = (pins["basis_valid"], pins["basis_path"], pins["basis_data"])
        self.rx_reg = pins["rx_data"]
        self.rx_valid_reg = pins["rx_valid"]
        self.rb_sel_reg = pins["rb_sel"]
        return out

    def end_frame(self, load_now):
        self.post_words[self.frame] = self.readback_words()
        if self.frame_resync or not self.frame_normal:
            self.refill = REFILL_FRAMES
        elif self.refill:
            self.refill -= 1
        self.frame_normal = False
        self.frame_resync = False

        self.live = live_fields(self.cfg_reg >> 32)
        if load_now:
            for index, source in enumerate(self.sources):
                fields = load_fields(self.cfg_reg, index)
                source.path = fields["path"]
                source.enable = fields["enable"]
                source.clear(fields["delay"], 1 << self.live["pmin_log2"])
            self.refill = REFILL_FRAMES

        self.frame += 1
        self.start_frame([len(bank) for bank in self.banks])
        self.pre_words[self.frame] = self.readback_words()
