# Views less flat slack at each tile pin, by interface, from two logs of clock_gap.tcl per corner
# usage: clock_gap.py LOG_DIR (holds m_0_SS.log, m_1_SS.log, m_0_FF.log, m_1_FF.log)
import collections
import os
import re
import sys

def load(f):
    d={}
    for l in open(f):
        p=l.split()
        if len(p)>=8 and p[3]=='pin':
            d[(p[4],p[5],p[7])]=(p[6],float(p[8]))
    return d
for corner,side in (('FF','min'),('SS','max'),('FF','max'),('SS','min')):
    v=load(os.path.join(sys.argv[1], f'm_0_{corner}.log')); fl=load(os.path.join(sys.argv[1], f'm_1_{corner}.log'))
    groups=collections.defaultdict(list)
    for k,(d,s) in v.items():
        if k[2]!=side: continue
        if k not in fl: continue
        f=fl[k][1]
        if abs(s)>1e6 or abs(f)>1e6: continue
        name=re.sub(r'\[.*','',k[1])
        iface='core' if name.startswith(('prod','bank')) else 'ring' if name.startswith('ring') else 'spine'
        groups[(iface,d)].append((s-f,s,f,k[0],k[1]))
    for g,lst in sorted(groups.items()):
        gaps=[x[0] for x in lst]
        w=min(lst,key=lambda x:x[2])
        print(f"{corner} {side} {g[0]:5s} {g[1]:6s} n={len(lst):4d} gap views-flat mean {sum(gaps)/len(gaps):6.1f} min {min(gaps):6.1f} max {max(gaps):6.1f}; worst flat {w[2]:7.1f} ({w[3]}/{w[4]}, views {w[1]:.1f})")
