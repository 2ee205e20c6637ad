#!/usr/bin/env python3
import argparse
import multiprocessing
import sys

import numpy as np

import aci_model as model
import make_cases as cases

SAMPLES = 26000
UPPER_START = 400
LOWER_START = 11400
MEASURE_START = 22400
SEEDS = (101, 102, 103, 104)
MU_SHIFTS = (3, 4, 8)
ENVELOPE_MIN = 192


def scenario(seed, adjacent, mu_shift=MU_SHIFTS[0]):
    built = cases.Scenario("depth", 0, SAMPLES, seed)
    built.desired_signal(0, SAMPLES)
    if adjacent:
        built.packet(1, UPPER_START, SAMPLES)
        built.packet(0, LOWER_START, SAMPLES)
    zero = [[(0, 0)] * model.STORE_SLOTS] * 2
    built.config(0, *cases.set_write(0, zero), cases.register_write("mu_shift", mu_shift),
                 cases.register_write("envelope_min", ENVELOPE_MIN))
    return built


def leakage_power(values, start, stop):
    return float(np.mean(values[0][start:stop].astype(float) ** 2 + values[1][start:stop].astype(float) ** 2))


def depth(arguments):
    taps, seed, mu_shift = arguments
    full = scenario(seed, True, mu_shift)
    stimulus = full.stimulus()
    result = model.simulate(*stimulus, full.words, taps=taps)
    if sorted(training.reference for training, records, _ in result.trainings if records is not None) != [0, 1]:
        raise RuntimeError("seed %d: both references must train once" % seed)

    clean = model.desired_halfband(*model.stream_start(*scenario(seed, False).stimulus()))
    noisy = model.desired_halfband(*model.stream_start(*stimulus))
    start = MEASURE_START // 2
    stop = len(clean[0])
    if not all(result.compare[start // 2:]):
        raise RuntimeError("seed %d: the measurement window is not settled" % seed)

    delayed_clean = [model.delayed(part, model.BULK_DELAY, stop) for part in clean]
    before = [model.delayed(noisy[k], model.BULK_DELAY, stop) - delayed_clean[k] for k in range(2)]
    after = [result.e[k] - delayed_clean[k] for k in range(2)]
    return 10 * np.log10(leakage_power(before, start, stop) / leakage_power(after, start, stop))


def main(arguments):
    parser = argparse.ArgumentParser(prog="depth.py")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args(arguments)

    work = [(taps, seed, mu_shift) for taps in range(4, 9) for mu_shift in MU_SHIFTS for seed in SEEDS]
    with multiprocessing.Pool(options.jobs) as pool:
        figures = pool.map(depth, work)

    print("depth in dB, mean (lowest to highest) over %d seeds" % len(SEEDS))
    print("%-6s" % "TAPS" + "".join("%20s" % ("MU_SHIFT %d" % mu_shift) for mu_shift in MU_SHIFTS))
    for taps in range(4, 9):
        row = "%-6d" % taps
        for mu_shift in MU_SHIFTS:
            values = [figure for (count, _, shift), figure in zip(work, figures) if (count, shift) == (taps, mu_shift)]
            row += "%20s" % ("%.1f (%.1f to %.1f)" % (np.mean(values), min(values), max(values)))
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
