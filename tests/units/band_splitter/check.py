import sys
import numpy as np
sys.path.insert(0, "model")
import aci_model

build = "build/units/band_splitter"
rng = np.random.default_rng(5)
count = 2000
x_i = rng.integers(-2048, 2048, count)
x_q = rng.integers(-2048, 2048, count)
x_i[:50] = -2048
with open(f"{build}/stimulus.hex", "w") as handle:
    for i, q in zip(x_i, x_q):
        handle.write(f"{((int(q) & 0xfff) << 12) | (int(i) & 0xfff):06x}\n")

stages = aci_model.band_splitter(x_i.astype(np.int64), x_q.astype(np.int64))
lines = open(sys.argv[1]).read().split("\n")
got = {"D": [], "R0": [], "R1": []}
for line in lines:
    parts = line.split()
    if len(parts) == 2 and parts[0] in got:
        value = int(parts[1], 16)
        got[parts[0]].append((aci_model.to_signed(value & 0xffff, 16), aci_model.to_signed(value >> 16, 16)))

errors = 0
for key, name in (("D", "d"), ("R0", "rL"), ("R1", "rU")):
    want = list(zip(stages[name][0].tolist(), stages[name][1].tolist()))
    have = got[key]
    length = min(len(want), len(have))
    bad = [m for m in range(length) if want[m] != have[m]]
    print(f"{key}: {len(have)} samples, {length} compared, {len(bad)} differ", "first", bad[:3], [want[m] for m in bad[:2]], [have[m] for m in bad[:2]])
    errors += len(bad) + (length < 900)
print("BAND SPLITTER PASS" if errors == 0 else "BAND SPLITTER FAIL")
sys.exit(errors != 0)
