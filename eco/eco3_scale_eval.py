# Exhaustive evaluation of ECO 3's scaling steps (a development aid, not a
# sign-off check: sign-off's equiv proves the layout against the RTL)
#
# Evaluates the mapped gates of one scaling step (pfb_fft_scale, u_scale_i or
# u_scale_q) on all 2^22 inputs with trunc at 0 and at 1, and compares the 16
# output bits and the saturation flag with the function of ECO 3's RTL.
#   plain:  ECO 2's netlist as it is; trunc=1 must differ (the self-test)
#   edit:   ECO 2's netlist with flow/eco3.tcl's edits modelled here
#   layout: ECO 3's final netlist, with the trunc nets of flow/eco3.tcl
# usage: python3 eco/eco3_scale_eval.py NETLIST.v i|q plain|edit|layout
import re, sys
import numpy as np
net_file, step = sys.argv[1], sys.argv[2]
bus = 'last_re' if step == 'i' else 'last_im'
txt = open(net_file).read()
# trunc reaches the steps on the last repeater's output, eco3_trunc_N, where N
# is the repeater count that flow/eco3.tcl chose for the run (3 in run r15,
# 2 in run r18d), and inverted on eco3_trunc_fft_n. A netlist without them
# (ECO 2's, in the self-test) is evaluated as it is and fails on its function.
hops = [int(n) for n in re.findall(r'\beco3_trunc_(\d+)\b', txt)]
TRUNC_LAST = f'eco3_trunc_{max(hops)}' if hops else 'eco3_trunc_1'
TRUNC_NETS = (TRUNC_LAST, 'eco3_trunc_fft_n')
cells = {}
drivers = {}
for m, n, c in re.findall(r'\n\s*sky130_fd_sc_hd__(\w+)\s+(\\?\S+)\s*\((.*?)\);', txt, re.S):
    pins = {p: v.strip().lstrip('\\') for p, v in re.findall(r'\.(\w+)\(([^()]*)\)', c)}
    name = n.lstrip('\\')
    for k in ('X', 'Y', 'HI', 'LO'):
        if k in pins: drivers[pins[k]] = (name, m, pins)
    if f'u_scale_{step}/' in name:
        cells[name] = (m, pins)
# pull in the drivers of inner nets outside the step (repair buffers)
while True:
    outs = {v for m, p in cells.values() for k, v in p.items() if k in ('X', 'Y', 'HI', 'LO')}
    need = {v for m, p in cells.values() for k, v in p.items()
            if k not in ('X', 'Y', 'HI', 'LO') and v not in outs and not v.startswith(f'u_fft/{bus}[') and v not in TRUNC_NETS}
    if not need: break
    for v in need:
        name, m, pins = drivers[v]
        cells[name] = (m, pins)
cells = {k.split('/')[-1] if 'u_scale_' in k else k: v for k, v in cells.items()}
N = 1 << 22
x = np.arange(N, dtype=np.uint32)
def fn(m, p):
    base = re.sub(r'_\d+$', '', m)
    A = lambda k: p[k]
    f = {
        'buf': lambda: A('A'), 'clkinv': lambda: ~A('A'), 'inv': lambda: ~A('A'),
        'and2': lambda: A('A') & A('B'), 'or2': lambda: A('A') | A('B'), 'or3': lambda: A('A') | A('B') | A('C'),
        'and4': lambda: A('A') & A('B') & A('C') & A('D'), 'nand2': lambda: ~(A('A') & A('B')), 'nor2': lambda: ~(A('A') | A('B')),
        'xor2': lambda: A('A') ^ A('B'), 'xnor2': lambda: ~(A('A') ^ A('B')),
        'a31oi': lambda: ~((A('A1') & A('A2') & A('A3')) | A('B1')), 'a41oi': lambda: ~((A('A1') & A('A2') & A('A3') & A('A4')) | A('B1')),
        'a21oi': lambda: ~((A('A1') & A('A2')) | A('B1')), 'a21o': lambda: (A('A1') & A('A2')) | A('B1'),
        'o21ai': lambda: ~((A('A1') | A('A2')) & A('B1')), 'o31ai': lambda: ~((A('A1') | A('A2') | A('A3')) & A('B1')),
        'mux2i': lambda: ~np.where(A('S'), A('A1'), A('A0')),
        'mux2': lambda: np.where(A('S'), A('A1'), A('A0')),
    }[base]
    return f()
def evaluate(cells, trunc):
    val = {f'u_fft/{bus}[{b}]': ((x >> b) & 1).astype(bool) for b in range(22)}
    val['T'] = np.full(N, bool(trunc)); val['TN'] = ~val['T']
    val[TRUNC_LAST] = val['T']; val['eco3_trunc_fft_n'] = val['TN']
    val['LOW'] = np.zeros(N, bool)
    pending = dict(cells)
    while pending:
        progress = False
        for name, (m, pins) in list(pending.items()):
            if m.startswith('conb'):
                val[pins['HI']] = np.ones(N, bool); val[pins['LO']] = np.zeros(N, bool)
                del pending[name]; progress = True
                continue
            ins = {k: v for k, v in pins.items() if k not in ('X', 'Y')}
            if all(v in val for v in ins.values()):
                out = pins.get('X', pins.get('Y'))
                val[out] = fn(m, {k: val[v] for k, v in ins.items()})
                del pending[name]; progress = True
        if not progress:
            raise SystemExit(f'unresolved: {list(pending)[:5]} needs {[v for n,(m,p) in list(pending.items())[:3] for v in p.values() if v not in val]}')
    out = sum(val[f'u_fft/u_scale_{step}/eco1_out_value_{k}'].astype(np.uint32) << k for k in range(16))
    return out, val[f'u_fft/u_scale_{step}/saturated']
def reference(trunc):
    s = x.astype(np.int64); s = np.where(s >= 1 << 21, s - (1 << 22), s)
    if trunc:
        return ((x >> 4) & 0xFFFF).astype(np.uint32), np.zeros(N, bool)
    r3 = (x >> 3) & 1; r4 = (x >> 4) & 1; low = (x & 7) != 0
    up = (r3 == 1) & ((r4 == 1) | low)
    r = (s >> 4) + up
    sat = (r > 32767) | (r < -32768)
    r = np.clip(r, -32768, 32767)
    return (r & 0xFFFF).astype(np.uint32), sat
def edit(cells):
    c = {k: (m, dict(p)) for k, (m, p) in cells.items()}
    P = f'u_fft/u_scale_{step}/'
    L = lambda b: f'u_fft/{bus}[{b}]'
    for name, (m, p) in c.items():
        for k, v in p.items():
            if v == L(3) and k not in ('X', 'Y'): p[k] = 'G3'
    c['e_mux3'] = ('mux2_2', {'A0': 'LOW', 'A1': L(3), 'S': 'TN', 'X': 'G3'})
    n55 = c['eco1_cell_18'][1]['X']; n54 = c['eco1_cell_17'][1]['Y']
    del c['eco1_cell_18'], c['eco1_cell_17']
    c['e_a21o'] = ('a21o_2', {'A1': L(20), 'A2': L(21), 'B1': 'T', 'X': n55})
    c['e_o21ai'] = ('o21ai_2', {'A1': L(20), 'A2': L(21), 'B1': 'TN', 'Y': n54})
    c['e_nor2'] = ('nor2_2', {'A': L(21), 'B': 'T', 'Y': 'N38B'})
    c['eco1_cell_20'][1]['B1'] = 'N38B'
    c['e_and15'] = ('and2_2', {'A': L(21), 'B': 'TN', 'X': 'X15'})
    c['e_a21oi'] = ('a21oi_2', {'A1': L(19), 'A2': 'T', 'B1': 'X15', 'Y': 'N38C'})
    c['eco1_cell_14'][1]['B1'] = 'N38C'
    return c
mode = sys.argv[3]
status = 0
for trunc in (0, 1):
    use = edit(cells) if mode == 'edit' else cells
    out, sat = evaluate(use, trunc)
    ref, rsat = reference(trunc)
    bad = int((out != ref).sum()) + int((sat != rsat).sum())
    print(f'eco3_scale_eval: u_scale_{step} {mode} trunc={trunc}: output mismatches {int((out != ref).sum())}, flag mismatches {int((sat != rsat).sum())} of {N} inputs')
    status |= bad > 0
print(f"eco3_scale_eval: u_scale_{step} {mode}: {'FAIL' if status else 'PASS'}")
sys.exit(status)
