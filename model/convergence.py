#!/usr/bin/env python3
"""Convergence of the tail canceller on the long echo, from the reference model."""

import argparse
import functools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import echo_model as model  # noqa: E402
from echo_model import ADDR_CTRL, ERRORS, GUARD, HEAD, HISTORY_START, TAPS, USEFUL  # noqa: E402
from gen_cases import ECHOES_B  # noqa: E402

ECHO_TAP, ECHO_GAIN = ECHOES_B[0]
CARRIERS = 3409
CHECKPOINTS = (0, 1, 2, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 160, 200, 250, 300, 400, 500, 600, 800)
RATE_UPDATES = 12
SETTLE_DB = 1.0
SMOOTHING = 9


def parse_schedule(text):
    """'6' is a fixed step, '6:120,7' is MU 6 for the first 120 updates and MU 7 after them."""
    steps = []
    for part in text.split(","):
        mu, _, count = part.partition(":")
        steps.append((float(mu), int(count) if count else None))
    return steps


def step_at(steps, update):
    for mu, count in steps:
        if count is None or update < count:
            return mu
        update -= count
    return steps[-1][0]


def echo_taps(gain):
    taps = np.zeros(TAPS, dtype=complex)
    taps[ECHO_TAP] = np.round(gain.real * 2 ** 22) + 1j * np.round(gain.imag * 2 ** 22)
    return taps


def outside_share(error, carriers):
    """Share of the tap error energy at frequencies that no carrier occupies."""
    spectrum = np.abs(np.fft.fft(error)) ** 2
    outside = np.abs(np.fft.fftfreq(TAPS)) > (carriers // 2) / USEFUL
    total = spectrum.sum()
    return spectrum[outside].sum() / total if total else 0.0


class Trace:
    def __init__(self, power, gain, carriers):
        self.power = power
        self.target = echo_taps(gain)
        self.carriers = carriers
        self.residual = []
        self.outside = []

    def burst(self, figure):
        self.residual.append(figure)

    def taps(self, taps):
        self.outside.append(outside_share(taps - self.target, self.carriers))


def exact_run(received, remodulated, steps, trace):
    block = model.EchoEq()
    block.write(ADDR_CTRL, 1 | 2 | int(steps[0][0]) << 8)
    for index in range(len(received)):
        block.symbol(index, received[index])
        burst = block.burst()
        if burst.corrected:
            trace.burst(model.residual_db(burst.samples, remodulated[index], trace.power))
            trace.taps(block.taps[:, 0] + 1j * block.taps[:, 1])
        mu = step_at(steps, max(len(trace.residual) - 1, 0))
        if mu != int(mu):
            raise SystemExit("a fractional MU needs --float")
        block.write(ADDR_CTRL, 1 | 2 | int(mu) << 8)
        block.remod(remodulated[index])


def float_run(received, remodulated, steps, trace, errors, fixed=None):
    """The same loop and scaling without rounding or saturation, for any number of errors."""
    received = received[..., 0] + 1j * received[..., 1]
    wanted = remodulated[..., 0] + 1j * remodulated[..., 1]
    k = np.arange(HEAD)[:, None]
    j = np.arange(TAPS)[None, :]
    used = j >= k
    index = np.where(used, (TAPS - 1) + k - j, 0)
    taps = np.zeros(TAPS, dtype=complex) if fixed is None else fixed.copy()
    for symbol in range(1, len(received)):
        window = np.where(used, wanted[symbol - 1, HISTORY_START:][index], 0)
        head = received[symbol, GUARD:GUARD + HEAD] - window @ taps / 2 ** 22
        error = head - wanted[symbol, :HEAD]
        trace.burst(10 * np.log10(np.mean(np.abs(error) ** 2) / trace.power))
        trace.taps(taps)
        if fixed is None:
            mu = step_at(steps, len(trace.residual) - 1)
            taps = taps + 4 * window[:errors].conj().T @ error[:errors] / 2 ** mu


def power_mean_db(figures, axis=None):
    return 10 * np.log10(np.mean(10 ** (np.asarray(figures) / 10), axis=axis))


def first_below(smooth, level):
    inside = np.nonzero(smooth <= level)[0]
    return int(inside[0]) + SMOOTHING // 2 if inside.size else None


def summarize(curves, reach, adapting):
    """Seed mean, steady value, trend, updates to settle and to reach each level, and the initial rate."""
    mean = power_mean_db(curves, axis=0)
    quarter = len(mean) // 4
    steady = power_mean_db(curves[:, -quarter:])
    trend = steady - power_mean_db(curves[:, -2 * quarter:-quarter])
    result = dict(mean=mean, steady=steady, trend=trend, settled=None, reached=[None] * len(reach), rate=None)
    if adapting:
        smooth = power_mean_db(np.lib.stride_tricks.sliding_window_view(mean, SMOOTHING), axis=1)
        result["settled"] = first_below(smooth, steady + SETTLE_DB) if steady < 0 else None
        result["reached"] = [first_below(smooth, level) for level in reach]
        result["rate"] = -np.polyfit(np.arange(RATE_UPDATES + 1), mean[:RATE_UPDATES + 1], 1)[0]
    return result


def count(value):
    return "-" if value is None else "%d" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mu", nargs="+", default=["6", "7", "8"],
                        help="step settings: '6', or a schedule such as '6:120,7'")
    parser.add_argument("--symbols", type=int, default=200, help="symbols per seed, the first uncorrected")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--float", action="store_true", help="floating point, no rounding or saturation")
    parser.add_argument("--errors", type=int, default=ERRORS, help="errors in each gradient (--float only)")
    parser.add_argument("--gain", type=float, default=abs(ECHO_GAIN), help="echo gain at tap 319")
    parser.add_argument("--level", type=float, default=0.2, help="signal rms against full scale")
    parser.add_argument("--noise", type=float, default=1.0, help="channel noise rms in LSB per part")
    parser.add_argument("--carriers", type=int, default=CARRIERS, help="occupied carriers of 4,096")
    parser.add_argument("--ideal", action="store_true",
                        help="add a column with the taps fixed at the echo, in floating point")
    parser.add_argument("--reach", type=float, nargs="*", default=[-30.0, -35.0],
                        help="levels (dB) to report the updates needed for")
    parser.add_argument("--outside", action="store_true",
                        help="also print the share of the tap error energy outside the occupied band")
    arguments = parser.parse_args()
    if arguments.errors != ERRORS and not arguments.float:
        parser.error("--errors needs --float")

    # transmit() draws its symbols through the module's qam_symbols
    model.qam_symbols = functools.partial(model.qam_symbols, carriers=arguments.carriers)

    gain = arguments.gain * np.exp(1j * np.angle(ECHO_GAIN))
    settings = [(text, parse_schedule(text)) for text in arguments.mu]
    if arguments.ideal:
        settings.append(("echo taps", None))

    traces = {text: [] for text, _ in settings}
    for seed in range(arguments.first_seed, arguments.first_seed + arguments.seeds):
        rng = np.random.default_rng(seed)
        received, remodulated = model.transmit(rng, arguments.symbols, [(ECHO_TAP, gain)], noise=arguments.noise,
                                               level=arguments.level)
        power = model.echo_power(remodulated, gain)
        for text, steps in settings:
            trace = Trace(power, gain, arguments.carriers)
            if steps is None:
                float_run(received, remodulated, None, trace, ERRORS, fixed=echo_taps(gain))
            elif arguments.float:
                float_run(received, remodulated, steps, trace, arguments.errors)
            else:
                exact_run(received, remodulated, steps, trace)
            traces[text].append(trace)

    arithmetic = "floating point" if arguments.float else "bit-exact"
    last_seed = arguments.first_seed + arguments.seeds - 1
    print("%s, %d errors, echo %.2f at tap %d, level %.2f, noise %.1f LSB, %d carriers, seeds %d to %d of %d symbols"
          % (arithmetic, arguments.errors, arguments.gain, ECHO_TAP, arguments.level, arguments.noise,
             arguments.carriers, arguments.first_seed, last_seed, arguments.symbols))
    width = max(11, *(len(text) + 5 for text, _ in settings))
    header = "%-10s" % "updates" + "".join("%*s" % (width, "MU " + text if steps else text)
                                           for text, steps in settings)
    updates = arguments.symbols - 1
    points = [point for point in CHECKPOINTS if point < updates]
    results = {}
    for text, steps in settings:
        curves = np.array([trace.residual for trace in traces[text]])
        results[text] = summarize(curves, arguments.reach, steps is not None)

    print("residual interference (dB), power mean over seeds, against the updates made before the burst")
    print()
    print(header)
    for point in points:
        print("%-10d" % point + "".join("%*.1f" % (width, results[text]["mean"][point]) for text, _ in settings))
    print()
    rows = [("steady", lambda r: "%.1f" % r["steady"]),
            ("trend", lambda r: "%+.1f" % r["trend"]),
            ("settled", lambda r: count(r["settled"]))]
    for number, level in enumerate(arguments.reach):
        rows.append(("to %.0f dB" % level, lambda r, n=number: count(r["reached"][n])))
    rows.append(("dB/update", lambda r: "-" if r["rate"] is None else "%.2f" % r["rate"]))
    for label, cell in rows:
        print("%-10s" % label + "".join("%*s" % (width, cell(results[text])) for text, _ in settings))

    if arguments.outside:
        print()
        print("tap error energy outside the occupied band (%), mean over seeds")
        print()
        print(header)
        for point in points:
            print("%-10d" % point + "".join(
                "%*.0f" % (width, 100 * np.mean([trace.outside[point] for trace in traces[text]]))
                for text, _ in settings))

    print()
    print("steady: power mean over the last quarter of the updates; trend: its change from the quarter before")
    print("settled: first update at which the %d-symbol running mean is within %.0f dB of steady" % (SMOOTHING,
                                                                                                      SETTLE_DB))
    print("to N dB: first update at which it reaches N dB; -: never")
    print("dB/update: slope of a line fitted over updates 0 to %d" % RATE_UPDATES)


if __name__ == "__main__":
    main()
