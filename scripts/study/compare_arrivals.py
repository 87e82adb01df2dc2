#!/usr/bin/env python3
"""compare_arrivals  estimated against routed clock arrivals, register by register

Usage: scripts/study/compare_arrivals.py DIR

A study script, run by hand (runs/twelfth_pass.rst), on the files that
scripts/study/tree_calibration.tcl writes: for each DIR/est_*.txt, the
latest estimated and routed arrival over the registers in both, and the
mean, spread and range of estimate minus routed. A file without a
register in common with DIR/routed.txt ends it with an error."""
import glob
import os
import sys

import numpy as np


def load(path):
    arrivals = {}
    with open(path) as f:
        for line in f:
            name, value = line.rsplit(None, 1)
            arrivals[name] = float(value)
    return arrivals


folder = sys.argv[1]
routed = load(os.path.join(folder, 'routed.txt'))
for path in sorted(glob.glob(os.path.join(folder, 'est_*.txt'))):
    estimate = load(path)
    names = [n for n in estimate if n in routed]
    if not names:
        raise SystemExit(f"compare_arrivals: {path} has no register in common with routed.txt")
    diff = np.array([estimate[n] - routed[n] for n in names])
    print(f"{os.path.basename(path):24s} registers {len(names)}"
          f"  latest estimated {max(estimate[n] for n in names):6.1f} routed {max(routed[n] for n in names):6.1f}"
          f"  error mean {diff.mean():+6.1f} sd {diff.std():5.1f} range {diff.min():+6.1f} to {diff.max():+6.1f}")
