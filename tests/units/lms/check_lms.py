#!/usr/bin/env python3
"""Run the LMS engine testbench through a whole training and compare the captured records
and the written-back taps with the specification model."""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..'))
import simulate
import spec_model as sm

ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = os.path.join(ROOT, 'rtl')
SOURCES = ['lms_engine', 'training_control', 'tap_registers', 'lms_step', 'tap_update', 'third_order_basis',
           'complex_fir', 'complex_multiplier', 'booth_encoder', 'booth_rows', 'carry_save_tree',
           'trimmed_register', 'clock_gate']


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def build(build_dir, taps_count):
    os.makedirs(build_dir, exist_ok=True)
    return simulate.build('tb_lms', [os.path.join(HERE, 'tb_lms.v'), os.path.join(HERE, 'replay_path.v')],
                          SOURCES, {'TAPS': taps_count}, 'lms_%d' % taps_count,
                          [os.path.join(HERE, '..', 'icg_model.v')])


def run(taps_count, seed, upper, passes, mu, train_cycles, abort_cycle=-1):
    build_dir = os.path.join(ROOT, 'build', 'units', 'lms')
    binary = build(build_dir, taps_count)
    rng = random.Random(seed)
    records = []
    for _ in range(40000):
        amplitude = rng.choice((300, 3000, 30000))
        r = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
        g = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        records.append((r, g))
    with open(os.path.join(build_dir, 'records.hex'), 'w') as f:
        for r, g in records:
            word = 0
            for shift, value in zip((0, 16, 32, 48), (r[0], r[1], g[0], g[1])):
                word |= (value & 0xffff) << shift
            f.write('%016x\n' % word)
    taps = [[(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(8)] for _ in range(2)]
    with open(os.path.join(build_dir, 'taps.hex'), 'w') as f:
        for t in range(2):
            for wi, wq in taps[t]:
                f.write('%08x\n' % (((wq & 0xffff) << 16) | (wi & 0xffff)))
    detect_cycle = 200
    detect_at = 90
    simulate.run(binary, ['+detect_cycle=%d' % detect_cycle, '+detect_at=%d' % detect_at,
                          '+upper=%d' % upper, '+passes=%d' % passes, '+mu=%d' % mu,
                          '+train_cycles=%d' % train_cycles, '+abort_cycle=%d' % abort_cycle], build_dir)
    summary = {}
    captured = []
    writebacks = []
    final_taps = None
    with open(os.path.join(build_dir, 'lms_trace.txt')) as f:
        for line in f:
            fields = line.split()
            if fields[0] == 'captured':
                summary = dict(zip(fields[0::2], (int(v) for v in fields[1::2])))
            elif fields[0] == 'cap':
                value = int(fields[1], 16)
                captured.append(((signed(value, 16), signed(value >> 16, 16)),
                                 (signed(value >> 32, 16), signed(value >> 48, 16))))
            elif fields[0] == 'writeback':
                writebacks.append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif fields[0] == 'taps':
                final_taps = int(fields[1], 16)

    errors = []
    blocks = train_cycles // 2048
    # the record of m is offered at cycle 40 + 2m; the detection index is m_det mod 64
    now = (detect_cycle - 40) // 2
    start = now + ((detect_at + 16 - now) % 64)
    if abort_cycle < 0:
        expect = records[start:start + blocks * 1024]
        if captured != expect:
            first_bad = next((i for i, (a, b) in enumerate(zip(captured, expect)) if a != b), min(len(captured), len(expect)))
            errors.append('capture: %d records, %d expected, first difference at %d' % (len(captured), len(expect), first_bad))
        if summary.get('last') != 1:
            errors.append('capture_last seen %s times' % summary.get('last'))
        model = list(taps[upper][:taps_count])
        half_passes = [1024, 1008] if passes == 2 else [1024]
        for b in range(blocks):
            sm.lms_half(model, expect[1024 * b:1024 * (b + 1)], half_passes, mu)
        if len(writebacks) != 1:
            errors.append('%d write-backs' % len(writebacks))
        else:
            reference, written_set, value = writebacks[0]
            got = [(signed(value >> (32 * k), 16), signed(value >> (32 * k + 16), 16)) for k in range(8)]
            if reference != upper or written_set != 37:
                errors.append('write-back reference %d set %d' % (reference, written_set))
            if got[:taps_count] != model or any(got[taps_count:][k] != (0, 0) for k in range(8 - taps_count)):
                errors.append('write-back taps %s model %s' % (got, model))
    else:
        if summary.get('abort') != 1 or summary.get('reload') != 1 or writebacks or summary.get('active') != 0:
            errors.append('abort: %s, %d write-backs' % (summary, len(writebacks)))
    print('TAPS=%d seed=%d upper=%d passes=%d mu=%d blocks=%d abort=%d: %d captured, %s, %d mismatches'
          % (taps_count, seed, upper, passes, mu, blocks, abort_cycle, len(captured), summary, len(errors)))
    for line in errors[:6]:
        print('  ' + line)
    return not errors


def main():
    cases = [(6, 1, 0, 2, 6, 9600), (6, 2, 1, 1, 3, 4800), (4, 3, 1, 2, 8, 4800), (8, 4, 0, 2, 0, 4800),
             (6, 5, 0, 2, 6, 9600, 3000)]
    results = [run(*case) for case in cases]
    if all(results):
        print('PASS lms')
        return 0
    print('FAIL lms')
    return 1


if __name__ == '__main__':
    sys.exit(main())
