#!/usr/bin/env python3
"""Drive the datapath testbench with generated ADC samples and compare every band splitter
output, residual, capture record and detection with the specification model."""
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
import simulate
import spec_model as sm

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
RTL = os.path.join(ROOT, 'rtl')
SOURCES = ['adc_input', 'band_splitter', 'halfband_decimator', 'channel_filter', 'weighted_sum',
           'mixer', 'mixer_product', 'mixer_output', 'estimator', 'canceller', 'third_order_basis',
           'complex_fir', 'complex_multiplier', 'booth_encoder', 'booth_rows', 'carry_save_tree',
           'trimmed_register']


def stimulus(cycles, seed, start, loud):
    rng = random.Random(seed)
    rows = []
    for c in range(cycles):
        valid = 1 if c >= start or c < 10 else 0
        if c >= start and rng.random() < 0.02:
            valid = 0
        burst = 1.0 if (c // 700) % 2 == 1 else 0.05
        i = 300 * rng.gauss(0, 1)
        q = 300 * rng.gauss(0, 1)
        for f, a in ((4 / 15.0 + 0.01, 900 * burst), (-4 / 15.0 - 0.013, 700 * (1.05 - burst))):
            i += a * math.cos(2 * math.pi * f * c)
            q += a * math.sin(2 * math.pi * f * c)
        if loud and rng.random() < 0.05:
            i = rng.choice((-2048, 2047, 2047.4))
            q = rng.choice((-2048, 2047))
        i = max(-2048, min(2047, int(round(i))))
        q = max(-2048, min(2047, int(round(q))))
        rows.append((valid, i, q))
    return rows


def run(cycles, seed, taps_count, cancel, upper, build):
    os.makedirs(build, exist_ok=True)
    start = 40
    rows = stimulus(cycles, seed, start, loud=(seed % 2 == 1))
    with open(os.path.join(build, 'stimulus.hex'), 'w') as f:
        for valid, i, q in rows:
            f.write('%07x\n' % ((valid << 24) | ((q & 0xfff) << 12) | (i & 0xfff)))
    rng = random.Random(seed + 100)
    taps = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(taps_count)] for _ in range(2)]
    if seed == 0:
        taps = [[(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(taps_count)] for _ in range(2)]
    with open(os.path.join(build, 'taps.hex'), 'w') as f:
        for t in range(2):
            for wi, wq in taps[t]:
                f.write('%08x\n' % (((wq & 0xffff) << 16) | (wi & 0xffff)))
    command = simulate.build('tb_datapath', [os.path.join(os.path.dirname(os.path.abspath(__file__)), 'tb_datapath.v')],
                             SOURCES, {'TAPS': taps_count}, 'datapath_%d' % taps_count)
    simulate.run(command, ['+cycles=%d' % cycles, '+cancel=%d' % cancel, '+upper=%d' % upper], build)

    # the sample index starts with the first valid sample after the reset, which ends at cycle 16
    first = next(c for c in range(17, cycles) if rows[c][0])
    x = [(i, q) if valid else (0, 0) for valid, i, q in rows[first:]]
    d, r0, r1 = sm.band_split(x)
    e, g = sm.cancel(d, (r0, r1), taps, cancel_enable=bool(cancel))
    events = sm.detect((r0, r1))

    def pair(word):
        value = int(word, 16)
        return tuple((((value >> s) & 0xffff) ^ 0x8000) - 0x8000 for s in (0, 16, 32, 48))

    refs = []
    residuals = []
    records = []
    detections = []
    with open(os.path.join(build, 'rtl_trace.txt')) as f:
        for line in f:
            kind, *fields = line.split()
            if kind == 'ref':
                refs.append((int(fields[0]), pair(fields[1])[:2], pair(fields[2])[:2]))
            elif kind == 'res':
                residuals.append(pair(fields[0])[:2])
            elif kind == 'rec':
                records.append(pair(fields[0]))
            elif kind == 'det':
                detections.append((int(fields[0]), int(fields[1])))

    errors = []
    count = len(refs) // 2
    for m in range(count):
        lower, upper_ref = refs[2 * m], refs[2 * m + 1]
        if lower[0] != 0 or upper_ref[0] != 1:
            errors.append('reference order at m=%d' % m)
        if lower[1] != r0[m] or upper_ref[1] != r1[m]:
            errors.append('reference m=%d rtl %s %s model %s %s' % (m, lower[1], upper_ref[1], r0[m], r1[m]))
        if lower[2] != d[m]:
            errors.append('desired m=%d rtl %s model %s' % (m, lower[2], d[m]))
    for m, value in enumerate(residuals):
        if value != e[m]:
            errors.append('residual m=%d rtl %s model %s' % (m, value, e[m]))
    r = (r0, r1)[upper]
    for m, value in enumerate(records):
        expect = r[m] + g[upper][m]
        if value != expect:
            errors.append('record m=%d rtl %s model %s' % (m, value, expect))
    usable = [(t, m % 64) for m, t in events if m < len(residuals) - 8]
    got = detections[:len(usable)]
    if got != usable:
        errors.append('detections rtl %s model %s' % (detections, usable))
    print('TAPS=%d seed=%d cancel=%d upper=%d: %d references, %d residuals, %d records, %d detections, %d mismatches'
          % (taps_count, seed, cancel, upper, count, len(residuals), len(records), len(detections), len(errors)))
    for line in errors[:10]:
        print('  ' + line)
    return not errors


def main():
    build = os.path.join(ROOT, 'build', 'units', 'datapath')
    cycles = int(os.environ.get('CYCLES', '3000'))
    results = []
    for taps_count, seed, cancel, upper in ((6, 0, 1, 0), (6, 1, 1, 1), (4, 2, 0, 1), (8, 3, 1, 0)):
        results.append(run(cycles, seed, taps_count, cancel, upper, build))
    if all(results):
        print('PASS datapath')
        return 0
    print('FAIL datapath')
    return 1


if __name__ == '__main__':
    sys.exit(main())
