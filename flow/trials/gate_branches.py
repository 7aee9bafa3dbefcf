#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_branches.py  Clock-gate branches of one clk region, from a dump
# ----------------------------------------------------------------------------
#
# Reads the sink and cell tables that `make flow-clock-arrival-dump` writes
# and prints, for one region (the tap's name less "clock_tap_"), each clock
# gate with its registers' mean arrival at slow, the gate's clock-pin
# arrival, its own delay, the delay below it and its input slew, earliest
# first. Usage: gate_branches.py SINKS.tsv CELLS.tsv REGION
import sys, csv, statistics as st, collections

if len(sys.argv) != 4:
    sys.exit(__doc__ or 'usage: gate_branches.py SINKS.tsv CELLS.tsv REGION')
sinks, cells, region = sys.argv[1], sys.argv[2], sys.argv[3]
C = {r['inst']: r for r in csv.DictReader(open(cells), delimiter='\t')}
groups = collections.defaultdict(list)
for r in csv.DictReader(open(sinks), delimiter='\t'):
    path = r['path'].split()
    tap = [p for p in path if p.startswith('clock_tap_')]
    reg = tap[-1][10:] if tap else 'trunk'
    if reg != region: continue
    gate = [p for p in path if 'lgcp' in C.get(p, {}).get('master', '')]
    g = gate[-1] if gate else '-'
    groups[g].append((float(r['late_slow']), path[path.index(g)+1:] if gate else path[-3:]))
if not groups:
    sys.exit('no sinks under region %s' % region)
rows = []
for g, v in groups.items():
    m = st.mean(x[0] for x in v)
    if g in C:
        c = C[g]; above = None
        rows.append((m, g, len(v), float(c['in_slow']), float(c['out_slow'])-float(c['in_slow']), m-float(c['out_slow']), int(c['fanout']), c['x'], c['y'], float(c['slew_in'])))
    else:
        rows.append((m, g, len(v), 0, 0, 0, 0, '', '', 0))
for r in sorted(rows):
    print("%.3f %-45s n=%4d gateCLK %.3f gate %.3f below %.3f fo=%d at %s,%s slew_in %.3f" % (r[0], r[1][:45], r[2], r[3], r[4], r[5], r[6], r[7], r[8], r[9]))
