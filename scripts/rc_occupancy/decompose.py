# Decomposition of the global-route estimate's error on the top (omuran_prs), per net:
#   est_wire / ext_wire = F_len * F_layer * F_cpm, with
#   F_len   = global-route length (wires + pin links) / routed length (M1..M7)
#   F_layer = mean layer_rc.tcl capacitance over the global-route layer mix / over the routed mix
#   F_cpm   = layer_rc.tcl capacitance on the routed lengths / OpenRCX capacitance
# (F_cpm holds coupling to neighbours, vias and M1 pieces.)
import numpy as np
from models import dataset
import os
STUDY = os.environ.get("STUDY", "build/own/rc_occupancy")
BUILD = os.environ.get("BUILD", "build")
A = dataset(STUDY + "/work", "omuran_prs")
C = A["C"]
L, P, X, E = A["routed_um"], A["pin_fF"], A["ext_wire_fF"], A["grt_wire_fF"]
Lg = (A["Lg"] + A["Lp"])[:, :8]; Lr = A["Lr"][:, :8]
r = (E + P) / (X + P)
ok = np.abs(r - 1) <= 0.2
long = L > 20
bands = [("20-40", (L > 20) & (L <= 40)), ("40-80", (L > 40) & (L <= 80)), (">80", L > 80)]
mid = long & (L <= 80)
hi = mid & (r > 1.2); lo = mid & (r < 0.8); ps = mid & ok
sLg = Lg[:, 1:8].sum(1); sLr = Lr[:, 1:8].sum(1); Er = Lr @ C
Flen = sLg / sLr; Flay = (E / sLg) / (Er / sLr); Fcpm = Er / X
p = lambda v: "%5.1f%%" % (100 * v)
print("A. global-route estimate by routed length (all nets, as run)")
print("band    nets  within20  over1.2 under0.8  sd(log est/ext wire)")
for nm, m in bands:
    print("%-6s %6d  %s  %6d  %6d   %.3f" % (nm, m.sum(), p(ok[m].mean()), (m & (r > 1.2)).sum(), (m & (r < 0.8)).sum(), np.std(np.log((E / X)[m]))))
print("\nB. factors of est/ext wire, 20-80 um nets: median (sd of log over the band)")
print("group   nets   F_len  F_layer  F_cpm   pin share of ext total")
for nm, m in (("pass", ps), ("over", hi), ("under", lo)):
    print("%-6s %5d   %.3f   %.3f   %.3f   %.3f" % (nm, m.sum(), np.median(Flen[m]), np.median(Flay[m]), np.median(Fcpm[m]), np.median((P / (X + P))[m])))
print("sd log  20-80: F_len %.3f F_layer %.3f F_cpm %.3f | >80: F_len %.3f F_layer %.3f F_cpm %.3f" % (
    *(np.std(np.log(f[mid])) for f in (Flen, Flay, Fcpm)), *(np.std(np.log(f[L > 80])) for f in (Flen, Flay, Fcpm))))
def share_with(Ew, m):
    return ((np.abs((Ew + P) / (X + P) - 1) <= 0.2)[m]).mean()
print("share within 20%% of the 20-80 um nets if one factor were exact: length %s, length and layers %s, capacitance per um %s (as run %s)" % (
    p(share_with(E / Flen, mid)), p(share_with(Er, mid)), p(share_with(E / Fcpm, mid)), p(ok[mid].mean())))
print("of the %d missing 20-80 um nets, brought within 20%% by: exact length %d, exact layers+length %d, exact fF/um %d" % (
    (mid & ~ok).sum(), (mid & ~ok & (np.abs((E / Flen + P) / (X + P) - 1) <= 0.2)).sum(),
    (mid & ~ok & (np.abs((Er + P) / (X + P) - 1) <= 0.2)).sum(), (mid & ~ok & (np.abs((E / Fcpm + P) / (X + P) - 1) <= 0.2)).sum()))
miss = mid & ~ok
dom = np.argmax(np.abs(np.log(np.stack([Flen, Flay, Fcpm], 1))), 1)
print("missing 20-80 um nets whose largest factor (|log|) is: length %d, layer %d, capacitance per um %d; with |F_len-1|>0.2: %d, |F_cpm-1|>0.2: %d" % (
    (miss & (dom == 0)).sum(), (miss & (dom == 1)).sum(), (miss & (dom == 2)).sum(), (miss & (np.abs(Flen - 1) > 0.2)).sum(), (miss & (np.abs(Fcpm - 1) > 0.2)).sum()))
print("\nC. layer assignment, 20-80 um nets: share of length per layer, global route / routed")
print("group   " + "  ".join("  M%d    " % l for l in range(2, 8)) + " same-layer overlap")
for nm, m in (("pass", ps), ("over", hi), ("under", lo)):
    g = Lg[m, 2:8].sum(0) / Lg[m, 1:8].sum(); q = Lr[m, 2:8].sum(0) / Lr[m, 1:8].sum()
    ov = np.minimum(Lg[m, 2:8] / sLg[m, None], Lr[m, 2:8] / sLr[m, None]).sum(1)
    print("%-6s " % nm + " ".join("%.2f/%.2f " % (a, b) for a, b in zip(g, q)) + "   %.3f" % np.median(ov))
print("\nD. OpenRCX capacitance per routed um by layer (sum over the group), 20-80 um nets; coupling share in ()")
print("layer  layer_rc  pass          over          under")
for l in range(2, 8):
    vals = []
    for m in (ps, hi, lo):
        vals.append("%.3f (%2.0f%%)" % (A["X"][m, l].sum() / Lr[m, l].sum(), 100 * A["CC"][m, l].sum() / A["X"][m, l].sum()))
    print("M%d     %.3f     %s" % (l, C[l], "  ".join(vals)))
for nm, m in (("pass", ps), ("over", hi), ("under", lo)):
    print("%-6s coupling share of ext wire %.0f%%, of which to rv/chain/lane/hdr_data nets %.0f%%, to u_column* nets %.0f%%" % (
        nm, 100 * A["CC"][m].sum() / A["X"][m].sum(), 100 * A["CB"][m].sum() / A["CC"][m].sum(), 100 * A["CCOL"][m].sum() / A["CC"][m].sum()))
print("\nE. neighbour density seen by the global route (other nets' guide wires per track on the net's own wire gcells, length-weighted over layers), 20-80 um nets")
d = (A["d"][:, 2:8] * A["Lg"][:, 2:8]).sum(1) / np.maximum(A["Lg"][:, 2:8].sum(1), 1e-9)
qs = np.percentile(d[mid], [0, 20, 40, 60, 80, 100])
print("corr(log ext/est wire, density) = %.2f" % np.corrcoef(np.log(X / E)[mid], d[mid])[0, 1])
print("density quintile   nets  median ext/est wire  median coupling share  within20")
for a, b in zip(qs[:-1], qs[1:]):
    m = mid & (d >= a) & (d <= b)
    print("%.2f-%.2f        %5d   %.3f               %.0f%%                 %s" % (a, b, m.sum(), np.median((X / E)[m]), 100 * np.median((A["CC"].sum(1) / A["X"].sum(1))[m]), p(ok[m].mean())))
print("\nF. pins and vias, 20-80 um nets")
for nm, m in (("pass", ps), ("over", hi), ("under", lo)):
    print("%-6s vias routed per um %.3f, global route per um %.3f; via rsegs %.1f%% of ext wire; pins %.0f%% of ext total" % (
        nm, A["Vr"][m].sum() / Lr[m].sum(), A["Vg"][m].sum() / Lg[m].sum(), 100 * A["X"][m, 8].sum() / A["X"][m].sum(), 100 * np.median((P / (X + P))[m])))
import re, collections
print("\nG. missing 20-80 um nets by name (over / under / within)")
cnt = collections.defaultdict(lambda: [0, 0, 0])
for n, h, l_, o in zip(A["name"][mid], hi[mid], lo[mid], ps[mid]):
    m_ = re.search(r"(rv_data|chain_data|lane_data|hdr_data)", n)
    c = m_.group(1) if m_ else ("u_column*" if n.startswith("u_column") else ("netNNN" if re.match(r"net\d", n) else "other"))
    cnt[c][0] += h; cnt[c][1] += l_; cnt[c][2] += o
for k, v in sorted(cnt.items(), key=lambda kv: -sum(kv[1])):
    print("%-10s %5d %5d %5d   within %s" % (k, *v, p(v[2] / sum(v))))
