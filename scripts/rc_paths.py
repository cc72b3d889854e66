#!/usr/bin/env python3
"""Line up the estimate and extraction reports that scripts/rc_paths.tcl wrote.

Usage: rc_paths.py OUT NAME...  (NAME as in OUT/est_NAME.txt)
For each path: slack on both, the clock terms, and each stage's load
capacitance and delay change (extraction less estimate).
"""
import os
import re
import sys

def parse(f):
    rows=[];clk=[];slack=None
    lines=open(f).read().split("\n")
    for i,l in enumerate(lines):
        m=re.match(r"\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)",l)
        if m:
            net=lines[i+1].split()[0] if i+1<len(lines) and "(net)" in lines[i+1] else "-"
            rows.append((m.group(5),net,float(m.group(1)),float(m.group(2)),float(m.group(3))))
        m2=re.match(r"\s+([\d.-]+)\s+([\d.-]+)\s+clock network delay",l)
        if m2: clk.append(float(m2.group(1)))
        m3=re.match(r"\s+([-\d.]+)\s+slack",l)
        if m3: slack=float(m3.group(1))
    if slack is None or not rows:
        sys.exit(f"rc_paths: no path in {f}")
    return rows,clk,slack
if len(sys.argv) < 3:
    sys.exit(__doc__)
out = sys.argv[1]
for name in sys.argv[2:]:
    e,ec,es=parse(os.path.join(out,"est_"+name)); x,xc,xs=parse(os.path.join(out,"ext_"+name))
    if len(ec) != 2 or len(xc) != 2 or [a[1] for a in e] != [b[1] for b in x]:
        sys.exit(f"rc_paths: the two reports of {name} are not one path")
    print(name, "slack est %.3f ext %.3f diff %+.3f; clock launch %+.3f capture %+.3f"%(es,xs,xs-es,xc[0]-ec[0],xc[1]-ec[1]))
    tot=0
    for a,b in zip(e,x):
        d=b[4]-a[4]; tot+=d
        print("  %-28s %-26s cap %.4f->%.4f (%+5.0f%%) dly %+.4f"%(a[0][:28],a[1][:26],a[2],b[2],100*(b[2]/a[2]-1) if a[2] else 0,d))
    print("  data sum %+.3f"%tot)
