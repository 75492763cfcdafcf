#!/usr/bin/env python3
"""vclk high-phase change by leaf cell, from scripts/clock_stages.tcl rows"""

# Usage: clock_phase_by_leaf.py DEF ROWS...
import collections
import re
import statistics
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit('clock_phase_by_leaf: FAIL, give a DEF and rows of scripts/clock_stages.tcl')
defp, *tables = sys.argv[1:]
for name in [defp, *tables]:
    if not Path(name).exists():
        sys.exit(f'clock_phase_by_leaf: FAIL, missing {name}')
masters = {}
drivers = {}
with open(defp) as f:
    sec = None
    cur = None
    buf = ''
    for l in f:
        if l.startswith('COMPONENTS'): sec = 'c'; continue
        if l.startswith('END COMPONENTS'): sec = None; continue
        if l.startswith('NETS'): sec = 'n'; continue
        if l.startswith('END NETS'): break
        if sec == 'c':
            m = re.match(r'\s*- (\S+) (\S+)', l)
            if m: masters[m.group(1).replace('\\', '')] = m.group(2).replace('sky130_fd_sc_hd__', '')
        elif sec == 'n':
            if l.startswith('    - '):
                if cur: 
                    pins = re.findall(r'\( (\S+) (\S+) \)', buf)
                    drv = [p for p in pins if p[1] in ('X', 'Y', 'GCLK', 'Q')]
                    if drv:
                        for p in pins:
                            if p[1] in ('CLK', 'clk0', 'clk1', 'CLK_N'):
                                drivers[(p[0].replace('\\', ''), p[1])] = drv[0][0].replace('\\', '')
                cur = l.split()[1]; buf = l
            elif cur:
                if '+ ROUTED' in l or '+ USE' in l:
                    buf += l.split('+')[0]
                    pins = re.findall(r'\( (\S+) (\S+) \)', buf)
                    drv = [p for p in pins if p[1] in ('X', 'Y', 'GCLK', 'Q')]
                    if drv:
                        for p in pins:
                            if p[1] in ('CLK', 'clk0', 'clk1', 'CLK_N'):
                                drivers[(p[0].replace('\\', ''), p[1])] = drv[0][0].replace('\\', '')
                    cur = None
                else:
                    buf += l
for t in tables:
    rows = [l.split() for l in open(t) if l.strip() and not l.startswith('#')]
    if not rows or rows[0][:2] != ['sink', 'sum'] or len(rows) < 2:
        sys.exit(f'clock_phase_by_leaf: FAIL, cannot read {t}')
    head, rows = rows[0], rows[1:]
    idx = {h: i for i, h in enumerate(head)}
    groups = collections.defaultdict(list)
    perleaf = collections.defaultdict(list)
    for r in rows:
        inst, pin = r[0].rsplit('/', 1)
        d = drivers.get((inst, pin))
        m = masters.get(d, '?') if d else '?'
        if m == '?':
            sys.exit(f'clock_phase_by_leaf: FAIL, no leaf found for {r[0]}')
        groups[m].append(r)
        perleaf[d].append(float(r[1]))
    print('==', t)
    print(f"{'leaf':14} {'n':>5} {'sum min':>8} {'mean':>7} {'max':>7} | " + ' '.join(f'{s:>13}' for s in head[2:]))
    for m, rs in sorted(groups.items()):
        sums = [float(r[1]) for r in rs]
        parts = []
        for s in head[2:]:
            v = [float(r[idx[s]]) for r in rs]
            parts.append(f'{min(v):+6.1f}/{max(v):+6.1f}')
        print(f'{m:14} {len(rs):5d} {min(sums):+8.1f} {statistics.mean(sums):+7.1f} {max(sums):+7.1f} | ' + ' '.join(parts))
    allsum = [float(r[1]) for r in rows]
    print(f"all {len(rows)} sum {min(allsum):+.1f} .. {max(allsum):+.1f} mean {statistics.mean(allsum):+.1f}")
