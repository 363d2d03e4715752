# Candidate changes of the global-route estimate, evaluated with the check's figures
# (median of est/ext over all matched nets; share of the nets routed over 20 um within
# 20%; capacitance = wire + pins, the pins as in the check's table).
import numpy as np
import os
STUDY = os.environ.get("STUDY", "build/own/rc_occupancy")
BUILD = os.environ.get("BUILD", "build")
C_EST = {  # flow/lib/layer_rc.tcl after the kit's file, fF/um, M0..M7
    "omuran_prs": np.array([0, 1e-10, 0.16520, 0.13135, 0.18549, 0.12438, 0.20730, 0.15377]),
    "prs_engine": np.array([0, 1e-10, 0.17896, 0.17126, 0.20355, 0.15950, 0.18203, 0.14703]),
}
def dataset(work, block):
    A = dict(np.load(work + "/joined.npz"))
    Gd = dict(np.load(work + "/guides.npz"))
    idx = {n: i for i, n in enumerate(Gd["names"])}
    sel = np.array([idx[n] for n in A["name"]])
    per = Gd["per"][sel]
    A["center"] = Gd["center"][sel]
    A["C"] = C_EST[block]
    # guide-wire density of the other nets on the net's own wire gcells, per layer
    A["d"] = np.where(per[:, :8, 0] > 0, per[:, :8, 2] / np.maximum(per[:, :8, 0], 1), 0.0)
    A["usage"] = np.where(per[:, :8, 0] > 0, per[:, :8, 1] / np.maximum(per[:, :8, 0], 1), 0.0)
    A["block"] = block
    return A
def figures(A, Ew, mask=None):
    L, P, X = A["routed_um"], A["pin_fF"], A["ext_wire_fF"]
    m = np.ones(len(L), bool) if mask is None else mask
    r = (Ew + P) / (X + P)
    ok = np.abs(r - 1) <= 0.2
    return (np.median(r[m]), ok[m & (L > 20)].mean(), ok[m & (L > 20) & (L <= 80)].mean(), ok[m & (L > 80)].mean())
def show(label, A, Ew, mask=None):
    med, s, smid, sbig = figures(A, Ew, mask)
    line = "%-12s %-56s median %.3f  >20um %5.1f%%  20-80 %5.1f%%  >80 %5.1f%%" % (A["block"], label, med, 100 * s, 100 * smid, 100 * sbig)
    print(line)
    return line
# Feature sets (fF = theta . features)
def f_layers(A):      # one capacitance per layer M2..M7 on the global-route length (wires and pin links)
    return A["Lg"][:, 2:8] + A["Lp"][:, 2:8]
def f_density(A):     # per layer c = a + b * d (d on the layer's wire gcells)
    return np.hstack([A["Lg"][:, 2:8] + A["Lp"][:, 2:8], A["Lg"][:, 2:8] * A["d"][:, 2:8]])
def f_usage(A):       # the same with the router's saved usage/capacity instead of d
    return np.hstack([A["Lg"][:, 2:8] + A["Lp"][:, 2:8], A["Lg"][:, 2:8] * A["usage"][:, 2:8]])
def fit(A, F, mask=None):
    # least squares on the relative error of the total capacitance, nets over 10 um
    L, P, X = A["routed_um"], A["pin_fF"], A["ext_wire_fF"]
    m = (L > 10) if mask is None else (mask & (L > 10))
    w = 1.0 / (X[m] + P[m])
    theta, *_ = np.linalg.lstsq(F[m] * w[:, None], X[m] * w, rcond=None)
    return theta
def crossval(A, F, split):
    E = np.zeros(len(A["routed_um"]))
    for half in (split, ~split):
        E[half] = F[half] @ fit(A, F, ~half)
    return E
if __name__ == "__main__":
    import sys
    out = []
    T = dataset(STUDY + "/work", "omuran_prs")
    S = dataset(STUDY + "/pe", "prs_engine")
    for A in (T, S):
        n = A["routed_um"]
        out.append(show("as run (layer_rc.tcl, run 6 fit)", A, A["grt_wire_fF"]))
        out.append(show("reconstructed from the segments", A, (A["Lg"] + A["Lp"])[:, :8] @ A["C"]))
        Eo = (A["Lg"] + A["Lp"])[:, 1:8].sum(1) * A["ext_wire_fF"] / np.maximum(A["Lr"][:, 1:8].sum(1), 1e-9)
        out.append(show("bound: net's own OpenRCX fF/um x global-route length", A, Eo))
        Es = A["grt_wire_fF"] * A["Lr"][:, 1:8].sum(1) / np.maximum((A["Lg"] + A["Lp"])[:, 1:8].sum(1), 1e-9)
        out.append(show("bound: estimate scaled to the routed length", A, Es))
        Fr = np.hstack([A["Lr"][:, 2:8], A["Vr"][:, 1:8]])
        out.append(show("refit on routed lengths per layer and vias (in-sample)", A, Fr @ fit(A, Fr)))
        F = f_layers(A); t = fit(A, F)
        print("   per-layer refit M2..M7:", " ".join("%.4f" % v for v in t))
        out.append(show("1 per-layer refit on global-route lengths (in-sample)", A, F @ t))
        F = f_density(A); t = fit(A, F); A["t3"] = t
        print("   a M2..M7:", " ".join("%.4f" % v for v in t[:6]), "| b:", " ".join("%.4f" % v for v in t[6:]))
        out.append(show("3 c = a + b*density per layer (in-sample)", A, F @ t))
        cx = A["center"][:, 0] < np.median(A["center"][:, 0])
        cy = A["center"][:, 1] < np.median(A["center"][:, 1])
        rnd = np.random.default_rng(1).random(len(cx)) < 0.5
        out.append(show("3 fitted on left half, judged on right, and back", A, crossval(A, F, cx)))
        out.append(show("3 fitted on lower half, judged on upper, and back", A, crossval(A, F, cy)))
        out.append(show("3 fitted on a random half, judged on the other", A, crossval(A, F, rnd)))
        F = f_usage(A); t = fit(A, F)
        out.append(show("3u c = a + b*router usage/capacity (in-sample)", A, F @ t))
    # transfer between levels: fitted on one, applied unchanged to the other
    for src, dst in ((S, T), (T, S)):
        out.append(show("1 per-layer refit of %s applied" % src["block"], dst, f_layers(dst) @ fit(src, f_layers(src))))
        out.append(show("3 density model of %s applied" % src["block"], dst, f_density(dst) @ src["t3"]))
    open(STUDY + "/models.txt", "w").write("\n".join(out) + "\n")
