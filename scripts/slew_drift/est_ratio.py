# Extracted against estimated slew on the nets that each ECO round changed, from est_vs_ext.tcl's outputs
# (roundN.txt) in the folder given: per net, the worst pin of each, and the largest ratio by band of the
# estimate. Used by run.sh.
import re, sys
for round_name in ('round1', 'round2', 'round3'):
    nets = {}
    for line in open('%s/%s.txt' % (sys.argv[1], round_name)):
        m = re.match(r'(\{[^}]*\}|\S+) (\{[^}]*\}|\S+) (\d) (\S+) (\S+)$', line.strip())
        if not m:
            raise SystemExit('unparsed line in %s: %s' % (round_name, line))
        pin, net, driver, est, ext = m.groups()
        worst = nets.setdefault(net, [0.0, 0.0])
        worst[0] = max(worst[0], float(est))
        worst[1] = max(worst[1], float(ext))
    print('%s: %d changed nets, %d over 0.9 ns extracted' % (round_name, len(nets), sum(x > 0.9 for e, x in nets.values())))
    for low in (0.3, 0.5, 0.6):
        band = [(x / e, n, e, x) for n, (e, x) in nets.items() if e >= low]
        if band:
            ratio, net, est, ext = max(band)
            print('  estimated %.1f ns and more: %d nets, largest ratio %.3f (%s, %.3f to %.3f ns)' % (low, len(band), ratio, net, est, ext))
