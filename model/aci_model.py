#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

HALFBAND = (9, 0, -103, 0, 418, 0, -1272, 0, 5041, 8192, 5041, 0, -1272, 0, 418, 0, -103, 0, 9)
CHANNEL = (0, 55, 0, -214, 0, 576, 0, -1415, 0, 5096, 8188, 5096, 0, -1415, 0, 576, 0, -214, 0,
           55, 0)

COS4 = (2047, -214, -2002, 633, 1870, -1024, -1656, 1370, 1370, -1656, -1024, 1870, 633, -2002, -214)
SIN4 = (0, 2036, -426, -1947, 833, 1773, -1203, -1521, 1521, 1203, -1773, -833, 1947, 426, -2036)
COS7 = (2047, -2002, 1870, -1656, 1370, -1024, 633, -214, -214, 633, -1024, 1370, -1656, 1870, -2002)
SIN7 = (0, 426, -833, 1203, -1521, 1773, -1947, 2036, -2036, 1947, -1773, 1521, -1203, 833, -426)

BULK_DELAY = 12
CAPTURE_OFFSET = 16
BLOCK_RECORDS = 1024
SHORT_RECORDS = 16
BLOCK_CYCLES = 2048
LMS_DELAY = 6
SET_COUNT = 96
STORE_SLOTS = 8
LOAD_LIMIT = 16
QUIET_SAMPLES = 256

# not-compared windows in decimated samples. The lead covers the RTL pipeline from the port
# to the canceller, which the arithmetic leaves open.
LOAD_LEAD = 64
LOAD_TAIL = 32
TRAINING_TAIL = 64
END_GUARD_BEFORE = 32
END_GUARD_AFTER = 112

REGISTERS = {
    0x0: ("control", 3, 0x7),
    0x1: ("plan", 4, 0),
    0x2: ("train_cycles", 16, 9600),
    0x3: ("mu_shift", 4, 4),
    0x4: ("detect_shift", 3, 3),
    0x5: ("envelope_min", 12, 256),
    0x6: ("power_shift", 4, 10),
    0x7: ("decay_shift", 4, 6),
    0x8: ("attack_level", 12, 1800),
    0x9: ("attack_step", 6, 8),
    0xA: ("attack_holdoff", 8, 64),
    0xB: ("release_level", 12, 600),
    0xC: ("hold_cycles", 16, 4096),
}
REGISTER_ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

OPCODE_REGISTER = 0x01
OPCODE_SET = 0x02
OPCODE_LOAD = 0x03


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


def clamp(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def filter_full(values, taps):
    return np.convolve(values, np.array(taps, dtype=np.int64))[:len(values)]


def delayed(values, delay, count):
    out = np.zeros(count, dtype=np.int64)
    if delay < count:
        out[delay:] = values[:count - delay]
    return out


# units

def stream_start(valid, adc_i, adc_q):
    x_i = np.where(valid != 0, adc_i, 0).astype(np.int64)
    x_q = np.where(valid != 0, adc_q, 0).astype(np.int64)
    return x_i, x_q


def desired_halfband(x_i, x_q):
    d_i = saturate(rnd(filter_full(x_i, HALFBAND)[0::2], 11), 16)
    d_q = saturate(rnd(filter_full(x_q, HALFBAND)[0::2], 11), 16)
    return d_i, d_q


def down_mix(x_i, x_q):
    phase = np.arange(len(x_i)) % 15
    cos = np.array(COS4, dtype=np.int64)[phase]
    sin = np.array(SIN4, dtype=np.int64)[phase]
    lower = (saturate(rnd(x_i * cos - x_q * sin, 10), 14), saturate(rnd(x_q * cos + x_i * sin, 10), 14))
    upper = (saturate(rnd(x_i * cos + x_q * sin, 10), 14), saturate(rnd(x_q * cos - x_i * sin, 10), 14))
    return lower, upper


def reference_halfband(u):
    return tuple(saturate(rnd(filter_full(part, HALFBAND)[0::2], 12), 16) for part in u)


def channel_filter(v):
    return tuple(saturate(rnd(filter_full(part, CHANNEL), 14), 16) for part in v)


def remix(f, upper):
    f_i, f_q = f
    phase = np.arange(len(f_i)) % 15
    cos = np.array(COS7, dtype=np.int64)[phase]
    sin = np.array(SIN7, dtype=np.int64)[phase]
    if upper:
        return saturate(rnd(f_i * cos + f_q * sin, 11), 16), saturate(rnd(f_q * cos - f_i * sin, 11), 16)
    return saturate(rnd(f_i * cos - f_q * sin, 11), 16), saturate(rnd(f_q * cos + f_i * sin, 11), 16)


def band_splitter(x_i, x_q):
    stages = {"d": desired_halfband(x_i, x_q)}
    stages["uL"], stages["uU"] = down_mix(x_i, x_q)
    for name, upper in (("L", False), ("U", True)):
        stages["v" + name] = reference_halfband(stages["u" + name])
        stages["f" + name] = channel_filter(stages["v" + name])
        stages["r" + name] = remix(stages["f" + name], upper)
    return stages


def operands(r):
    o_i = saturate(rnd(r[0], 4), 12)
    o_q = saturate(rnd(r[1], 4), 12)
    power = rnd(o_i * o_i + o_q * o_q, 11)
    b_i = saturate(rnd(o_i * power, 12), 12)
    b_q = saturate(rnd(o_q * power, 12), 12)
    return (o_i, o_q), power, (b_i, b_q)


def estimator(o, registers):
    o_i, o_q = o
    count = len(o_i)
    trace = {name: np.zeros(count, dtype=np.int64) for name in ("S", "P", "E", "packet", "detect")}
    short = floor = envelope = 0
    low = QUIET_SAMPLES
    for m in range(count):
        n = 2 * m
        magnitude = max(abs(int(o_i[m])), abs(int(o_q[m])))
        power = int(o_i[m]) ** 2 + int(o_q[m]) ** 2

        short += (power - short) >> 3
        if low == QUIET_SAMPLES:
            floor += (power - floor) >> int(registers["power_shift"][n])
        envelope = max(magnitude, envelope - (envelope >> int(registers["decay_shift"][n])))
        packet = (short > (floor << int(registers["detect_shift"][n]))
                  and envelope >= int(registers["envelope_min"][n]))

        trace["S"][m] = short
        trace["P"][m] = floor
        trace["E"][m] = envelope
        trace["packet"][m] = packet
        trace["detect"][m] = packet and low == QUIET_SAMPLES
        low = 0 if packet else min(low + 1, QUIET_SAMPLES)
    return trace


def backoff(valid, adc_i, adc_q, registers):
    magnitude = np.where(valid != 0, np.maximum(np.abs(adc_i), np.abs(adc_q)), 0)
    count = len(magnitude)
    codes = np.zeros(count, dtype=np.int64)
    strobes = []
    code = holdoff = release = 0
    for n in range(count):
        level = int(magnitude[n])
        if level >= registers["attack_level"][n] and holdoff == 0:
            code = min(63, code + int(registers["attack_step"][n]))
            holdoff = int(registers["attack_holdoff"][n])
            release = 0
            strobes.append((n, code))
        else:
            if holdoff:
                holdoff -= 1
            if level < registers["release_level"][n] and code > 0:
                release += 1
            else:
                release = 0
            if code > 0 and release >= registers["hold_cycles"][n]:
                release = 0
                code -= 1
                strobes.append((n, code))
        codes[n] = code
    return codes, strobes


def canceller_estimate(o, b, taps, start, stop):
    o_i, o_q = o
    b_i, b_q = b
    count = stop
    linear = len(taps) - 2
    acc_i = np.zeros(stop - start, dtype=np.int64)
    acc_q = np.zeros(stop - start, dtype=np.int64)
    for k in range(len(taps)):
        if k < linear:
            z_i = delayed(o_i, k, count)[start:]
            z_q = delayed(o_q, k, count)[start:]
        else:
            z_i = delayed(b_i, 3 + k - linear, count)[start:]
            z_q = delayed(b_q, 3 + k - linear, count)[start:]
        w_i, w_q = taps[k]
        acc_i += w_i * z_i - w_q * z_q
        acc_q += w_i * z_q + w_q * z_i
    return rnd(acc_i, 9), rnd(acc_q, 9)


def canceller(d, o, b, segments, cancel):
    count = len(d[0])
    y = [[np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)] for _ in range(2)]
    for index, (start, taps) in enumerate(segments):
        stop = segments[index + 1][0] if index + 1 < len(segments) else count
        start = min(start, count)
        stop = min(stop, count)
        if stop <= start:
            continue
        for t in range(2):
            if taps[t] is None:
                continue
            part = canceller_estimate(o[t], b[t], taps[t], start, stop)
            y[t][0][start:stop] = part[0]
            y[t][1][start:stop] = part[1]
    for t in range(2):
        for part in range(2):
            y[t][part] = np.where(cancel, y[t][part], 0)
    e = tuple(saturate(delayed(d[part], BULK_DELAY, count) - y[0][part] - y[1][part], 16)
              for part in range(2))
    return e, y


def lms_train(records, taps, blocks, two_passes, mu, log=None):
    g_i = [to_signed(word >> 32, 16) for word in records]
    g_q = [to_signed(word >> 48, 16) for word in records]
    r_i = np.array([to_signed(word, 16) for word in records], dtype=np.int64)
    r_q = np.array([to_signed(word >> 16, 16) for word in records], dtype=np.int64)
    (o_i, o_q), _, (b_i, b_q) = operands((r_i, r_q))
    o_i, o_q, b_i, b_q = (list(map(int, part)) for part in (o_i, o_q, b_i, b_q))

    count = len(taps)
    linear = count - 2
    delays = list(range(linear)) + [3, 4]
    state = tuple(tuple(tap) for tap in taps)
    passes = (BLOCK_RECORDS, BLOCK_RECORDS - SHORT_RECORDS) if two_passes else (BLOCK_RECORDS,)

    for block in range(blocks):
        base = block * BLOCK_RECORDS
        history = [state]
        for records_in_pass in passes:
            for j in range(records_in_pass):
                n = base + j
                operand = []
                for k in range(count):
                    source = j - delays[k]
                    if source < 0:
                        operand.append((0, 0))
                    elif k < linear:
                        operand.append((o_i[n - delays[k]], o_q[n - delays[k]]))
                    else:
                        operand.append((b_i[n - delays[k]], b_q[n - delays[k]]))

                # the taps in use lag the updates by six records
                in_use = history[max(0, len(history) - LMS_DELAY)]
                acc_i = acc_q = 0
                for (w_i, w_q), (z_i, z_q) in zip(in_use, operand):
                    acc_i += w_i * z_i - w_q * z_q
                    acc_q += w_i * z_q + w_q * z_i
                error_i = g_i[n] - rnd(acc_i, 9)
                error_q = g_q[n] - rnd(acc_q, 9)
                sign_i = -1 if error_i < 0 else 1
                sign_q = -1 if error_q < 0 else 1

                current = history[-1]
                updated = []
                for (w_i, w_q), (z_i, z_q) in zip(current, operand):
                    updated.append((clamp(w_i + ((sign_i * z_i + sign_q * z_q) >> mu), 16),
                                    clamp(w_q + ((sign_q * z_i - sign_i * z_q) >> mu), 16)))
                history.append(tuple(updated))
                if log is not None:
                    log.append((error_i, error_q, history[-1]))
        state = history[-1]
    return [list(tap) for tap in state]


def config_parser(words):
    actions = []
    ignored = []
    position = 0
    while position < len(words):
        index, header = words[position]
        opcode = header >> 56 & 0xFF
        length = header >> 48 & 0xFF
        address = header >> 32 & 0xFFFF
        data = header & 0xFFFFFFFF
        payload = [word for _, word in words[position + 1:position + 1 + length]]
        last = words[min(position + length, len(words) - 1)][0]
        position += 1 + length

        if len(payload) < length:
            ignored.append((index, "cut packet"))
        elif opcode == OPCODE_REGISTER and length == 0:
            if address in REGISTERS:
                actions.append((last, ("register", address, data)))
            else:
                ignored.append((index, "register address 0x%04x" % address))
        elif opcode == OPCODE_SET and length == 8:
            if address & 0xFF < SET_COUNT:
                actions.append((last, ("set", address & 0xFF, decode_set(payload))))
            else:
                ignored.append((index, "set %d" % (address & 0xFF)))
        elif opcode == OPCODE_LOAD and length == 0:
            actions.append((last, ("load",)))
        else:
            ignored.append((index, "opcode 0x%02x length %d" % (opcode, length)))
    return actions, ignored


def decode_set(payload):
    taps = []
    for reference in range(2):
        slots = []
        for i in range(4):
            word = payload[4 * reference + i]
            for half in range(2):
                tap = word >> (32 * half) & 0xFFFFFFFF
                slots.append((to_signed(tap, 16), to_signed(tap >> 16, 16)))
        taps.append(slots)
    return taps


def encode_set(taps):
    words = []
    for reference in range(2):
        slots = list(taps[reference]) + [(0, 0)] * (STORE_SLOTS - len(taps[reference]))
        for i in range(4):
            word = 0
            for half in range(2):
                w_i, w_q = slots[2 * i + half]
                word |= ((w_q & 0xFFFF) << 16 | (w_i & 0xFFFF)) << (32 * half)
            words.append(word)
    return words


def register_timeline(actions, count, config_delay):
    registers = {name: np.full(count + 1, reset, dtype=np.int64) for name, _, reset in REGISTERS.values()}
    for index, action in sorted(actions, key=lambda item: apply_time(item[0], config_delay)):
        if action[0] != "register":
            continue
        name, bits, _ = REGISTERS[action[1]]
        value = action[2] & ((1 << bits) - 1)
        if name == "plan" and value > 11:
            continue
        start = max(0, apply_time(index, config_delay))
        registers[name][start:] = value
    return registers


def apply_time(index, config_delay):
    return -1 if index == 0 else index + config_delay


def output_packer(e):
    e_i, e_q = e
    count = len(e_i) // 2
    words = []
    for j in range(count):
        low = (int(e_q[2 * j]) & 0xFFFF) << 16 | (int(e_i[2 * j]) & 0xFFFF)
        high = (int(e_q[2 * j + 1]) & 0xFFFF) << 16 | (int(e_i[2 * j + 1]) & 0xFFFF)
        words.append(high << 32 | low)
    return words


# training and coefficient control

class Training:
    def __init__(self, reference, m_det, coefficient_set, registers, n, taps):
        self.reference = reference
        self.m_det = m_det
        self.coefficient_set = coefficient_set
        self.blocks = int(registers["train_cycles"][n]) // BLOCK_CYCLES
        self.two_passes = bool(registers["control"][n] >> 2 & 1)
        self.mu = int(registers["mu_shift"][n])
        self.initial = [list(tap) for tap in taps[reference]]
        self.other = taps[1 - reference]
        self.capture_start = m_det + CAPTURE_OFFSET
        self.capture_end = self.capture_start + BLOCK_RECORDS * self.blocks
        self.pass_records = BLOCK_RECORDS + (BLOCK_RECORDS - SHORT_RECORDS if self.two_passes else 0)
        self.replay_end = self.capture_end + self.pass_records // 2
        self.end = self.replay_end + 16
        self.mask_end = self.replay_end + TRAINING_TAIL


def make_records(training, stages, o, b, cancel):
    t = training.reference
    count = training.capture_end
    y_i, y_q = canceller_estimate(o[1 - t], b[1 - t], training.other, 0, count)
    y_i = np.where(cancel[:count], y_i, 0)
    y_q = np.where(cancel[:count], y_q, 0)
    d_i = delayed(stages["d"][0], BULK_DELAY, count)
    d_q = delayed(stages["d"][1], BULK_DELAY, count)
    g_i = saturate(d_i - y_i, 16)
    g_q = saturate(d_q - y_q, 16)
    r_i, r_q = stages["rU" if t else "rL"]
    records = []
    for m in range(training.capture_start, count):
        records.append((int(g_q[m]) & 0xFFFF) << 48 | (int(g_i[m]) & 0xFFFF) << 32
                       | (int(r_q[m]) & 0xFFFF) << 16 | (int(r_i[m]) & 0xFFFF))
    return records


class Result:
    pass


def simulate(valid, adc_i, adc_q, words, taps=4, config_delay=2, load_delay=LOAD_LIMIT, keep_trace=False):
    valid = np.asarray(valid, dtype=np.int64)
    adc_i = np.asarray(adc_i, dtype=np.int64)
    adc_q = np.asarray(adc_q, dtype=np.int64)
    samples = len(valid)
    decimated = samples // 2

    actions, ignored = config_parser(words)
    registers = register_timeline(actions, samples, config_delay)

    x_i, x_q = stream_start(valid, adc_i, adc_q)
    stages = band_splitter(x_i, x_q)
    o, b, power, detector = [], [], [], []
    for name in ("L", "U"):
        operand, square, basis = operands(stages["r" + name])
        o.append(operand)
        power.append(square)
        b.append(basis)
        detector.append(estimator(operand, registers))
    codes, strobes = backoff(valid, adc_i, adc_q, registers)
    gains = codes >> 3
    cancel = (registers["control"][0:2 * decimated:2] & 1).astype(bool)

    store = {}
    tap_registers = [None, None]
    segments = []
    masks = []
    events = []
    warnings = []
    trainings = []
    training = None
    pending_loads = []
    load_causes = []
    plan = 0
    control = REGISTERS[REGISTER_ADDRESS["control"]][2]

    def current_set(n):
        return plan * 8 + (int(gains[n]) if n >= 0 else 0)

    def load_taps(n):
        entry = store.get(current_set(n))
        for t in range(2):
            tap_registers[t] = None if entry is None else [list(tap) for tap in entry[t][:taps]]
        segments.append(((max(n, 0) + 1) // 2, [tap_registers[0], tap_registers[1]]))
        events.append((n, "load set %d%s" % (current_set(n), "" if entry else " (unwritten)")))

    def abort(n, cause, index):
        nonlocal training
        if training is None:
            return
        m = max(n, 0) // 2
        if m >= training.replay_end - 64:
            warnings.append("abort by %s at sample %d races the end of the training" % (cause, n))
        masks.append((training.m_det, max(index, 0) // 2 + LOAD_TAIL))
        events.append((n, "training of reference %d aborted by %s" % (training.reference, cause)))
        trainings.append((training, None, None))
        training = None

    # a configuration word lies in a zero stretch, so its windows are counted from its index,
    # which keeps them apart from the time at which it takes effect
    def cause_load(n, cause, masked, index=None):
        abort(n, cause, n if index is None else index)
        load_causes.append(n)
        if n < 0:
            load_taps(n)
            return
        pending_loads.append(n + load_delay)
        if masked:
            masks.append((n // 2 - LOAD_LEAD, n // 2 + LOAD_TAIL))

    by_time = {}
    for index, action in actions:
        by_time.setdefault(apply_time(index, config_delay), []).append((index, action))
    gain_changes = set(int(n) for n in np.nonzero(np.diff(gains) != 0)[0] + 1)
    if len(gains) and gains[0] != 0:
        gain_changes.add(0)

    load_taps(-1)
    for n in range(-1, samples):

        # configuration
        for index, action in by_time.get(n, []):
            if action[0] == "register":
                name, bits, _ = REGISTERS[action[1]]
                value = action[2] & ((1 << bits) - 1)
                if name == "plan" and value <= 11 and value != plan:
                    plan = value
                    events.append((n, "plan %d" % plan))
                    cause_load(n, "plan change", False, index)
                elif name == "control":
                    control = value
                    if training is not None and not control >> 1 & 1:
                        cause_load(n, "train_enable cleared", False, index)
            elif action[0] == "set":
                store[action[1]] = action[2]
                events.append((n, "set write %d" % action[1]))
                if action[1] == current_set(n):
                    cause_load(n, "set write to the current set", False, index)
            elif action[0] == "load":
                cause_load(n, "load command", False, index)
        if n < 0:
            continue

        # gain state and loads
        if n in gain_changes:
            events.append((n, "gain state %d" % gains[n]))
            cause_load(n, "gain change", True)
        while n in pending_loads:
            pending_loads.remove(n)
            load_taps(n)

        if n % 2 or n // 2 >= decimated:
            continue
        m = n // 2

        # training end and write-back
        if training is not None and m == training.end:
            records = make_records(training, stages, o, b, cancel)
            log = [] if keep_trace else None
            final = lms_train(records, training.initial, training.blocks, training.two_passes, training.mu, log)
            entry = list(store.get(training.coefficient_set, [[(0, 0)] * STORE_SLOTS] * 2))
            entry[training.reference] = [tuple(tap) for tap in final] + [(0, 0)] * (STORE_SLOTS - taps)
            store[training.coefficient_set] = entry
            tap_registers[training.reference] = final
            segments.append((m, [tap_registers[0], tap_registers[1]]))
            masks.append((training.m_det, training.mask_end))
            events.append((n, "training of reference %d done, written back to set %d"
                           % (training.reference, training.coefficient_set)))
            trainings.append((training, records, log))
            training = None

        # detection
        enabled = bool(control >> 1 & 1)
        for t in range(2):
            if not detector[t]["detect"][m]:
                continue
            finished = [item[0] for item in trainings if item[1] is not None]
            for other in finished + ([training] if training else []):
                if enabled and other.replay_end - END_GUARD_BEFORE <= m <= other.replay_end + END_GUARD_AFTER:
                    warnings.append("detection on reference %d at m = %d is near a training end" % (t, m))
            if training is not None:
                events.append((n, "detection on reference %d ignored" % t))
            elif not enabled:
                events.append((n, "detection on reference %d, training disabled" % t))
            elif int(registers["train_cycles"][n]) < BLOCK_CYCLES:
                events.append((n, "detection on reference %d, window below one block" % t))
            else:
                if any(0 <= n - cause <= 2 * LOAD_LIMIT for cause in load_causes):
                    warnings.append("training start at m = %d races a load" % m)
                if tap_registers[t] is None:
                    warnings.append("training start at m = %d on unwritten taps" % m)
                training = Training(t, m, current_set(n), registers, n, tap_registers)
                events.append((n, "training of reference %d starts at m = %d, set %d, %d blocks"
                               % (t, m, training.coefficient_set, training.blocks)))

    if training is not None:
        masks.append((training.m_det, decimated))
        events.append((samples, "training of reference %d still running at the end" % training.reference))
        trainings.append((training, None, None))

    segments.sort(key=lambda item: item[0])
    e, y = canceller(stages["d"], o, b, segments, cancel)

    compare = np.ones(decimated, dtype=bool)
    for low, high in masks:
        compare[max(0, low):max(0, min(decimated, high))] = False
    for index, (start, pair) in enumerate(segments):
        stop = segments[index + 1][0] if index + 1 < len(segments) else decimated
        for t in range(2):
            if pair[t] is None and np.any(cancel[start:stop] & compare[start:stop]):
                raise ValueError("compared samples use taps of an unwritten set from m = %d" % start)

    result = Result()
    result.e = e
    result.words = output_packer(e)
    result.compare = [bool(compare[2 * j] and compare[2 * j + 1]) for j in range(decimated // 2)]
    result.strobes = strobes
    result.codes = codes
    result.events = sorted(events, key=lambda item: item[0])
    result.ignored = ignored
    result.warnings = warnings
    result.trainings = trainings
    result.store = store
    if keep_trace:
        result.trace = dict(stages)
        result.trace.update({"x": (x_i, x_q), "oL": o[0], "oU": o[1], "pL": power[0], "pU": power[1],
                             "bL": b[0], "bU": b[1], "y0": tuple(y[0]), "y1": tuple(y[1]), "e": e})
        for t, name in enumerate(("L", "U")):
            for key, values in detector[t].items():
                result.trace[key + name] = values
    return result


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(folder, name):
    lengths = read_hex(os.path.join(folder, name + ".len.hex"))
    stimulus = read_hex(os.path.join(folder, name + ".stim.hex"))
    config = read_hex(os.path.join(folder, name + ".cfg.hex"))
    valid = np.array([word >> 24 & 1 for word in stimulus], dtype=np.int64)
    adc_i = np.array([to_signed(word, 12) for word in stimulus], dtype=np.int64)
    adc_q = np.array([to_signed(word >> 12, 12) for word in stimulus], dtype=np.int64)
    words = [(word >> 64, word & (1 << 64) - 1) for word in config]
    return valid, adc_i, adc_q, words, lengths[4]


TRACE_FORMATS = {
    "x": (12, "input"), "uL": (14, "input"), "uU": (14, "input"),
    "d": (16, "decimated"), "vL": (16, "decimated"), "vU": (16, "decimated"),
    "fL": (16, "decimated"), "fU": (16, "decimated"), "rL": (16, "decimated"), "rU": (16, "decimated"),
    "oL": (12, "decimated"), "oU": (12, "decimated"), "bL": (12, "decimated"), "bU": (12, "decimated"),
    "y0": (24, "decimated"), "y1": (24, "decimated"), "e": (16, "decimated"),
}
UNSIGNED_FORMATS = {"pL": 13, "pU": 13, "SL": 24, "SU": 24, "PL": 24, "PU": 24, "EL": 12, "EU": 12,
                    "packetL": 1, "packetU": 1, "detectL": 1, "detectU": 1}


def write_hex(path, values, digits, generator):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % generator)
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def write_trace(result, folder, taps):
    generator = "model/aci_model.py trace"
    os.makedirs(folder, exist_ok=True)
    for name, (bits, _) in TRACE_FORMATS.items():
        part_i, part_q = result.trace[name]
        mask = (1 << bits) - 1
        packed = [(int(q) & mask) << bits | (int(i) & mask) for i, q in zip(part_i, part_q)]
        write_hex(os.path.join(folder, name + ".hex"), packed, (2 * bits + 3) // 4, generator)
    for name, bits in UNSIGNED_FORMATS.items():
        write_hex(os.path.join(folder, name + ".hex"), [int(v) for v in result.trace[name]],
                  (bits + 3) // 4, generator)

    records, errors, tap_states = [], [], []
    for training, captured, log in result.trainings:
        if captured is None:
            continue
        records.extend(captured)
        for error_i, error_q, state in log:
            errors.append((error_q & 0xFFFFFFFF) << 32 | (error_i & 0xFFFFFFFF))
            packed = 0
            for k, (w_i, w_q) in enumerate(state):
                packed |= ((w_q & 0xFFFF) << 16 | (w_i & 0xFFFF)) << (32 * k)
            tap_states.append(packed)
    write_hex(os.path.join(folder, "records.hex"), records, 16, generator)
    write_hex(os.path.join(folder, "replay_error.hex"), errors, 16, generator)
    write_hex(os.path.join(folder, "replay_taps.hex"), tap_states, 64, generator)

    with open(os.path.join(folder, "events.txt"), "w") as handle:
        handle.write("# generated by %s, TAPS = %d, do not edit\n" % (generator, taps))
        for n, text in result.events:
            handle.write("%d %s\n" % (n, text))
        for n, code in result.strobes:
            handle.write("%d strobe code %d\n" % (n, code))


def main(arguments):
    parser = argparse.ArgumentParser(prog="aci_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="write per-stage hex traces of one case")
    trace.add_argument("--case", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--taps", type=int, default=4)
    trace.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
    options = parser.parse_args(arguments)

    valid, adc_i, adc_q, words, _ = read_case(options.cases, options.case)
    result = simulate(valid, adc_i, adc_q, words, taps=options.taps, keep_trace=True)
    write_trace(result, options.out, options.taps)
    for text in result.warnings:
        print("warning: " + text, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
