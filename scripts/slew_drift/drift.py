# Rise of extracted slew between ECO rounds on pins of nets whose pins the round left unchanged, from the
# outputs of net_pins.tcl (sig_rN.txt) and pin_slews.tcl (slews_rN.rpt) in the folder given; r0 is the
# round-1 input (revision A) and rN the output of round N. Used by run.sh.
import re,sys
def slews(f):
    d={}
    sec=None
    for line in open(f):
        m=re.match(r'^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)',line)
        if m: d[m.group(1)]=float(m.group(3))
    return d
def sig(f):
    pin2net={}; s={}
    for line in open(f):
        # net name then list
        i=line.index(' ')
        n=line[:i]; s[n]=line[i+1:].strip()
    return s
def pinnets(f):
    # map "inst/pin" -> net name, from signature file
    m={}
    for line in open(f):
        i=line.index(' '); n=line[:i]; rest=line[i+1:]
        for inst,pin in re.findall(r'\{(\{[^}]*\}|\S+) (\S+) \S+ \{[^}]*\} \S+\}',rest):
            m[(inst.strip('{}').replace('\\','') + '/' + pin)]=n
    return m
for a,b in (('r0','r1'),('r1','r2'),('r2','r3')):
    sa,sb=slews(sys.argv[1]+'/slews_%s.rpt'%a),slews(sys.argv[1]+'/slews_%s.rpt'%b)
    ga,gb=sig(sys.argv[1]+'/sig_%s.txt'%a),sig(sys.argv[1]+'/sig_%s.txt'%b)
    pn=pinnets(sys.argv[1]+'/sig_%s.txt'%b)
    rows=[]
    for p,v in sb.items():
        if p not in sa: continue
        n=pn.get(p.replace('\\',''))
        if n is None or ga.get(n)!=gb.get(n): continue
        rows.append((v/sa[p],v-sa[p],sa[p],v,p,n))
    hi=[r for r in rows if r[2]>=0.7]
    hi.sort(reverse=True)
    print(a,'->',b,'unchanged pins over 0.5 in both:',len(rows),' over 0.7:',len(hi))
    for r in hi[:6]: print('   ratio %.3f diff %+.3f  %.3f -> %.3f  %s  %s'%r)
    import statistics
    rs=sorted(r[0] for r in hi)
    print('   ratio quantiles 50/90/99/max: %.3f %.3f %.3f %.3f'%(rs[len(rs)//2],rs[int(len(rs)*.9)],rs[int(len(rs)*.99)],rs[-1]))
for r in ('r0','r1','r2','r3'):
    s=slews(sys.argv[1]+'/slews_%s.rpt'%r)
    print(r, 'pins >0.9:',sum(v>0.9 for v in s.values()),' >0.85:',sum(v>0.85 for v in s.values()),' >0.8:',sum(v>0.8 for v in s.values()),' >0.72:',sum(v>0.72 for v in s.values()))
