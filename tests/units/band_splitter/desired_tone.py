import sys

import numpy as np

sys.path.insert(0, "model")
import aci_model

# a desired-channel tone must not reach either reference (second review, case 1)
rate = 1200.0
count = 6000
limit_db = -40.0
failures = 0
for offset in (20.0, 60.0, 100.0, 140.0, -100.0):
    n = np.arange(count)
    x_i = np.round(1500 * np.cos(2 * np.pi * offset * n / rate)).astype(np.int64)
    x_q = np.round(1500 * np.sin(2 * np.pi * offset * n / rate)).astype(np.int64)
    stages = aci_model.band_splitter(x_i, x_q)
    desired = np.mean(stages["d"][0][100:].astype(float) ** 2 + stages["d"][1][100:].astype(float) ** 2)
    for name in ("rL", "rU"):
        leak = np.mean(stages[name][0][100:].astype(float) ** 2 + stages[name][1][100:].astype(float) ** 2)
        level = 10 * np.log10((leak + 1e-9) / desired)
        verdict = "ok" if level < limit_db else "FAIL"
        failures += verdict != "ok"
        print(f"tone {offset:+6.1f} MHz: {name} at {level:6.1f} dB of the desired channel, {verdict}")
print("DESIRED TONE PASS" if failures == 0 else "DESIRED TONE FAIL")
sys.exit(failures != 0)
