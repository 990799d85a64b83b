# flat clip of M1 to M5 and V1 to V4 around every check_drc marker site, 1.5 um about each, for the sign-off
# deck; python runs/check_drc/clip.py OUT GDS TAG [TAG ...]
import klayout.db as db, glob, sys
import os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
out_dir, gds, tags = sys.argv[1], sys.argv[2], sys.argv[3:]
from parse import parse
marks = set()
for tag in tags:
    marks |= set(parse(glob.glob(f'{out_dir}/{tag}_t*.rpt')))
ly = db.Layout(); ly.read(gds)
top = ly.top_cell(); dbu = ly.dbu
out = db.Layout(); out.dbu = dbu; oc = out.create_cell('ubr')
sites = db.Region()
for t, l, s, x0, y0, x1, y1 in marks:
    sites.insert(db.DBox(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5).to_itype(dbu))
sites.merge()
print('sites', sites.count(), 'markers', len(marks))
for g, d in [(19,0),(20,0),(30,0),(40,0),(50,0),(21,0),(25,0),(35,0),(45,0),(100,0),(235,0)]:
    li = ly.find_layer(g, d)
    if li is None: continue
    r = db.Region(top.begin_shapes_rec(li)) & sites
    oc.shapes(out.layer(g, d)).insert(r)
out.write(f'{out_dir}/sites.gds')
with open(f'{out_dir}/sites.txt', 'w') as f:
    for p in sites.each():
        b = p.bbox().to_dtype(dbu); f.write(f'{b.left} {b.bottom} {b.right} {b.top}\n')
