#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile
import time

import numpy as np

import aci_model as model

GENERATOR = "model/make_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

ADJACENT_STEP = 4.0 / 15.0
DESIRED_EDGE = 0.1
ADJACENT_EDGE = 0.09
FULL_SCALE = 2047

DESIRED_LEVEL = 100.0
ADJACENT_LEVEL = 330.0
CUBIC = -0.01 / 600.0 ** 2
IQ_GAIN = 0.03
IQ_PHASE = np.radians(2.0)


# signals

def band_noise(random, count, edge):
    length = 1 << int(np.ceil(np.log2(count + 64)))
    frequency = np.fft.fftfreq(length)
    spectrum = np.where(np.abs(frequency) <= edge,
                        random.standard_normal(length) + 1j * random.standard_normal(length), 0)
    signal = np.fft.ifft(spectrum)[:count]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


def ofdm_symbol(random, size, spacing, edge):
    spectrum = np.zeros(size, dtype=complex)
    bins = np.fft.fftfreq(size) * size
    used = (np.abs(bins) <= edge * size) & (bins != 0) & (bins % spacing == 0)
    spectrum[used] = (random.choice((-1.0, 1.0), used.sum()) + 1j * random.choice((-1.0, 1.0), used.sum()))
    symbol = np.fft.ifft(spectrum)
    return symbol / np.sqrt(np.mean(np.abs(symbol) ** 2))


def adjacent_packet(random, count):
    short = ofdm_symbol(random, 96, 2, ADJACENT_EDGE)
    long = ofdm_symbol(random, 384, 1, ADJACENT_EDGE)
    parts = [np.tile(short, 10), long[-96:], long, long]
    while sum(len(part) for part in parts) < count:
        symbol = ofdm_symbol(random, 384, 1, ADJACENT_EDGE)
        parts += [symbol[-96:], symbol]
    packet = np.concatenate(parts)[:count]
    ramp = min(8, count)
    packet[:ramp] *= np.arange(1, ramp + 1) / ramp
    return packet


def front_end(desired, lower, upper):
    n = np.arange(len(desired))
    signal = (desired + lower * np.exp(-2j * np.pi * ADJACENT_STEP * n)
              + upper * np.exp(2j * np.pi * ADJACENT_STEP * n))
    signal = signal + CUBIC * signal * np.abs(signal) ** 2
    in_phase = signal.real
    quadrature = (1 + IQ_GAIN) * (signal.imag * np.cos(IQ_PHASE) - signal.real * np.sin(IQ_PHASE))
    return in_phase, quadrature


def quantize(values):
    return np.clip(np.round(values), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)


class Scenario:
    def __init__(self, name, mode, samples, seed):
        self.name = name
        self.mode = mode
        self.samples = samples
        self.random = np.random.RandomState(seed)
        self.desired = np.zeros(samples, dtype=complex)
        self.adjacent = [np.zeros(samples, dtype=complex), np.zeros(samples, dtype=complex)]
        self.zero = np.zeros(samples, dtype=bool)
        self.invalid = []
        self.pulses = []
        self.words = []

    def desired_signal(self, start, stop, level=DESIRED_LEVEL):
        self.desired[start:stop] += level * band_noise(self.random, stop - start, DESIRED_EDGE)

    def packet(self, reference, start, stop, level=ADJACENT_LEVEL):
        self.adjacent[reference][start:stop] += level * adjacent_packet(self.random, stop - start)

    def stretch(self, start, stop):
        self.zero[start:stop] = True

    def pulse(self, n, value=1900, quadrature=None):
        self.pulses.append((n, value, quadrature))

    def config(self, index, *words):
        self.words.extend((index, word) for word in words)

    def stimulus(self):
        in_phase, quadrature = front_end(self.desired, self.adjacent[0], self.adjacent[1])
        adc_i = quantize(in_phase)
        adc_q = quantize(quadrature)
        adc_i[self.zero] = 0
        adc_q[self.zero] = 0
        for n, value, quadrature in self.pulses:
            adc_i[n] = value
            if quadrature is not None:
                adc_q[n] = quadrature
        valid = np.ones(self.samples, dtype=np.int64)
        for n in self.invalid:
            valid[n] = 0
            adc_i[n] = self.random.randint(-2048, 2048)
            adc_q[n] = self.random.randint(-2048, 2048)
        return valid, adc_i, adc_q


# configuration words

def register_write(name, value):
    return model.OPCODE_REGISTER << 56 | model.REGISTER_ADDRESS[name] << 32 | value


def raw_header(opcode, length, address, data):
    return opcode << 56 | length << 48 | address << 32 | data


def set_write(index, taps):
    return [model.OPCODE_SET << 56 | 8 << 48 | index << 32] + model.encode_set(taps)


def load_command():
    return model.OPCODE_LOAD << 56


def scaled(taps, factor):
    return [[(int(round(w_i * factor)), int(round(w_q * factor))) for w_i, w_q in reference]
            for reference in taps]


def calibration(taps):
    samples = 24000
    scenario = Scenario("calibration", 0, samples, 99)
    scenario.desired_signal(0, samples)
    scenario.packet(1, 400, samples)
    scenario.packet(0, 11400, samples)
    zero = [[(0, 0)] * model.STORE_SLOTS] * 2
    scenario.config(0, *set_write(0, zero), register_write("mu_shift", 4))
    result = model.simulate(*scenario.stimulus(), scenario.words, taps=taps)
    done = [training.reference for training, records, _ in result.trainings if records is not None]
    if sorted(done) != [0, 1]:
        raise RuntimeError("calibration did not train both references")
    return result.store[0]


# cases

STRETCH = 400
STRETCH_INDEX = 136

# longer than the 256 decimated samples after which a reference is quiet again
QUIET_STRETCH = 700


class Timeline(Scenario):
    def __init__(self, name, mode, samples, seed):
        super().__init__(name, mode, samples, seed)
        self.time = 0
        self.on = [[], []]

    def run(self, length, lower=True, upper=True):
        for reference, state in enumerate((lower, upper)):
            spans = self.on[reference]
            if state and spans and spans[-1][1] == self.time:
                spans[-1][1] += length
            elif state:
                spans.append([self.time, self.time + length])
        self.time += length

    def pause(self, *words, length=STRETCH, index=STRETCH_INDEX, lower=True, upper=True):
        self.stretch(self.time, self.time + length)
        if words:
            self.config(self.time + index, *words)
        self.run(length, lower, upper)

    def finish(self):
        for reference in range(2):
            for start, stop in self.on[reference]:
                self.packet(reference, start, stop)


def case_reset_start(trained):
    scenario = Scenario("reset_start", 0, 2000, 11)
    scenario.desired_signal(0, 2000)
    scenario.packet(0, 0, 2000)
    scenario.packet(1, 300, 2000)
    scenario.config(0, *set_write(0, trained), load_command(), register_write("control", 0x1))
    return scenario


def case_workload(name, mode, seed, trained):
    samples = 4800
    scenario = Scenario(name, mode, samples, seed)
    scenario.desired_signal(0, samples)
    scenario.packet(1, 0, samples)
    scenario.packet(0, 200, 2600)
    scenario.packet(0, 3000, samples)
    scenario.invalid = [1500, 1501, 2222, 3999]
    words = set_write(0, trained) + [load_command(), register_write("control", 0x1)]
    if mode:
        words.append(register_write("train_cycles", 4800))
    scenario.config(0, *words)
    return scenario


def case_training(name, mode, trained):
    untrained = [trained[0], [(0, 0)] * model.STORE_SLOTS]
    if mode == 0:
        samples, lower_start, pause, seed = 14000, 4000, 11800, 21
        words = [register_write("mu_shift", 4)]
    else:
        samples, lower_start, pause, seed = 8000, 2400, 6400, 22
        words = [register_write("mu_shift", 4), register_write("train_cycles", 4800),
                 register_write("control", 0x3)]
    scenario = Scenario(name, mode, samples, seed)
    scenario.desired_signal(0, samples)
    scenario.packet(1, 800, samples)
    scenario.packet(0, lower_start, samples)
    scenario.stretch(pause, pause + STRETCH)
    scenario.config(0, *set_write(0, untrained), load_command(), *words)
    scenario.config(pause + STRETCH_INDEX, register_write("control", 0x5 if mode == 0 else 0x1), load_command())
    return scenario


def case_gain_abort(trained):
    samples = 8400
    scenario = Scenario("gain_abort", 0, samples, 31)
    scenario.desired_signal(0, samples)
    scenario.packet(1, 600, 6000)
    scenario.packet(1, 6000, samples)
    scenario.packet(0, 6800, samples)
    scenario.desired[3000:3040] += 2300 * np.exp(2j * np.pi * 50 / 1200 * np.arange(40))
    scenario.stretch(6000, 6800)

    # with no holdoff, attacks on two adjacent samples change the gain state twice, so the second
    # load is asked for while the store still serves the first
    scenario.pulse(7600)
    scenario.pulse(7601)
    untrained = [trained[0], [(0, 0)] * model.STORE_SLOTS]
    scenario.config(0, *set_write(0, untrained), *set_write(1, scaled(trained, 0.75)),
                    *set_write(2, scaled(trained, 0.5)), load_command(),
                    register_write("mu_shift", 4), register_write("hold_cycles", 512))
    scenario.config(6200, register_write("control", 0x5), register_write("attack_holdoff", 0))
    return scenario


def case_backoff(trained):
    samples = 6000
    scenario = Scenario("backoff", 1, samples, 41)
    scenario.desired_signal(0, samples, 30.0)
    loud = [(0, 1000), (1400, 3000), (5600, samples)]
    for start, stop in loud:
        scenario.desired[start:stop] *= DESIRED_LEVEL / 30.0
        scenario.packet(0, start, stop)
        scenario.packet(1, start, stop)
    for n in (400, 430, 480) + tuple(range(1500, 2900, 150)):
        scenario.pulse(n)
    words = []
    for gain in range(8):
        words += set_write(gain, scaled(trained, 1.0 - gain / 16.0))
    words += [load_command(), register_write("control", 0x1), register_write("release_level", 300),
              register_write("hold_cycles", 64)]
    scenario.config(0, *words)
    return scenario


def case_config(trained):
    scenario = Timeline("config", 0, 14000, 51)
    other = [list(reversed(reference[:6])) + reference[6:] for reference in trained]
    sets = {
        "first": trained,
        "second": scaled(trained, 0.5),
        "third": scaled(trained, 0.8),
        "plan": [[(32767, -32768)] + reference[1:] for reference in scaled(other, 0.9)],
        "gain": scaled(trained, 0.6),
        "other": scaled(other, 0.3),
        "last": scaled(trained, 1.1),
    }
    scenario.config(0, *set_write(0, sets["first"]), *set_write(8, sets["plan"]), *set_write(1, sets["gain"]),
                    register_write("control", 0x3), register_write("mu_shift", 4),
                    register_write("train_cycles", 2048), register_write("detect_shift", 4),
                    register_write("envelope_min", 160), register_write("power_shift", 11),
                    register_write("decay_shift", 7), load_command())

    # a wideband pulse reaches both references at once, so the lower one trains
    scenario.run(100, lower=False, upper=False)
    scenario.impulse = scenario.time
    scenario.run(200, lower=False, upper=False)
    scenario.run(600)
    scenario.pause(*set_write(5, sets["other"]))
    scenario.run(2400)

    # aborts; each long stretch leaves both references quiet, so the packets after it start a
    # training, which the next load or set write then finds running
    scenario.pause(load_command(), length=QUIET_STRETCH)
    scenario.run(300)
    scenario.pause(load_command(), length=QUIET_STRETCH)
    scenario.run(300)
    scenario.pause(*set_write(0, sets["last"]))
    scenario.run(300, lower=False, upper=False)
    scenario.pause(register_write("control", 0x1), lower=False, upper=False)
    scenario.run(300)

    # sets, plans and framing
    scenario.pause(*set_write(0, sets["second"]), *set_write(0, sets["third"]))
    scenario.run(200)
    scenario.pause(*set_write(3, sets["other"]))
    scenario.run(200)
    scenario.pause(register_write("plan", 1))
    scenario.run(200)
    scenario.pause(register_write("plan", 12),
                   raw_header(0x07, 3, 0, 0), register_write("control", 0), load_command(),
                   register_write("plan", 0),
                   raw_header(model.OPCODE_REGISTER, 1, model.REGISTER_ADDRESS["plan"], 0),
                   register_write("plan", 0),
                   raw_header(model.OPCODE_SET, 7, 8, 0), *set_write(8, sets["other"])[1:8],
                   *set_write(96, sets["other"]),
                   raw_header(model.OPCODE_REGISTER, 0, 0x000D, 0), raw_header(model.OPCODE_REGISTER, 0, 0x0100, 0))
    scenario.run(200)
    scenario.pause(register_write("plan", 0), load_command())
    scenario.run(200)
    scenario.pause(register_write("control", 0x0))
    scenario.run(200)

    # backoff registers
    scenario.pause(register_write("control", 0x1), register_write("attack_level", 1700),
                   register_write("attack_step", 3), register_write("attack_holdoff", 20),
                   register_write("release_level", 100), register_write("hold_cycles", 200))
    start = scenario.time
    scenario.run(500)
    for offset in (100, 110, 125, 160):
        scenario.pulse(start + offset, 1750)
    scenario.pause(length=480)
    scenario.run(scenario.samples - scenario.time)

    scenario.desired_signal(0, scenario.samples)
    scenario.finish()
    for k in range(4):
        scenario.pulse(scenario.impulse + k, 1500, 1500)
    return scenario


# the strong packet leaves the upper envelope resting at 2^DECAY_SHIFT - 1, and ENVELOPE_MIN is set
# to that value, so the weak packet, whose peaks stay below it, is detected on the resting value alone
ENVELOPE_REST = 63
WEAK_LEVEL = 30.0


def case_envelope(trained):
    samples = 4800
    scenario = Scenario("envelope", 0, samples, 71)
    scenario.desired_signal(0, samples)
    scenario.packet(1, 100, 500)
    scenario.stretch(500, 1200)
    scenario.packet(1, 1200, samples, WEAK_LEVEL)
    untrained = [trained[0], [(0, 0)] * model.STORE_SLOTS]
    scenario.config(0, *set_write(0, untrained), load_command(), register_write("mu_shift", 4),
                    register_write("train_cycles", 2048), register_write("decay_shift", 6),
                    register_write("envelope_min", ENVELOPE_REST), register_write("control", 0x1))
    scenario.config(900, register_write("control", 0x3))
    return scenario


PLAN_STRETCH = 800
PLAN_SET = 24


def case_plan_bits(trained):
    samples = 2400
    scenario = Scenario("plan_bits", 0, samples, 81)
    scenario.desired_signal(0, samples)
    scenario.packet(0, 0, samples)
    scenario.packet(1, 0, samples)
    scenario.stretch(PLAN_STRETCH, PLAN_STRETCH + STRETCH)
    words = set_write(0, trained)
    for gain in range(8):
        words += set_write(PLAN_SET + gain, scaled(trained, 0.5 - gain / 16.0))
    words += [load_command(), register_write("control", 0x5), register_write("attack_level", 4095)]
    scenario.config(0, *words)

    # PLAN 3 with data bit 4 set, which the register ignores
    scenario.config(PLAN_STRETCH + STRETCH_INDEX,
                    raw_header(model.OPCODE_REGISTER, 0, model.REGISTER_ADDRESS["plan"], 0x13))
    return scenario


# the plan's depth scenario with the set in use at zero taps and no attack; at 330 LSB RMS on each
# rail the packet flag stays high through a packet but for dips of a few samples below ENVELOPE_MIN
RAIL_LEVEL = ADJACENT_LEVEL * np.sqrt(2.0)
DEPTH_ENVELOPE_MIN = 192
DEPTH_UPPER_START = 400
PRESENT_LOWER_START = 11400
AFTER_UPPER_STOP = 15300
AFTER_STRETCH = 25600
DECIMATED_PER_US = 600


def depth_scenario(name, samples, seed):
    scenario = Scenario(name, 0, samples, seed)
    scenario.desired_signal(0, samples)
    zero = [[(0, 0)] * model.STORE_SLOTS] * 2
    scenario.config(0, *set_write(0, zero), load_command(), register_write("envelope_min", DEPTH_ENVELOPE_MIN),
                    register_write("attack_level", 4095))
    return scenario


def case_packet_present():
    samples = 22400
    scenario = depth_scenario("packet_present", samples, 73)
    scenario.packet(1, DEPTH_UPPER_START, samples, RAIL_LEVEL)
    scenario.packet(0, PRESENT_LOWER_START, samples, RAIL_LEVEL)
    return scenario


def case_packet_after():
    samples = 26600
    scenario = depth_scenario("packet_after", samples, 62)
    scenario.packet(1, DEPTH_UPPER_START, AFTER_UPPER_STOP, RAIL_LEVEL)

    # readout: the silence outlasts a training that could start at the packet's end, then a later
    # upper packet with training off runs on the taps in use
    scenario.stretch(AFTER_STRETCH, AFTER_STRETCH + STRETCH)
    scenario.config(AFTER_STRETCH + STRETCH_INDEX, register_write("control", 0x5))
    scenario.packet(1, AFTER_STRETCH + STRETCH, samples, RAIL_LEVEL)
    return scenario


# expectations

def completed(result):
    return [training for training, records, _ in result.trainings if records is not None]


def aborted(result):
    return [training for training, records, _ in result.trainings if records is None]


def event_texts(result):
    return [text for _, text in result.events]


def check_plain(result):
    problems = []
    if result.strobes:
        problems.append("unexpected strobes %s" % result.strobes[:4])
    if not all(result.compare):
        problems.append("words left out")
    if result.trainings:
        problems.append("unexpected training")
    return problems


def check_training(result):
    problems = []
    done = completed(result)
    if [training.reference for training in done] != [1] or aborted(result):
        problems.append("expected one completed training of the upper reference")
    if not any("detection on reference 0 ignored" in text for text in event_texts(result)):
        problems.append("the lower packet was not seen during the training")
    if result.strobes:
        problems.append("unexpected strobes")
    return problems


def check_gain_abort(result):
    problems = []
    stopped = aborted(result)
    texts = event_texts(result)
    if completed(result) or len(stopped) != 1 or stopped[0].reference != 1:
        problems.append("expected one aborted training of the upper reference")
    if not any("aborted by gain change" in text for text in texts):
        problems.append("the abort was not caused by the gain state")
    if [code for _, code in result.strobes] != [8, 7, 15, 23]:
        problems.append("expected an attack to 8, one release and attacks to 15 and 23, got %s" % result.strobes)
    changes = [n for n, text in result.events if text.startswith("gain state")]
    if len(changes) != 4 or changes[3] != changes[2] + 1:
        problems.append("expected the last two gain changes on adjacent samples, got %s" % changes)
    return problems


def check_backoff(result):
    problems = []
    codes = [code for _, code in result.strobes]
    if codes[:2] != [8, 16] or codes.count(63) < 2 or 0 in codes:
        problems.append("unexpected strobe sequence %s" % codes)
    if result.trainings:
        problems.append("unexpected training")
    return problems


def check_config(result):
    problems = []
    texts = event_texts(result)
    done = completed(result)
    stopped = aborted(result)
    if [training.reference for training in done] != [0]:
        problems.append("expected one completed training of the lower reference")
    if not any("aborted by set write to the current set" in text for text in texts):
        problems.append("expected a training aborted by a set write")
    if not any("aborted by load command" in text for text in texts):
        problems.append("expected a training aborted by a load command")
    starts = [n for n, text in result.events if "starts" in text]
    both = [n for n, text in result.events if "detection on reference 1 ignored" in text]
    if not starts or starts[0] not in both:
        problems.append("the first training did not start on a detection of both references")
    if [code for _, code in result.strobes] != [3, 6, 9, 8, 7]:
        problems.append("unexpected strobe sequence %s" % result.strobes)
    if len(result.ignored) != 6:
        problems.append("expected 6 ignored packets, got %s" % result.ignored)
    return problems


def check_envelope(result):
    done = completed(result)
    if [training.reference for training in done] != [1] or aborted(result):
        return ["expected one completed training of the upper reference"]
    problems = []
    m = done[0].m_det
    o_i, o_q = result.trace["oU"]
    peak = int(np.max(np.maximum(np.abs(o_i[m:]), np.abs(o_q[m:]))))
    if result.trace["EU"][m] != ENVELOPE_REST or peak >= ENVELOPE_REST:
        problems.append("the detection at m = %d does not rest on the envelope floor (envelope %d, peak %d)"
                        % (m, result.trace["EU"][m], peak))
    compared = sum(result.compare[done[0].mask_end // 2 + 1:])
    if compared < 64:
        problems.append("only %d words compared after the training" % compared)
    if result.strobes:
        problems.append("unexpected strobes")
    return problems


def check_plan_bits(result):
    problems = []
    texts = event_texts(result)
    if "plan 3" not in texts or "load set %d" % PLAN_SET not in texts[texts.index("plan 3"):]:
        problems.append("expected PLAN 3 and a load of set %d, got %s" % (PLAN_SET, texts))
    if result.store[PLAN_SET] == result.store[0]:
        problems.append("set %d cannot be told from set 0 in the output" % PLAN_SET)
    load = next((n for n, text in result.events if text == "load set %d" % PLAN_SET), 0)
    compared = sum(result.compare[load // 4 + 1:])
    if compared < 200:
        problems.append("only %d words compared after the load" % compared)
    if result.trainings or result.strobes:
        problems.append("unexpected training or strobes")
    return problems


def check_packet_present(result):
    done = completed(result)
    if [training.reference for training in done] != [1, 0] or aborted(result):
        return ["expected one training of the upper reference and then one of the lower"]
    upper, lower = done
    problems = []
    start = PRESENT_LOWER_START // 2
    gap = start - upper.end
    if not 0.5 * DECIMATED_PER_US <= gap <= 6 * DECIMATED_PER_US:
        problems.append("the lower packet starts %d samples after the upper training's end" % gap)
    if lower.m_det - start > 32 or lower.capture_end - start > 8 * DECIMATED_PER_US:
        problems.append("the lower training (m = %d to %d) lies outside the first 8 us of its packet at m = %d"
                        % (lower.m_det, lower.capture_end, start))
    compared = sum(result.compare[lower.mask_end // 2 + 1:])
    if compared < 64:
        problems.append("only %d words compared after the lower training" % compared)
    if result.strobes:
        problems.append("unexpected strobes")
    return problems


def check_packet_after(result):
    done = [item for item in result.trainings if item[1] is not None]
    if [item[0].reference for item in done] != [1] or aborted(result):
        return ["expected exactly one training, of the upper reference"]
    training, _, log = done[0]
    problems = []
    final = [tuple(tap) for tap in log[-1][2]]
    written = result.store[0][1][:len(final)]
    if training.capture_end > AFTER_UPPER_STOP // 2 or written != final or not any(any(tap) for tap in final):
        problems.append("set 0 does not hold the taps trained on the packet")
    readout = [n for n, text in result.events if text == "detection on reference 1, training disabled"]
    if not readout or readout[0] < AFTER_STRETCH:
        problems.append("the readout packet was not detected with training off")
    compared = sum(result.compare[(AFTER_STRETCH + STRETCH) // 4:])
    if compared < 100:
        problems.append("only %d words of the readout compared" % compared)
    if result.strobes:
        problems.append("unexpected strobes")
    return problems


CASE_CHECKS = {
    "reset_start": check_plain,
    "wide_workload": check_plain,
    "narrow_workload": check_plain,
    "wide_training": check_training,
    "narrow_training": check_training,
    "gain_abort": check_gain_abort,
    "backoff": check_backoff,
    "config": check_config,
    "envelope": check_envelope,
    "plan_bits": check_plan_bits,
    "packet_present": check_packet_present,
    "packet_after": check_packet_after,
}


def build_cases(taps):
    trained = calibration(taps)
    return [
        case_workload("wide_workload", 0, 1, trained),
        case_workload("narrow_workload", 1, 2, trained),
        case_training("wide_training", 0, trained),
        case_training("narrow_training", 1, trained),
        case_config(trained),
        case_gain_abort(trained),
        case_backoff(trained),
        case_reset_start(trained),
        case_envelope(trained),
        case_plan_bits(trained),
        case_packet_present(),
        case_packet_after(),
    ]


# checks on the vectors themselves

def check_stretches(scenario, valid, adc_i, adc_q):
    problems = []
    quiet = (adc_i == 0) & (adc_q == 0) | (valid == 0)
    for index, _ in scenario.words:
        if index == 0:
            continue
        if index < 128 or index + 256 > len(quiet) or not quiet[index - 128:index + 256].all():
            problems.append("configuration word at %d lies outside a zero stretch" % index)
    return problems


def timing_variants(scenario, taps, stimulus, reference):
    problems = []
    for config_delay, load_delay in ((240, 1), (2, 1)):
        other = model.simulate(*stimulus, scenario.words, taps=taps, config_delay=config_delay,
                               load_delay=load_delay)
        same = other.compare == reference.compare and all(
            not flag or a == b for flag, a, b in zip(reference.compare, reference.words, other.words))
        if not same or other.strobes != reference.strobes:
            problems.append("result depends on configuration timing (delay %d, load %d)"
                            % (config_delay, load_delay))
    return problems


# files

HEADER = "// generated by %s, do not edit\n" % GENERATOR


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, scenario, stimulus, result):
    valid, adc_i, adc_q = stimulus
    base = os.path.join(folder, scenario.name)
    write_lines(base + ".len.hex", ["%x" % value for value in
                                     (len(valid), len(scenario.words), len(result.words),
                                      len(result.strobes), scenario.mode)])
    write_lines(base + ".stim.hex", ["%07x" % (int(v) << 24 | (int(q) & 0xFFF) << 12 | (int(i) & 0xFFF))
                                     for v, i, q in zip(valid, adc_i, adc_q)])
    write_lines(base + ".cfg.hex", ["%08x%016x" % (index, word) for index, word in scenario.words])
    write_lines(base + ".exp.hex", ["%x%016x" % (int(flag), word)
                                    for flag, word in zip(result.compare, result.words)])
    write_lines(base + ".bko.hex", ["%08x%02x" % (n, code) for n, code in result.strobes])


def generate(folder, taps, quiet=False):
    os.makedirs(folder, exist_ok=True)
    problems = []
    summary = []
    for scenario in build_cases(taps):
        stimulus = scenario.stimulus()
        if stimulus[0][0] != 1:
            problems.append("%s: sample 0 is not valid" % scenario.name)
        result = model.simulate(*stimulus, scenario.words, taps=taps, keep_trace=True)
        found = CASE_CHECKS[scenario.name](result)
        found += result.warnings
        found += check_stretches(scenario, *stimulus)
        found += timing_variants(scenario, taps, stimulus, result)
        problems += ["%s: %s" % (scenario.name, text) for text in found]
        write_case(folder, scenario, stimulus, result)
        summary.append((scenario.name, len(stimulus[0]), len(scenario.words), len(result.words),
                        sum(result.compare), len(result.strobes)))
    if not quiet:
        print("%-16s %8s %6s %6s %9s %8s" % ("case", "samples", "config", "words", "compared", "strobes"))
        for row in summary:
            print("%-16s %8d %6d %6d %9d %8d" % row)
    return problems


def generated_here(folder, name):
    if not name.endswith(".hex"):
        return False
    with open(os.path.join(folder, name)) as handle:
        return handle.readline() == HEADER


def main(arguments):
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the committed cases")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", default=CASES)
    options = parser.parse_args(arguments)

    started = time.time()
    if not options.check:
        problems = generate(options.out, options.taps)
    else:
        with tempfile.TemporaryDirectory() as folder:
            problems = generate(folder, options.taps, quiet=True)
            fresh = sorted(os.listdir(folder))
            committed = sorted(name for name in os.listdir(options.out) if generated_here(options.out, name))
            if fresh != committed:
                problems.append("case files differ in name: %s" % sorted(set(fresh) ^ set(committed)))
            for name in fresh:
                path = os.path.join(options.out, name)
                if os.path.exists(path) and not filecmp.cmp(os.path.join(folder, name), path, shallow=False):
                    problems.append("%s differs from a fresh run" % name)
    for text in problems:
        print("error: " + text, file=sys.stderr)
    print("%s in %.1f s" % ("failed" if problems else "done", time.time() - started))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
