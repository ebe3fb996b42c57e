#!/usr/bin/env python3
# Prints how far the defined bin falls below the exact bin, over every 12-bit I/Q pair

import numpy as np

samples = np.arange(-2048, 2048, dtype=np.int64)
magnitude = np.where(samples < 0, ~samples, samples)
coarse = magnitude >> 3

exact = np.minimum(255, (samples[:, None] ** 2 + samples[None, :] ** 2) >> 14)
defined = np.minimum(255, (coarse[:, None] ** 2 + coarse[None, :] ** 2) >> 8)
error = exact - defined

print(f"defined bin above exact: {int((error < 0).sum())} pairs")
for value, count in enumerate(np.bincount(error.ravel())):
    print(f"exact - defined = {value}: {count} pairs")
worst = np.unravel_index(np.argmax(error), error.shape)
i, q = samples[worst[0]], samples[worst[1]]
print(f"worst {int(error.max())} at I = {i}, Q = {q} (exact {exact[worst]}, defined {defined[worst]})")

unsaturated = exact < 255
print(f"worst below bin 255: {int(error[unsaturated].max())}")
