"""Least-squares fit of each net's extracted wire capacitance (the SPEF's *D_NET total)
against its routed length on Metal2 to Metal5 and its via count
(scripts/wire_lengths.tcl), over nets of 100 um or more; then the median capacitance per
um of the nets that keep 90% of 200 um or more to one layer.

    python3 scripts/fit_wire_cap.py 6_final.spef lengths.csv
"""
import sys, re
import numpy as np
spef, csv = sys.argv[1], sys.argv[2]
names = {}; caps = {}; cunit = 1.0
with open(spef) as f:
    section = None
    for line in f:
        if line.startswith('*C_UNIT'):
            v, u = line.split()[1:3]; cunit = float(v) * {'PF':1.0,'FF':1e-3}[u.upper()]
        elif line.startswith('*NAME_MAP'): section = 'map'
        elif line.startswith('*D_NET'):
            _, n, c = line.split()[:3]
            caps[names.get(n, n)] = float(c) * cunit
        elif section == 'map' and line.startswith('*') and len(line.split()) == 2:
            k, v = line.split(); names[k] = v
def norm(s): return s.replace('\\', '')
caps = {norm(k): v for k, v in caps.items()}
layers = ['Metal2','Metal3','Metal4','Metal5']
X = []; y = []
for line in open(csv):
    name, vias, items = line.rstrip('\n').split(',', 2)
    name = norm(name)
    if name not in caps or not items: continue
    d = dict((k, int(v) / 1000.0) for k, v in (i.split('=') for i in items.split()))
    if sum(d.values()) < 100: continue
    X.append([d.get(l, 0.0) for l in layers] + [int(vias)]); y.append(caps[name])
if len(y) < 20:
    sys.exit(f'fit_wire_cap: only {len(y)} nets matched between {spef} and {csv}')
X = np.array(X); y = np.array(y)
keep = X[:, :4].sum(axis=0) > 0
cols = [l for l, k in zip(layers, keep) if k] + ['via']
Xk = np.hstack([X[:, :4][:, keep], X[:, 4:]])
coef, *_ = np.linalg.lstsq(Xk, y, rcond=None)
print(len(y), 'nets of 100 um or more')
for c, v in zip(cols, coef):
    print(f'{c}: {v*1e3:.4f} fF per ' + ('via' if c == 'via' else 'um'))
# nets mostly on one layer
for i, l in enumerate(layers):
    m = (X[:, i] > 0.9 * X[:, :4].sum(axis=1)) & (X[:, i] > 200)
    if m.sum(): print(l, 'single-layer nets', m.sum(), 'median fF/um', round(float(np.median(y[m] / X[m, i]))*1e3, 4))
