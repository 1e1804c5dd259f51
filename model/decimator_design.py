import math
import sys

INPUT_RATE = 23.04e6
PASS_EDGE = 2.25e6
STOP_EDGE = INPUT_RATE / 3 - PASS_EDGE
STOP_END = INPUT_RATE / 3 + PASS_EDGE
TAPS = 23
CENTRE = (TAPS - 1) // 2
FRACTION_BITS = 13

REJECTION_MIN_DB = 50.0
RIPPLE_MAX_DB = 0.1


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                for c in range(col, size + 1):
                    rows[r][c] -= factor * rows[col][c]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def free_offsets():
    # Third-band filter: every third tap from the centre is zero, the centre is 1/3.
    return [m for m in range(1, CENTRE + 1) if m % 3 != 0]


def grid():
    points = []
    for i in range(300):
        points.append((PASS_EDGE * i / 299, 1.0))
    for i in range(600):
        points.append((STOP_EDGE + (STOP_END - STOP_EDGE) * i / 599, 0.0))
    return points


def design(iterations=80):
    offsets = free_offsets()
    points = grid()
    weights = [1.0] * len(points)
    rows = [[2 * math.cos(2 * math.pi * f * m / INPUT_RATE) for m in offsets] for f, _ in points]
    targets = [d - 1 / 3 for _, d in points]
    solution = None
    for _ in range(iterations):
        size = len(offsets)
        normal = [[0.0] * size for _ in range(size)]
        right = [0.0] * size
        for row, target, weight in zip(rows, targets, weights):
            for i in range(size):
                right[i] += weight * row[i] * target
                for j in range(size):
                    normal[i][j] += weight * row[i] * row[j]
        solution = solve(normal, right)
        errors = [abs(sum(r * s for r, s in zip(row, solution)) - t) for row, t in zip(rows, targets)]
        peak = max(errors)
        weights = [w * (e / peak + 1e-3) for w, e in zip(weights, errors)]
        top = max(weights)
        weights = [w / top for w in weights]
    taps = [0.0] * TAPS
    taps[CENTRE] = 1 / 3
    for m, value in zip(offsets, solution):
        taps[CENTRE + m] = value
        taps[CENTRE - m] = value
    return taps


def quantize(taps):
    return [int(math.floor(t * (1 << FRACTION_BITS) + 0.5)) for t in taps]


def magnitude(taps, freq):
    re = sum(t * math.cos(2 * math.pi * freq * k / INPUT_RATE) for k, t in enumerate(taps))
    im = sum(t * math.sin(2 * math.pi * freq * k / INPUT_RATE) for k, t in enumerate(taps))
    return math.hypot(re, im)


def response(integer_taps):
    taps = [t / (1 << FRACTION_BITS) for t in integer_taps]
    passband = [magnitude(taps, PASS_EDGE * i / 1000) for i in range(1001)]
    stopband = [magnitude(taps, STOP_EDGE + (STOP_END - STOP_EDGE) * i / 2000) for i in range(2001)]
    ripple = 20 * math.log10(max(passband) / min(passband))
    rejection = -20 * math.log10(max(stopband) / magnitude(taps, 0.0))
    return {
        "dc_gain_db": 20 * math.log10(magnitude(taps, 0.0)),
        "ripple_db": ripple,
        "rejection_db": rejection,
    }


def check(integer_taps):
    failures = []
    if len(integer_taps) != TAPS:
        failures.append(f"{len(integer_taps)} taps, expected {TAPS}")
    if integer_taps != integer_taps[::-1]:
        failures.append("taps are not symmetric")
    for k, t in enumerate(integer_taps):
        if (k - CENTRE) % 3 == 0 and k != CENTRE and t != 0:
            failures.append(f"tap {k} must be zero")
        if not -(1 << 12) <= t < (1 << 12):
            failures.append(f"tap {k} does not fit 13 bits")
    figures = response(integer_taps)
    if figures["ripple_db"] > RIPPLE_MAX_DB:
        failures.append(f"passband ripple {figures['ripple_db']:.3f} dB")
    if figures["rejection_db"] < REJECTION_MIN_DB:
        failures.append(f"alias rejection {figures['rejection_db']:.1f} dB")
    return figures, failures


def main():
    if "--check" in sys.argv[1:]:
        from model.basis import DECIMATOR_TAPS
        figures, failures = check(list(DECIMATOR_TAPS))
        for key, value in figures.items():
            print(f"{key} {value:.3f}")
        for failure in failures:
            print("FAIL", failure)
        sys.exit(1 if failures else 0)
    taps = quantize(design())
    figures, failures = check(taps)
    print("taps", taps)
    for key, value in figures.items():
        print(f"{key} {value:.3f}")
    for failure in failures:
        print("FAIL", failure)


if __name__ == "__main__":
    main()
