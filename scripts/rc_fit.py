"""Fit each layer's extracted wire R and C against the routed length on that layer.

A study, not a flow step: python3 scripts/rc_fit.py ROUTED.def ROUTED.spef
The DEF and SPEF are the route stage's (write_def of 5_route.odb, and 5_route.spef). Every routed
net of 10 um or more is one row; the least-squares fit gives fF/um and ohm/um per layer, printed
beside the layer RC that the flow estimates with (the platform's setRC.tcl, copied below).
"""
import re, sys, collections
import numpy as np
defp, spefp = sys.argv[1], sys.argv[2]
layers = ['M2','M3','M4','M5','M6','M7']
lens = {}
vias = {}
with open(defp) as f:
    innets = False; net = None
    for line in f:
        if line.startswith('NETS '): innets = True; continue
        if not innets: continue
        if line.startswith('END NETS'): break
        s = line.strip()
        if s.startswith('- '):
            net = s.split()[1]; lens[net] = collections.Counter(); vias[net] = 0; continue
        m = re.match(r'(?:\+ ROUTED|NEW) (M\d+)\s+(.*)', s)
        if m and net:
            lay, rest = m.group(1), m.group(2)
            pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
            if len(pts) >= 2:
                x0, y0 = pts[0]; x1, y1 = pts[1]
                x1 = x0 if x1 == '*' else x1; y1 = y0 if y1 == '*' else y1
                lens[net][lay] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
            if re.search(r'\)\s+\S*VIA\S*|\)\s+V\d', rest) or re.search(r'\s(VIA\S+|\S+_VIA\S*)\s*$', rest):
                vias[net] += 1
names = {}
cap = {}; res = {}
with open(spefp) as f:
    section = None; net = None
    for line in f:
        if line.startswith('*NAME_MAP'): section = 'map'; continue
        if line.startswith('*D_NET'):
            p = line.split(); net = names.get(p[1], p[1]); cap[net] = float(p[2]) * 1000.0; res[net] = 0.0; section = 'net'; continue
        if line.startswith('*RES'): section = 'res'; continue
        if line.startswith('*CAP') or line.startswith('*CONN'): section = 'other'; continue
        if line.startswith('*END'): section = None; continue
        if section == 'map' and re.match(r'\*\d+\s', line):
            k, v = line.split(None, 1); names[k] = v.strip(); continue
        if section == 'map' and line.startswith('*') and not re.match(r'\*\d', line): section = None
        if section == 'res':
            p = line.split()
            if len(p) == 4: res[net] += float(p[3])
def unesc(n): return n.replace('\\', '')
rows = []
for n, c in lens.items():
    k = unesc(n)
    key = k if k in cap else n if n in cap else None
    if key is None: continue
    tot = sum(c[l] for l in layers)
    if tot < 10: continue
    rows.append(([c[l] for l in layers], vias[n], cap[key], res[key], k))
print(len(rows), 'nets of 10 um or more matched')
A = np.array([r[0] for r in rows]); C = np.array([r[2] for r in rows]); R = np.array([r[3] for r in rows])
cfit, *_ = np.linalg.lstsq(A, C, rcond=None)
Av = np.hstack([A, np.array([[r[1]] for r in rows])])
rfit, *_ = np.linalg.lstsq(Av, R, rcond=None)
# The flow's layer RC (set_layer_rc in the platform's setRC.tcl), in fF/um and ohm/um.
est_c = {'M2':0.184542,'M3':0.153955,'M4':0.189434,'M5':0.171593,'M6':0.176146,'M7':0.147030}
est_r = {'M2':46.2311,'M3':36.3251,'M4':20.3083,'M5':19.3005,'M6':11.8619,'M7':12.5311}
print('layer  len_um   C_fit fF/um  C_est  ratio   R_fit ohm/um  R_est  ratio')
for i, l in enumerate(layers):
    print(f'{l}  {A[:,i].sum():10.0f}  {cfit[i]:.4f}  {est_c[l]:.4f}  {cfit[i]/est_c[l]:.2f}   {rfit[i]:.2f}  {est_r[l]:.2f}  {rfit[i]/est_r[l]:.2f}')
print('via R fit (SPEF units) per counted via segment:', rfit[-1])
est = A @ np.array([est_c[l] for l in layers])
print('total C extracted / estimated over these nets: %.3f' % (C.sum() / est.sum()))
