"""Integer model of the datapath arithmetic, written from the plan's Arithmetic and
Training sections and the interface specification's Backoff section."""

HB = [9, 0, -103, 0, 418, 0, -1272, 0, 5041, 8192, 5041, 0, -1272, 0, 418, 0, -103, 0, 9]
CF = [0, 55, 0, -214, 0, 576, 0, -1415, 0, 5096, 8188, 5096, 0, -1415, 0, 576, 0, -214, 0, 55, 0]
C4 = [2047, -214, -2002, 633, 1870, -1024, -1656, 1370, 1370, -1656, -1024, 1870, 633, -2002, -214]
S4 = [0, 2036, -426, -1947, 833, 1773, -1203, -1521, 1521, 1203, -1773, -833, 1947, 426, -2036]
C7 = [2047, -2002, 1870, -1656, 1370, -1024, 633, -214, -214, 633, -1024, 1370, -1656, 1870, -2002]
S7 = [0, 426, -833, 1203, -1521, 1773, -1947, 2036, -2036, 1947, -1773, 1521, -1203, 833, -426]


def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat(v, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, v))


def at(seq, i):
    return seq[i] if 0 <= i < len(seq) else (0, 0)


def band_split(x):
    """x: list of (i, q) input samples from n = 0. Returns d, r0 (lower), r1 (upper) per m."""
    count = len(x) // 2
    d = []
    for m in range(count):
        si = sum(HB[k] * at(x, 2 * m - k)[0] for k in range(19))
        sq = sum(HB[k] * at(x, 2 * m - k)[1] for k in range(19))
        d.append((sat(rnd(si, 11), 16), sat(rnd(sq, 11), 16)))
    upper = []
    lower = []
    for n, (xi, xq) in enumerate(x):
        p = n % 15
        upper.append((sat(rnd(xi * C4[p] + xq * S4[p], 10), 14), sat(rnd(xq * C4[p] - xi * S4[p], 10), 14)))
        lower.append((sat(rnd(xi * C4[p] - xq * S4[p], 10), 14), sat(rnd(xq * C4[p] + xi * S4[p], 10), 14)))
    refs = []
    for t, u in enumerate((lower, upper)):
        v = []
        for m in range(count):
            si = sum(HB[k] * at(u, 2 * m - k)[0] for k in range(19))
            sq = sum(HB[k] * at(u, 2 * m - k)[1] for k in range(19))
            v.append((sat(rnd(si, 12), 16), sat(rnd(sq, 12), 16)))
        r = []
        for m in range(count):
            fi = sat(rnd(sum(CF[k] * at(v, m - k)[0] for k in range(21)), 14), 16)
            fq = sat(rnd(sum(CF[k] * at(v, m - k)[1] for k in range(21)), 14), 16)
            q = m % 15
            if t == 1:
                r.append((sat(rnd(fi * C7[q] + fq * S7[q], 11), 16), sat(rnd(fq * C7[q] - fi * S7[q], 11), 16)))
            else:
                r.append((sat(rnd(fi * C7[q] - fq * S7[q], 11), 16), sat(rnd(fq * C7[q] + fi * S7[q], 11), 16)))
        refs.append(r)
    return d, refs[0], refs[1]


def operand(r):
    return (sat(rnd(r[0], 4), 12), sat(rnd(r[1], 4), 12))


def basis(o):
    p = rnd(o[0] * o[0] + o[1] * o[1], 11)
    return (sat(rnd(o[0] * p, 12), 12), sat(rnd(o[1] * p, 12), 12))


def estimate(taps, ops, bases, m):
    """taps: list of (wi, wq); ops and bases indexed by m, zero before 0."""
    linear = len(taps) - 2
    ai = aq = 0
    for k in range(len(taps)):
        if k < linear:
            z = at(ops, m - k)
        else:
            z = at(bases, m - 3 - (k - linear))
        wi, wq = taps[k]
        ai += wi * z[0] - wq * z[1]
        aq += wi * z[1] + wq * z[0]
    return (rnd(ai, 9), rnd(aq, 9))


def cancel(d, refs, taps, cancel_enable=True):
    """taps: [lower taps, upper taps]. Returns residual e[m] and g[t][m]."""
    count = len(d)
    ops = [[operand(r) for r in refs[t]] for t in range(2)]
    bases = [[basis(o) for o in ops[t]] for t in range(2)]
    e = []
    g = [[], []]
    for m in range(count):
        y = []
        for t in range(2):
            y.append(estimate(taps[t], ops[t], bases[t], m) if cancel_enable else (0, 0))
        dd = at(d, m - 12)
        e.append(tuple(sat(dd[c] - y[0][c] - y[1][c], 16) for c in range(2)))
        for t in range(2):
            g[t].append(tuple(sat(dd[c] - y[1 - t][c], 16) for c in range(2)))
    return e, g


def detect(refs, detect_shift=3, envelope_min=256, power_shift=10, decay_shift=6):
    """Returns the list of (m, t) detections, packet[m] on a reference quiet at m - 1, in the
    order m then t."""
    state = [dict(S=0, P=0, E=0, low=256) for _ in range(2)]
    events = []
    count = len(refs[0])
    for m in range(count):
        for t in range(2):
            o = operand(refs[t][m])
            a = max(abs(o[0]), abs(o[1]))
            pw = o[0] * o[0] + o[1] * o[1]
            s = state[t]
            quiet = s['low'] == 256
            S = s['S'] + ((pw - s['S']) >> 3)
            P = s['P'] + ((pw - s['P']) >> power_shift) if quiet else s['P']
            E = max(a, s['E'] - (s['E'] >> decay_shift))
            packet = S > (P << detect_shift) and E >= envelope_min
            if packet and quiet:
                events.append((m, t))
            low = 0 if packet else min(s['low'] + 1, 256)
            s.update(S=S, P=P, E=E, low=low)
    return events


def lms_half(taps, records, passes, mu, delay=6, lead=None):
    """Sign-error LMS over one half. records: list of (r, g) with r, g (i, q) pairs.
    passes: list of record counts per pass. taps is updated in place and returned.
    err[n] uses the taps holding the updates of records n - delay and earlier."""
    linear = len(taps) - 2
    sequence = []
    for count in passes:
        ops = [operand(records[n][0]) for n in range(count)]
        bases = [basis(o) for o in ops]
        for n in range(count):
            sequence.append((ops, bases, n, records[n][1]))
    history = [list(taps)]
    pending = []
    for index, (ops, bases, n, g) in enumerate(sequence):
        while pending and pending[0][0] <= index - delay:
            apply_update(taps, pending.pop(0)[1], mu)
        ye = estimate(taps, ops, bases, n)
        si = -1 if g[0] - ye[0] < 0 else 1
        sq = -1 if g[1] - ye[1] < 0 else 1
        zs = []
        for k in range(len(taps)):
            zs.append(at(ops, n - k) if k < linear else at(bases, n - 3 - (k - linear)))
        pending.append((index, (si, sq, zs)))
    for _, update in pending:
        apply_update(taps, update, mu)
    return taps


def apply_update(taps, update, mu):
    si, sq, zs = update
    for k, z in enumerate(zs):
        wi, wq = taps[k]
        taps[k] = (sat(wi + ((si * z[0] + sq * z[1]) >> mu), 16), sat(wq + ((sq * z[0] - si * z[1]) >> mu), 16))


def backoff(samples, attack_level=1800, attack_step=8, attack_holdoff=64, release_level=600, hold_cycles=4096):
    """samples: list of (i, q, valid) per cycle. Returns (code, strobe) per cycle after the
    per-cycle update, before the output latency."""
    code = 0
    holdoff = 0
    count = 0
    out = []
    for i, q, valid in samples:
        a = max(abs(i), abs(q)) if valid else 0
        strobe = 0
        if a >= attack_level and holdoff == 0:
            code = min(63, code + attack_step)
            holdoff = attack_holdoff
            count = 0
            strobe = 1
        else:
            if holdoff:
                holdoff -= 1
            if a < release_level and code > 0:
                count += 1
            else:
                count = 0
            if code > 0 and count >= hold_cycles:
                count = 0
                code -= 1
                strobe = 1
        out.append((code, strobe))
    return out
