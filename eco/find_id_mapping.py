#!/usr/bin/env python3
# Finds the metal-only edit of release 1.1 on the top's final netlist: evaluates the cones of
# u_reg_file.rdata[0] and [1] against the register file's RTL on random values of their inputs, finds
# the net that is low at address 0 alone, and lists single-pin edits that make bit 0 read 0 and bit 1
# read 1 at address 0 (the ID 0x43484E02) and change nothing else. flow/eco_channelizer.tcl takes the first of
# each list. Usage: eco/find_id_mapping.py build/channelizer/final.v
import re,sys,random,pickle
sys.setrecursionlimit(5000)
src=open(sys.argv[1]).read()
insts={}
for m in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+|canceller)\s+(\\?\S+)\s*\((.*?)\);', src, re.S|re.M):
    cell,name,body=m.groups()
    pins=dict(re.findall(r'\.(\w+)\(([^()]*?)\)', body))
    insts[name]=(cell,{k:v.strip() for k,v in pins.items()})
outs=('X','Y','Q','Q_N','L_HI','L_LO','Z')
drv={}
for n,(c,p) in insts.items():
    for k,v in p.items():
        if k in outs: drv[v]=(n,k)
F={'a21o':lambda p:(p['A1']&p['A2'])|p['B1'],'a21oi':lambda p:1-((p['A1']&p['A2'])|p['B1']),
'a221oi':lambda p:1-((p['A1']&p['A2'])|(p['B1']&p['B2'])|p['C1']),'a22oi':lambda p:1-((p['A1']&p['A2'])|(p['B1']&p['B2'])),
'and2':lambda p:p['A']&p['B'],'and3':lambda p:p['A']&p['B']&p['C'],'and4':lambda p:p['A']&p['B']&p['C']&p['D'],
'buf':lambda p:p['A'],'inv':lambda p:1-p['A'],'nand2':lambda p:1-(p['A']&p['B']),'nand3':lambda p:1-(p['A']&p['B']&p['C']),
'nand4':lambda p:1-(p['A']&p['B']&p['C']&p['D']),'nor2':lambda p:1-(p['A']|p['B']),'nor2b':lambda p:1-(p['A']|(1-p['B_N'])),
'nor3':lambda p:1-(p['A']|p['B']|p['C']),'nor4':lambda p:1-(p['A']|p['B']|p['C']|p['D']),'o21ai':lambda p:1-((p['A1']|p['A2'])&p['B1']),
'or2':lambda p:p['A']|p['B'],'or3':lambda p:p['A']|p['B']|p['C'],'or4':lambda p:p['A']|p['B']|p['C']|p['D'],
'mux2':lambda p:p['A1'] if p['S'] else p['A0'],'xor2':lambda p:p['A']^p['B'],'xnor2':lambda p:1-(p['A']^p['B']),
'nand2b':lambda p:1-((1-p['A_N'])&p['B']),'and2b':lambda p:0,'a21boi':lambda p:1-((p['A1']&p['A2'])|(1-p['B1_N'])),
'o21a':lambda p:(p['A1']|p['A2'])&p['B1'],'a22o':lambda p:(p['A1']&p['A2'])|(p['B1']&p['B2']),'nand3b':lambda p:1-((1-p['A_N'])&p['B']&p['C']),
'nor3b':lambda p:1-(p['A']|p['B']|(1-p['C_N'])),'o22ai':lambda p:1-((p['A1']|p['A2'])&(p['B1']|p['B2'])),'a2bb2oi':None,'o2bb2ai':None,'mux4':None}
kind=lambda c:c[len('sg13g2_'):].rsplit('_',1)[0]
seq=lambda c:any(t in c for t in ('dfr','dff','sdf','dlh','dll','RM_','canceller','tie'))
overrides={}; SEL=[None]
def ev(net,env,memo):
    if net in memo: return memo[net]
    if net in env: return env[net]
    n,k=drv[net]; c,p=insts[n]
    if 'tiehi' in c: return 1
    if 'tielo' in c: return 0
    if seq(c): raise KeyError(net)
    vals={}
    for a,b in p.items():
        if a in outs: continue
        o=overrides.get((n,a),b)
        if isinstance(o,tuple): vals[a]=ev(o[1],env,memo) if ev(SEL[0],env,memo) else o[2]
        elif isinstance(o,int): vals[a]=o
        else: vals[a]=ev(o,env,memo)
    f=F[kind(c)]
    if f is None: raise Exception('no model '+c)
    v=f(vals); memo[net]=v; return v
L=lambda s:'\\'+s
PR={0:'g_partition[0].g_register[1]',1:'g_partition[1].g_register[0]',2:'g_partition[2].g_register[0]',3:'g_partition[3].g_register[1]'}
def rand_env(rng,force_addr=None):
    e={}
    for nm in ['u_reg_bridge.core_busy','u_reg_bridge.core_done','u_reg_file.ack','u_reg_file.pending','u_reg_file.coef_req','u_pfb.coef_stage[3]','u_reg_file.enable','u_pfb.history_cleared']: e[L(nm)]=rng.randint(0,1)
    for b in (0,1):
        for nm in ['u_dc_fifo.drops[%d]','u_pfb.coef_rdata[%d]','u_pfb.frames[%d]','u_pfb.skips[%d]','u_reg_file.rdata[%d]','u_reg_file.scratch[%d]']: e[L(nm%b)]=rng.randint(0,1)
        for p in range(4): e[L(PR[p]+'.u_response_slice.out_data[%d]'%b)]=rng.randint(0,1)
    for p in range(4): e[L(PR[p]+'.u_response_slice.out_valid')]=rng.randint(0,1)
    addr=rng.choice([rng.randint(0,7),rng.randint(0,65535),0x1000+rng.randint(0,1023),0x8000+rng.randint(0,0x7fff)]) if force_addr is None else force_addr
    for i in range(16): e[L('u_reg_bridge.reg_addr[%d]'%i)]=(addr>>i)&1
    return e,addr
def model(e,addr,idv):
    g=lambda nm:e[L(nm)]
    req=g('u_reg_bridge.core_busy')&(1-g('u_reg_bridge.core_done'))
    coef_hit=int((addr>>12)==1 and (addr&0xfff)<768); part_hit=int((addr>>14)==2); sel=(addr>>12)&3
    start=req&(1-g('u_reg_file.ack'))&(1-g('u_reg_file.pending')); local=start&(1-coef_hit)&(1-part_hit)
    coef_done=g('u_reg_file.coef_req')&g('u_pfb.coef_stage[3]'); part_done=g('u_reg_file.pending')&g(PR[sel]+'.u_response_slice.out_valid')
    running=g('u_reg_file.enable')&g('u_pfb.history_cleared'); res=[]
    for b in (0,1):
        tv={0:(idv>>b)&1,1:g('u_reg_file.enable') if b==0 else 0,2:g('u_pfb.history_cleared') if b==0 else running,3:g('u_pfb.frames[%d]'%b),4:g('u_pfb.skips[%d]'%b),5:g('u_dc_fifo.drops[%d]'%b),6:g('u_reg_file.scratch[%d]'%b)}.get(addr,0)
        v=tv if local else g('u_pfb.coef_rdata[%d]'%b) if coef_done else g(PR[sel]+'.u_response_slice.out_data[%d]'%b) if part_done else g('u_reg_file.rdata[%d]'%b)
        res.append(v)
    return res
FL=[n for n in insts if n.startswith('\\u_reg_file.rdata[0]') or n.startswith('\\u_reg_file.rdata[1]')]
FL=sorted(FL); print('flops',FL)
D=[insts[f][1]['D'] for f in FL]
def check(idv,n,seed,force0=4):
    rng=random.Random(seed)
    for i in range(n):
        e,addr=rand_env(rng,force_addr=(0 if i%force0==0 else None))
        memo={}
        if [ev(D[b],e,memo) for b in (0,1)]!=model(e,addr,idv): return False
    return True
baseline=check(0b01,50000,1)
print('baseline 1.0 ID ok:',baseline)
if not baseline: sys.exit('the cones do not match the register file with the 1.0 ID')
conepins={0:[],1:[]}; nets=set()
def walk(net,seen,lst):
    if net in seen or net not in drv: return
    seen.add(net); n,k=drv[net]; c,p=insts[n]
    if seq(c): return
    nets.add(net)
    for a,b in p.items():
        if a in outs: continue
        lst.append((n,a,b)); walk(b,seen,lst)
for b in (0,1): walk(D[b],set(),conepins[b])
# address-0 select net (low at address 0), within the cones
rng=random.Random(3); envs=[rand_env(rng,force_addr=(0 if i%3==0 else None)) for i in range(3000)]
sel=None
for net in sorted(nets):
    try:
        if all(ev(net,e,{})==int(a!=0) for e,a in envs): sel=net; break
    except (Exception, RecursionError): pass
print('select (low at address 0):',sel); SEL[0]=sel
# bit 0: one pin to a constant
b0=[]
for (n,a,b) in conepins[0]:
    for c in (0,1):
        overrides[(n,a)]=c
        try:
            if check(0b00,2000,7) and check(0b00,50000,8): b0.append((n,a,b,c))
        except RecursionError: pass
        del overrides[(n,a)]
print('bit0 candidates',b0[:10])
b1=[]
for (n,a,b) in conepins[1]:
    for c in (0,1):
        overrides[(n,a)]=('MUX',b,c)
        try:
            if check(0b11,2000,7) and check(0b11,50000,9): b1.append((n,a,b,c))
        except RecursionError: pass
        del overrides[(n,a)]
print('bit1 candidates',b1[:10])
if b0 and b1:
    n,a,b,c=b0[0]; overrides[(n,a)]=c
    n1,a1,b1_,c1=b1[0]; overrides[(n1,a1)]=('MUX',b1_,c1)
    combined=check(0b10,200000,11)
    print('combined 1.1 ID ok:',combined)
    if not combined: sys.exit('the first edits together do not give the 1.1 ID')
else:
    sys.exit('no edit found')
