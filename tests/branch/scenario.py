import numpy as np

from model.fixedpoint import pack

LIVE_DEFAULT = 0x00044A23


def live_word(freeze=1, step_w=1, step_g=2, loop_kp=4, loop_ki=9, pmin_log2=8):
    return (freeze | step_w << 1 | step_g << 4 | loop_kp << 7 | loop_ki << 11
            | pmin_log2 << 15)


def load_word(delay0, path0, enable0, delay1=16, path1=0, enable1=0):
    return (delay0 | path0 << 8 | enable0 << 10) | (delay1 | path1 << 8 | enable1 << 10) << 16


def band_limited(rng, length, band=0.293, rms=4096.0, taps=129):
    n = np.arange(taps) - (taps - 1) / 2
    kernel = 2 * band * np.sinc(2 * band * n) * np.kaiser(taps, 8.0)
    noise = rng.standard_normal(length + taps) + 1j * rng.standard_normal(length + taps)
    signal = np.convolve(noise, kernel, mode="valid")[:length]
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def fractional_delay(signal, delay, taps=65):
    # Windowed-sinc interpolation of a band-limited signal at index minus delay.
    out = np.zeros(len(signal), dtype=complex)
    half = taps // 2
    for n in range(len(signal)):
        position = n - delay[n]
        base = int(np.floor(position))
        offsets = np.arange(base - half, base + half + 1)
        valid = (offsets >= 0) & (offsets < len(signal))
        weights = np.sinc(position - offsets) * np.kaiser(taps, 8.0)
        out[n] = np.sum(signal[offsets[valid]] * weights[valid])
    return out


def quantize(values, bits):
    limit = (1 << (bits - 1)) - 1
    real = np.clip(np.round(values.real), -limit - 1, limit).astype(np.int64)
    imag = np.clip(np.round(values.imag), -limit - 1, limit).astype(np.int64)
    return real, imag


def idle_pins():
    return {"basis_data": 0, "basis_valid": 0, "basis_path": 0, "rx_data": 0, "rx_valid": 0,
            "cfg_param": LIVE_DEFAULT << 32, "cfg_load": 0, "rb_sel": 0}


def word(real, imag, index):
    return pack((int(real[index]), int(imag[index])))
