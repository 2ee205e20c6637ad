#!/usr/bin/env python3
"""Compare the datapath units with the reference model's stage traces: band splitter outputs,
residual, packet detections, and for each completed training the capture records and the taps
after the last replayed record."""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..'))
import simulate

ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = os.path.join(ROOT, 'rtl')
DATAPATH = ['adc_input', 'band_splitter', 'halfband_decimator', 'channel_filter', 'weighted_sum', 'mixer',
            'mixer_product', 'mixer_output', 'estimator', 'canceller', 'third_order_basis', 'complex_fir',
            'complex_multiplier', 'booth_encoder', 'booth_rows', 'carry_save_tree', 'trimmed_register']
LMS = ['lms_engine', 'training_control', 'tap_registers', 'lms_step', 'tap_update', 'third_order_basis',
       'complex_fir', 'complex_multiplier', 'booth_encoder', 'booth_rows', 'carry_save_tree', 'trimmed_register',
       'clock_gate']
DEFAULTS = {0: 0x7, 3: 8, 4: 3, 5: 256, 6: 10, 7: 6, 2: 9600}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith(('//', '#'))]


def pair(value, bits=16):
    return signed(value, bits), signed(value >> bits, bits)


def configuration(case, taps_count, before):
    """Registers and sets after the configuration words applied before sample index `before`."""
    lines = [line.strip() for line in open(os.path.join(ROOT, 'tests', 'cases', case + '.cfg.hex'))
             if line.strip() and not line.startswith('//')]
    words = [(int(line[:8], 16), int(line[8:], 16)) for line in lines]
    registers = dict(DEFAULTS)
    sets = {}
    position = 0
    while position < len(words):
        index, header = words[position]
        opcode = header >> 56
        length = (header >> 48) & 0xff
        address = (header >> 32) & 0xffff
        payload = [w for _, w in words[position + 1:position + 1 + length]]
        position += 1 + length
        if index > before:
            continue
        if opcode == 1 and length == 0:
            registers[address] = header & 0xffffffff
        elif opcode == 2 and length == 8 and address < 96:
            taps = []
            for r in range(2):
                reference = []
                for i in range(4):
                    word = payload[4 * r + i]
                    reference += [pair(word & 0xffffffff), pair(word >> 32)]
                taps.append(reference[:taps_count])
            sets[address] = taps
    return registers, sets


def detection_limit(case):
    """Decimated samples before the first later write to an estimator register, less a margin
    for the detection pipeline."""
    lines = [line.strip() for line in open(os.path.join(ROOT, 'tests', 'cases', case + '.cfg.hex'))
             if line.strip() and not line.startswith('//')]
    limit = 1 << 30
    for line in lines:
        index = int(line[:8], 16)
        word = int(line[8:], 16)
        if index > 0 and word >> 56 == 1 and (word >> 32) & 0xffff in (4, 5, 6, 7):
            limit = min(limit, index // 2 - 8)
    return limit


def run_datapath(name, trace, taps, cancel, build, registers, detection_limit, compare_residual=True):
    x = [pair(v, 12) for v in read_hex(os.path.join(trace, 'x.hex'))]
    with open(os.path.join(build, 'stimulus.hex'), 'w') as f:
        for c in range(20):
            f.write('0000000\n')
        for i, q in x:
            f.write('%07x\n' % ((1 << 24) | ((q & 0xfff) << 12) | (i & 0xfff)))
    with open(os.path.join(build, 'taps.hex'), 'w') as f:
        for t in range(2):
            for wi, wq in taps[t]:
                f.write('%08x\n' % (((wq & 0xffff) << 16) | (wi & 0xffff)))
    command = simulate.build('tb_datapath', [os.path.join(HERE, '..', 'datapath', 'tb_datapath.v')], DATAPATH,
                             {'TAPS': len(taps[0])}, 'datapath_%d' % len(taps[0]))
    simulate.run(command, ['+cycles=%d' % (len(x) + 20), '+cancel=%d' % cancel, '+upper=0',
                           '+detect_shift=%d' % registers[4], '+envelope_min=%d' % registers[5],
                           '+power_shift=%d' % registers[6], '+decay_shift=%d' % registers[7]], build)
    refs = []
    residuals = []
    detections = []
    for line in open(os.path.join(build, 'rtl_trace.txt')):
        kind, *fields = line.split()
        if kind == 'ref':
            refs.append((int(fields[0]), pair(int(fields[1], 16)), pair(int(fields[2], 16))))
        elif kind == 'res':
            residuals.append(pair(int(fields[0], 16)))
        elif kind == 'det':
            detections.append((int(fields[0]), int(fields[1])))
    d = [pair(v) for v in read_hex(os.path.join(trace, 'd.hex'))]
    r = [[pair(v) for v in read_hex(os.path.join(trace, f))] for f in ('rL.hex', 'rU.hex')]
    e = [pair(v) for v in read_hex(os.path.join(trace, 'e.hex'))]
    detects = [read_hex(os.path.join(trace, f)) for f in ('detectL.hex', 'detectU.hex')]
    errors = []
    count = min(len(refs) // 2, len(d))
    for m in range(count):
        lower, upper = refs[2 * m], refs[2 * m + 1]
        if (lower[0], upper[0]) != (0, 1) or lower[1] != r[0][m] or upper[1] != r[1][m] or lower[2] != d[m]:
            errors.append('m=%d rtl %s %s model r %s %s d %s' % (m, lower, upper, r[0][m], r[1][m], d[m]))
    compared = 0
    if compare_residual:
        for m in range(min(len(residuals), len(e))):
            compared += 1
            if residuals[m] != e[m]:
                errors.append('residual m=%d rtl %s model %s' % (m, residuals[m], e[m]))
    expect = []
    for m in range(min(count, detection_limit)):
        for t in range(2):
            if detects[t][m]:
                expect.append((t, m % 64))
    detections = detections[:len(expect)]
    if detections != expect:
        errors.append('detections rtl %d model %d, first rtl %s model %s' % (len(detections), len(expect), detections[:4], expect[:4]))
    print('%s: %d decimated samples, %d residuals compared, %d detections, %d mismatches'
          % (name, count, compared, len(detections), len(errors)))
    for line in errors[:8]:
        print('  ' + line)
    return not errors


def run_lms(name, trace, case, taps_count, build):
    events = [line.split() for line in open(os.path.join(trace, 'events.txt')) if not line.startswith('#')]
    records_all = read_hex(os.path.join(trace, 'records.hex'))
    replay_taps = read_hex(os.path.join(trace, 'replay_taps.hex'))
    ok = True
    used_records = 0
    used_taps = 0
    trainings = [ev for ev in events if ev[1:3] == ['training', 'of'] and 'starts' in ev]
    finished = [ev for ev in events if 'written' in ev]
    for number, ev in enumerate(trainings[:len(finished)]):
        index = int(ev[0])
        reference = int(ev[4])
        blocks = int(ev[ev.index('blocks') - 1])
        registers, sets = configuration(case, taps_count, index)
        passes = 2 if registers[0] & 4 else 1
        mu = registers[3] & 0xf
        initial = sets[0] if 0 in sets else None
        records = records_all[used_records:used_records + blocks * 1024]
        used_records += blocks * 1024
        used_taps += blocks * (2032 if passes == 2 else 1024)
        final = replay_taps[used_taps - 1]
        # the record stream starts at m = 0 on cycle 40; the detection names m_det = 74 mod 64
        start = 90
        with open(os.path.join(build, 'records.hex'), 'w') as f:
            for k in range(40000):
                j = k - start
                f.write('%016x\n' % (records[j] if 0 <= j < len(records) else 0))
        with open(os.path.join(build, 'taps.hex'), 'w') as f:
            for t in range(2):
                for k in range(8):
                    wi, wq = initial[t][k] if k < taps_count else (0, 0)
                    f.write('%08x\n' % (((wq & 0xffff) << 16) | (wi & 0xffff)))
        command = simulate.build('tb_lms', [os.path.join(HERE, '..', 'lms', 'tb_lms.v'),
                                            os.path.join(HERE, '..', 'lms', 'replay_path.v')], LMS,
                                 {'TAPS': taps_count}, 'lms_%d' % taps_count, [os.path.join(HERE, '..', 'icg_model.v')])
        simulate.run(command, ['+detect_cycle=200', '+detect_at=74', '+upper=%d' % reference, '+passes=%d' % passes,
                               '+mu=%d' % mu, '+train_cycles=%d' % (blocks * 2048)], build)
        captured = []
        written = None
        for line in open(os.path.join(build, 'lms_trace.txt')):
            fields = line.split()
            if fields[0] == 'cap':
                captured.append(int(fields[1], 16))
            elif fields[0] == 'writeback':
                written = int(fields[3], 16)
        errors = []
        if captured != records:
            errors.append('capture records differ (%d captured, %d in the model)' % (len(captured), len(records)))
        if written != final:
            errors.append('taps rtl %064x model %064x' % (written or 0, final))
        print('%s training %d: reference %d, %d blocks, %d passes, mu %d: %d records, %d mismatches'
              % (name, number, reference, blocks, passes, mu, len(records), len(errors)))
        for line in errors:
            print('  ' + line)
        ok = ok and not errors
    return ok


def main():
    taps_count = int(os.environ.get('TAPS', '6'))
    results = []
    cases = (('wide_workload', True), ('narrow_workload', True), ('wide_training', False),
             ('narrow_training', False), ('config', False))
    chosen = os.environ.get('CASES', '').split()
    for case, datapath_taps in cases:
        if chosen and case not in chosen:
            continue
        trace = os.path.join(ROOT, 'build', 'units', 'trace', case)
        build = os.path.join(ROOT, 'build', 'units', 'model_trace', case)
        os.makedirs(build, exist_ok=True)
        subprocess.run([sys.executable, os.path.join(ROOT, 'model', 'aci_model.py'), 'trace', '--case', case,
                        '--out', trace, '--taps', str(taps_count)], check=True, stdout=subprocess.DEVNULL)
        registers, sets = configuration(case, taps_count, 0)
        limit = detection_limit(case)
        if datapath_taps:
            results.append(run_datapath(case, trace, sets[0], registers[0] & 1, build, registers, limit))
        else:
            results.append(run_datapath(case, trace, sets[0], 1, build, registers, limit, compare_residual=False))
            results.append(run_lms(case, trace, case, taps_count, build))
    if all(results):
        print('PASS model traces')
        return 0
    print('FAIL model traces')
    return 1


if __name__ == '__main__':
    sys.exit(main())
