#!/usr/bin/env python3
"""Measure the LMS loop on the RTL: from the edge that launches a replayed record out of its
SRAM to the edge after which the tap registers hold its update. Fails above 9 cycles.

The engine is simulated alone; the capture buffer's replay register and its repeater stand in as
replay_path with one extra stage (REPEATER_STAGES), which the capture buffer's unit test holds to
the RTL."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = os.path.join(ROOT, 'rtl')
SOURCES = ['lms_engine', 'training_control', 'tap_registers', 'lms_step', 'tap_update', 'third_order_basis',
           'complex_fir', 'complex_multiplier', 'booth_encoder', 'booth_rows', 'carry_save_tree',
           'trimmed_register', 'clock_gate']
LIMIT = 9
# the capture buffer's repeater on the replay bus
REPEATER_STAGES = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--taps', type=int, default=6)
    parser.add_argument('--replay-stages', type=int, default=REPEATER_STAGES,
                        help='extra registers on the replay bus between the replay register and the engine')
    args = parser.parse_args()
    build = os.path.join(ROOT, 'build', 'units', 'lms_loop')
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, 'tb_lms_loop')
    subprocess.run(['iverilog', '-g2005', '-P', 'tb_lms_loop.TAPS=%d' % args.taps,
                    '-P', 'tb_lms_loop.REPLAY_STAGES=%d' % args.replay_stages, '-o', binary,
                    os.path.join(HERE, 'tb_lms_loop.v'), os.path.join(HERE, '..', 'lms', 'replay_path.v'),
                    os.path.join(HERE, '..', 'icg_model.v')] +
                   [os.path.join(RTL, s + '.v') for s in SOURCES], check=True)
    result = subprocess.run(['vvp', '-n', binary], cwd=build, capture_output=True, text=True)
    print(result.stdout.strip())
    match = re.search(r'LMS loop latency (\d+) cycles', result.stdout)
    if result.returncode != 0 or not match:
        print('FAIL: no latency measured')
        return 1
    latency = int(match.group(1))
    if latency > LIMIT:
        print('FAIL: %d cycles is above the limit of %d' % (latency, LIMIT))
        return 1
    print('PASS: %d cycles, limit %d' % (latency, LIMIT))
    return 0


if __name__ == '__main__':
    sys.exit(main())
