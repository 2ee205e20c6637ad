#!/usr/bin/env python3
"""Drive the ADC port and the backoff unit with generated samples and compare every cycle of
backoff_code and backoff_strobe with the specification model, 5 cycles after the port register."""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..'))
import simulate
import spec_model as sm

ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RESET_EDGES = 16
LATENCY = 5


def run(seed, cycles, settings):
    build = os.path.join(ROOT, 'build', 'units', 'backoff')
    os.makedirs(build, exist_ok=True)
    rng = random.Random(seed)
    rows = []
    level = 0
    for edge in range(cycles + 2):
        if edge % 97 == 0:
            level = rng.choice((100, 500, 700, 1500, 2047, 2048))
        i = max(-2048, min(2047, int(rng.uniform(-level, level))))
        q = max(-2048, min(2047, int(rng.uniform(-level, level))))
        if rng.random() < 0.01:
            i = -2048
        valid = 0 if rng.random() < 0.05 else 1
        rows.append((valid, i, q))
    with open(os.path.join(build, 'stimulus.hex'), 'w') as f:
        for valid, i, q in rows:
            f.write('%07x\n' % ((valid << 24) | ((q & 0xfff) << 12) | (i & 0xfff)))
    command = simulate.build('tb_backoff', [os.path.join(HERE, 'tb_backoff.v')], ['adc_input', 'backoff'], {},
                             'backoff')
    simulate.run(command, ['+cycles=%d' % cycles] + ['+%s=%d' % item for item in settings.items()], build)
    lines = [tuple(map(int, line.split())) for line in open(os.path.join(build, 'backoff_trace.txt'))]
    outputs = {edge: (code, strobe) for edge, code, strobe in lines}

    first = RESET_EDGES + 1
    model = sm.backoff([(i, q, valid) for valid, i, q in rows[first:]], **settings)
    errors = []
    for edge in range(first, cycles):
        if edge < first + LATENCY:
            expect = (0, 1 if edge == first else 0)
        else:
            expect = model[edge - LATENCY - first]
        if outputs.get(edge) != expect:
            errors.append('edge %d rtl %s model %s' % (edge, outputs.get(edge), expect))
    strobes = sum(1 for edge in range(first, cycles) if outputs.get(edge, (0, 0))[1])
    top = max(code for code, _ in model[:cycles - first - LATENCY])
    print('seed %d %s: %d cycles, %d strobes, highest code %d, %d mismatches'
          % (seed, settings, cycles - first, strobes, top, len(errors)))
    for line in errors[:8]:
        print('  ' + line)
    return not errors


def main():
    cases = [
        (1, 6000, dict(attack_level=1800, attack_step=8, attack_holdoff=64, release_level=600, hold_cycles=40)),
        (2, 6000, dict(attack_level=1000, attack_step=30, attack_holdoff=3, release_level=1200, hold_cycles=1)),
        (3, 4000, dict(attack_level=2048, attack_step=63, attack_holdoff=0, release_level=600, hold_cycles=0)),
    ]
    results = [run(*case) for case in cases]
    if all(results):
        print('PASS backoff')
        return 0
    print('FAIL backoff')
    return 1


if __name__ == '__main__':
    sys.exit(main())
