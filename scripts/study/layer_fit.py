#!/usr/bin/env python3
"""layer_fit  per-layer wire R and C of a routed DEF against its SPEF

Usage: scripts/study/layer_fit.py DEF SPEF [clock|signal]

A study script, run by hand (runs/eleventh_pass.rst). For every net in
both files it reads the routed length on each layer and the vias of each
cut from the DEF, and the total capacitance and the sum of the resistors
from the SPEF, then fits one value a layer (and a cut) by least squares
over all nets, or over the nets whose DEF USE is CLOCK (clock) or is not
(signal). A DEF line that it cannot read ends it with an error."""
import re, sys, gzip
import numpy as np

def_path, spef_path = sys.argv[1:3]
use = sys.argv[3] if len(sys.argv) > 3 else 'all'
if use not in ('all', 'clock', 'signal'):
    raise SystemExit("layer_fit: the third argument is clock or signal")
clock_nets = set()
units = 1000.0
nets = {}   # name -> {layer: length_um, via: count}
layers = set()
vias = set()
with open(def_path) as f:
    section = None
    cur = None
    layer = None
    last = None
    for line in f:
        t = line.strip()
        if t.startswith('UNITS DISTANCE MICRONS'):
            units = float(t.split()[3])
        if t.startswith('NETS '):
            section = 'nets'; continue
        if t.startswith('END NETS'):
            section = None; cur = None; continue
        if section != 'nets':
            continue
        if t.startswith('- '):
            name = t.split()[1]
            cur = nets.setdefault(name, {})
            if re.search(r'\+\s*USE\s+CLOCK\b', t):
                clock_nets.add(name)
            layer = None
            last = None
            continue
        if cur is None:
            continue
        toks = t.replace('(', ' ( ').replace(')', ' ) ').split()
        i = 0
        while i < len(toks):
            tok = toks[i]
            if tok in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
                layer = toks[i + 1]; i += 2; last = None
                # skip TAPER / SHAPE / STYLE words
                while i < len(toks) and toks[i] in ('TAPER', 'TAPERRULE', 'SHAPE', 'STYLE', 'MASK'):
                    i += 1 if toks[i] == 'TAPER' else 2
                continue
            if tok == '(':
                j = toks.index(')', i)
                pt = toks[i + 1:j]
                if layer is None or not re.match(r'^(\*|-?[0-9.]+)$', pt[0]):
                    i = j + 1
                    continue
                x = last[0] if pt[0] == '*' else float(pt[0])
                if last is None and (pt[0] == "*" or pt[1] == "*"):
                    raise SystemExit("layer_fit: a wire point without a previous point: " + t)
                y = last[1] if pt[1] == '*' else float(pt[1])
                if last is not None and layer is not None:
                    d = (abs(x - last[0]) + abs(y - last[1])) / units
                    cur[layer] = cur.get(layer, 0.0) + d
                    layers.add(layer)
                last = (x, y)
                i = j + 1
                continue
            if tok in ('RECT', 'VIRTUAL'):
                if tok == 'RECT':
                    i = toks.index(')', i) + 1
                else:
                    i += 1
                continue
            if tok in (';', '+'):
                i += 1; continue
            if tok in ('USE', 'SOURCE', 'WEIGHT', 'NONDEFAULTRULE'):
                if tok == 'USE' and i + 1 < len(toks) and toks[i + 1] == 'CLOCK':
                    clock_nets.add(name)
                i += 2; continue
            # a via name
            if last is not None and re.match(r'^[A-Za-z]', tok):
                key = 'via:' + tok
                cur[key] = cur.get(key, 0) + 1
                vias.add(key)
            i += 1

# SPEF
name_map = {}
totals = {}
res = {}
opener = gzip.open if spef_path.endswith('.gz') else open
with opener(spef_path, 'rt') as f:
    mode = None
    net = None
    cap_unit = 1.0
    res_unit = 1.0
    for line in f:
        t = line.strip()
        if t.startswith('*C_UNIT'):
            v, u = t.split()[1:3]
            cap_unit = float(v) * {'PF': 1e3, 'FF': 1.0}[u.upper()]
        elif t.startswith('*R_UNIT'):
            v, u = t.split()[1:3]
            res_unit = float(v) * {'OHM': 1.0, 'KOHM': 1e3}[u.upper()]
        elif t.startswith('*NAME_MAP'):
            mode = 'map'
        elif t.startswith('*D_NET'):
            k, c = t.split()[1:3]
            net = name_map.get(k, k)
            totals[net] = float(c) * cap_unit
            res[net] = 0.0
            mode = None
        elif t.startswith('*RES'):
            mode = 'res'
        elif t.startswith('*CAP') or t.startswith('*CONN') or t.startswith('*END'):
            mode = None
        elif mode == 'map' and re.match(r'^\*\d+\s', t):
            k, v = t.split(None, 1)
            name_map[k] = v.replace('\\', '')
        elif mode == 'map' and t.startswith('*'):
            mode = None
        elif mode == 'res' and t:
            parts = t.split()
            if len(parts) >= 4:
                res[net] += float(parts[3]) * res_unit

cols = sorted(layers, key=lambda s: (len(s), s)) + sorted(vias)
rows, caps, ress, names = [], [], [], []
def norm(n):
    return n.replace('\\', '')
spef_names = {norm(k): k for k in totals}
missing = 0
for name, d in nets.items():
    if use != 'all' and (name in clock_nets) != (use == 'clock'):
        continue
    key = spef_names.get(norm(name))
    if key is None:
        missing += 1
        continue
    rows.append([d.get(c, 0.0) for c in cols])
    caps.append(totals[key]); ress.append(res[key]); names.append(name)
A = np.array(rows); C = np.array(caps); R = np.array(ress)
print(f"nets fitted: {use}; clock nets in DEF {len(clock_nets)}")
print(f"nets in DEF {len(nets)}, in SPEF {len(totals)}, matched {len(rows)}, unmatched {missing}, DEF units {units}")
print("columns:", ' '.join(cols))
print("total length by layer (um):", ' '.join(f"{c}={A[:, i].sum():.0f}" for i, c in enumerate(cols) if not c.startswith('via:')))
print("vias by name:", ' '.join(f"{c[4:]}={int(A[:, i].sum())}" for i, c in enumerate(cols) if c.startswith('via:')))
# capacitance: layers only (vias carry little), with a constant per net
lay = [i for i, c in enumerate(cols) if not c.startswith('via:')]
X = np.hstack([A[:, lay], np.ones((len(rows), 1))])
coef, *_ = np.linalg.lstsq(X, C, rcond=None)
print("C fit, fF/um per layer (+ const per net fF):", ' '.join(f"{cols[i]}={coef[k]:.4f}" for k, i in enumerate(lay)), f"const={coef[-1]:.3f}")
pred = X @ coef
print(f"C fit residual rms {np.sqrt(np.mean((pred - C) ** 2)):.3f} fF, mean net C {C.mean():.3f} fF")
coefR, *_ = np.linalg.lstsq(A, R, rcond=None)
print("R fit, ohm/um per layer and ohm per via:", ' '.join(f"{c}={coefR[i]:.3f}" for i, c in enumerate(cols)))
predR = A @ coefR
print(f"R fit residual rms {np.sqrt(np.mean((predR - R) ** 2)):.2f} ohm, mean net R {R.mean():.2f} ohm")
