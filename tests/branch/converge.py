import argparse
import sys

import numpy as np

from model.branch import Branch
from model.fixedpoint import unpack
from tests.branch.scenario import (band_limited, fractional_delay, idle_pins, live_word,
                                   load_word, quantize, word)

BASIS_SLOT = 2
STROBE_SLOT = 9


def run_case(true_delay, loaded_delay, frames, seed, taps, live, channel, pim_rms=800.0,
             noise_rms=4.0, gain=0.6 - 0.45j):
    rng = np.random.default_rng(seed)
    basis = band_limited(rng, frames + 300)
    basis_i, basis_q = quantize(basis, 16)
    basis_q_c = basis_i + 1j * basis_q
    delay = true_delay
    pim = np.zeros(frames + 300, dtype=complex)
    for j, tap in enumerate(channel):
        pim += tap * fractional_delay(basis_q_c, np.asarray(delay) + 1 + j)
    pim *= gain
    pim *= pim_rms / np.sqrt(np.mean(np.abs(pim[300:]) ** 2))
    noise = noise_rms / np.sqrt(2) * (rng.standard_normal(frames + 300)
                                      + 1j * rng.standard_normal(frames + 300))
    rx_i, rx_q = quantize(pim + noise, 14)
    clean = rx_i + 1j * rx_q - noise

    model = Branch(taps)
    cfg = live << 32 | load_word(loaded_delay, 1, 1)
    residuals = []
    delays = []
    slot = 0
    frame = -1
    # Basis words of path 1 in slot 2, the strobe in slot 9, a load in the first frame.
    for cycle in range((frames + 300) * 18):
        if slot == 0:
            frame += 1
        pins = idle_pins()
        pins["cfg_param"] = cfg
        if frame == 0 and slot == 1:
            pins["cfg_load"] = 1
        if slot == BASIS_SLOT:
            pins.update(basis_valid=1, basis_path=1, basis_data=word(basis_i, basis_q, frame))
        if slot == STROBE_SLOT:
            pins.update(rx_valid=1, rx_data=word(rx_i, rx_q, frame))
        out = model.cycle(pins)
        if out["res_valid"]:
            residuals.append(complex(*unpack(out["res_data"])))
        if slot == 0:
            delays.append(model.sources[0].delay / 65536.0)
        slot = (slot + 1) % 18
    residuals = np.array(residuals)
    start = len(residuals) - 2000
    # residual sample n belongs to frame n, the first frame has no strobe on its slot 10 yet
    index = np.arange(len(residuals))
    before = np.mean(np.abs(clean[index[start:]]) ** 2)
    after = np.mean(np.abs(residuals[start:] - (rx_i + 1j * rx_q)[index[start:]]
                           + clean[index[start:]]) ** 2)
    return 10 * np.log10(before / after), np.array(delays), model


REQUIRED_DB = 25.0

# The reference channel is one a two-tap filter can hold, the three-tap one is for information.
CHANNELS = {
    "reference": (1.0, 0.3j),
    "three-tap": (1.0, 0.3j, -0.12),
}

CASES = [
    ("mid fraction", 100.37, 100),
    ("lower limit", 16.02, 16),
    ("upper limit", 240.97, 240),
    ("integer crossing", (57.8, 58.3), 58),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=4000)
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--live", type=lambda text: int(text, 0), default=live_word(freeze=0))
    parser.add_argument("--channel", choices=sorted(CHANNELS), default="reference")
    parser.add_argument("--required-db", type=float, default=REQUIRED_DB)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--case", choices=[case[0] for case in CASES])
    args = parser.parse_args()
    channel = CHANNELS[args.channel]
    cases = [case for case in CASES if args.case in (None, case[0])]
    failures = 0
    for name, true_delay, loaded in cases:
        if isinstance(true_delay, tuple):
            track = np.linspace(true_delay[0], true_delay[1], args.frames + 300)
        else:
            track = np.full(args.frames + 300, true_delay)
        for seed in range(1, args.seeds + 1):
            gain_db, delays, model = run_case(track, loaded, args.frames, seed, args.taps, args.live,
                                              channel)
            error = np.abs(delays[-2000:] - track[-2000:]).max()
            ok = gain_db >= args.required_db
            failures += not ok
            print(f"{name:17s} seed {seed} true {track[-1]:7.2f} loaded {loaded:3d} "
                  f"cancellation {gain_db:5.1f} dB final delay {delays[-1]:8.3f} "
                  f"worst tracking error {error:5.3f} {'ok' if ok else 'FAIL'}")
    print(f"{len(cases) * args.seeds - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
