#!/usr/bin/env python3
# usage: scripts/port_arcs.py [VIEW_DIR]
# Prints the port-arc table of the integration notes from the SS and FF timing
# models of a view folder (make views): for each port group, the largest setup
# and hold value of either edge, and the later clock-to-output edge at 10 fF.
# Exits 2 when a model is missing or a group finds no arc.
import re,sys,fnmatch
def block(text, start):
    """the body of the group whose opening brace ends just before start"""
    i = start
    depth = 1
    while depth:
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
        i += 1
    return text[start:i]
def parse(path):
    t=open(path).read()
    res={}  # pin -> list of (type, related, {kind: values})
    for m in re.finditer(r'\bpin\("([^"]+)"\)\s*\{',t):
        name=m.group(1)
        body=block(t, m.end())
        arcs=[]
        for tm in re.finditer(r'timing\(\)\s*\{',body):
            b=block(body, tm.end())
            tt=re.search(r'timing_type\s*:\s*(\w+)',b).group(1)
            rm=re.search(r"related_pin\s*:\s*\"?([^\";]+)",b); rel=rm.group(1) if rm else ""
            tabs={}
            for k in re.finditer(r'(\w+)\((?:scalar|\w+)\)\s*\{(.*?)\}',b,re.S):
                idx=re.search(r'index_1\("([^"]*)"\)',k.group(2))
                vals=re.search(r'values\("([^"]*)"\)',k.group(2))
                if vals:
                    tabs[k.group(1)]=([float(x) for x in idx.group(1).split(',')] if idx else None,[float(x) for x in vals.group(1).split(',')])
            arcs.append((tt,rel,tabs))
        res[name]=arcs
    return res
def interp(idx,vals,x):
    if idx is None: return vals[0]
    for j in range(len(idx)-1):
        if idx[j]<=x<=idx[j+1]:
            return vals[j]+(vals[j+1]-vals[j])*(x-idx[j])/(idx[j+1]-idx[j])
    return vals[-1]
groups=[("fault_in_valid",["fault_in_valid"]),("fault_in_last",["fault_in_last"]),("fault_in_data",["fault_in_data[*"]),
("fault_in_ready",["fault_in_ready"]),("replay_out_ready",["replay_out_ready"]),("replay_out_*",["replay_out_valid","replay_out_last","replay_out_data[*"]),
("notify_*",["notify_*"]),("page_req_ready",["page_req_ready"]),("page_req_valid, _data",["page_req_valid","page_req_data[*"]),
("page_rsp_*",["page_rsp_*"]),("return_bus_in",["return_bus_in[*"]),("return_bus_out",["return_bus_out[*"]),
("s_axi_* inputs",["s_axi_*"]),("s_axi_* outputs",["s_axi_*"])]
view_dir=sys.argv[1] if len(sys.argv)>1 else 'build/pfs/views'
try:
    libs={c:parse(f'{view_dir}/pfs_{c}.lib') for c in ('ss','ff')}
except OSError as error:
    print(f'port_arcs: cannot run: {error}'); sys.exit(2)
for g,pats in groups:
    row=[g]
    for what in ('setup_rising','hold_rising'):
        for c in ('ss','ff'):
            best=None
            for p,arcs in libs[c].items():
                if not any(fnmatch.fnmatchcase(p,x) for x in pats): continue
                for tt,rel,tabs in arcs:
                    if tt!=what: continue
                    v=max(v for k,(i,vals) in tabs.items() for v in vals)
                    best=v if best is None else max(best,v)
            row.append('' if best is None else f'{best:.1f}')
    for c in ('ss','ff'):
        best=None
        for p,arcs in libs[c].items():
            if not any(fnmatch.fnmatchcase(p,x) for x in pats): continue
            for tt,rel,tabs in arcs:
                if tt!='rising_edge': continue
                for k in ('cell_rise','cell_fall'):
                    if k in tabs:
                        v=interp(tabs[k][0],tabs[k][1],10.0)
                        best=v if best is None else max(best,v)
        row.append('' if best is None else f'{best:.1f}')
    if g=="s_axi_* inputs": row[5:7]=['','']
    if g=="s_axi_* outputs": row[1:5]=['','','','']
    if all(cell=='' for cell in row[1:]):
        print(f'port_arcs: cannot run: no arc for {g}'); sys.exit(2)
    print('  '.join(cell.ljust(10) for cell in row))
