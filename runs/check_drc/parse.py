# reads check_drc reports, drops markers repeated across tiles, counts them by type and layer
# python3 runs/check_drc/parse.py "OUT/TAG_t*.rpt"
import re,sys,glob,collections
def parse(files):
    out=set()
    for f in files:
        t=open(f).read()
        for m in re.finditer(r'violation type: (.*)\n\tsrcs:(.*)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)',t):
            typ,srcs,x0,y0,x1,y1,lay=m.groups()
            out.add((typ,lay,tuple(sorted(srcs.split())),float(x0),float(y0),float(x1),float(y1)))
    return sorted(out)
if __name__=='__main__':
    v=parse(sorted(glob.glob(sys.argv[1])))
    print(len(v))
    c=collections.Counter((a[0],a[1]) for a in v)
    for k,n in sorted(c.items()): print(k,n)
    c=collections.Counter(a[0] for a in v); print(c)
