"""Build a unit testbench with Verilator (default) or Icarus (SIM=icarus) and run it. RTL_DIR
points the build at another copy of the RTL."""
import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
RTL = os.environ.get('RTL_DIR', os.path.join(ROOT, 'rtl'))


def build(top, testbench, rtl, parameters, name, extra_sources=()):
    simulator = os.environ.get('SIM', 'verilator')
    variant = 'mutant' if 'RTL_DIR' in os.environ else simulator
    directory = os.path.join(ROOT, 'build', 'units', 'sim', '%s_%s' % (name, variant))
    os.makedirs(directory, exist_ok=True)
    sources = list(testbench) + list(extra_sources) + [os.path.join(RTL, s + '.v') for s in rtl]
    if simulator == 'icarus':
        binary = os.path.join(directory, top)
        subprocess.run(['iverilog', '-g2005', '-o', binary] +
                       ['-P%s.%s=%s' % (top, k, v) for k, v in parameters.items()] + sources, check=True)
        return ['vvp', '-n', binary]
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-j', '3',
                    '--top-module', top, '-Mdir', directory, '-o', top] +
                   ['-G%s=%s' % (k, v) for k, v in parameters.items()] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(directory, top)]


def run(command, arguments, cwd):
    subprocess.run(command + arguments, cwd=cwd, check=True, stdout=subprocess.DEVNULL)
