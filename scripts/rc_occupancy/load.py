# Joins the check's per-net table with the global-route segments (parse_grt.py) and the
# routed data (routed_rc.tcl). Layer index: 2..7 = M2..M7 (1 = M1).
import csv, json, numpy as np
import os
import os
STUDY = os.environ.get("STUDY", "build/own/rc_occupancy")
BUILD = os.environ.get("BUILD", "build")
W = os.environ.get("WORK", STUDY + "/work") + "/"
CSV = os.environ.get("CSV", STUDY + "/rc_omuran_prs.csv")
LAY = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
def unesc(s):
    return s.replace("\\", "")
def tclname(tok):
    return unesc(tok[1:-1] if tok.startswith("{") else tok)
def load():
    rows = {}
    for r in csv.DictReader(open(CSV)):
        if r["grt_fF"] == "":
            continue
        rows[r["net"]] = r
    grt = json.load(open(W + "grt_nets.json"))
    # routed lengths per layer (dbu 1000) and vias per cut
    lens = {}
    f = open(W + "routed_lengths.txt")
    hdr = f.readline().split()[1:]
    for line in f:
        name, rest = line.rsplit("} ", 1) if line.startswith("{") else line.split(" ", 1)
        name = tclname(name + "}" if line.startswith("{") else name)
        vals = dict(zip(hdr, map(int, rest.split())))
        lens[name] = vals
    rcx = {}
    f = open(W + "routed_rcx.txt"); f.readline()
    for line in f:
        if line.startswith("{"):
            i = line.index("} ")
            name = unesc(line[1:i]); p = line[i + 2:].split()
        else:
            p = line.split(); name = p[0]; p = p[1:]
        d = rcx.setdefault(name, {})
        d[p[0]] = list(map(float, p[1:6]))
    names = [n for n in rows if n in grt and n in lens and n in rcx]
    N = len(names)
    A = {}
    A["name"] = np.array(names)
    A["clock"] = np.array([rows[n]["kind"] == "clock" for n in names])
    for k in ("routed_um", "ext_wire_fF", "pin_fF", "grt_wire_fF", "grt_ratio", "ext_fF", "grt_fF"):
        A[k] = np.array([float(rows[n][k]) for n in names])
    Lg = np.zeros((N, 8)); Lp = np.zeros((N, 8)); Vg = np.zeros((N, 8)); cg = np.zeros(N)
    Lr = np.zeros((N, 8)); Vr = np.zeros((N, 8))
    X = np.zeros((N, 10)); G = np.zeros((N, 10)); CC = np.zeros((N, 10)); CB = np.zeros((N, 10)); CCOL = np.zeros((N, 10))
    for i, n in enumerate(names):
        g = grt[n]
        for l, v in g["w"].items(): Lg[i, int(l)] = v
        for l, v in g["p"].items(): Lp[i, int(l)] = v
        for l, v in g["v"].items(): Vg[i, int(l)] = v
        cg[i] = g["c"]
        r = lens[n]
        for l in range(1, 8):
            Lr[i, l] = r["M%d" % l] / 1000.0
            Vr[i, l] = r["V%d" % l]
        for lname, v in rcx[n].items():
            j = int(lname[1:]) if lname.startswith("M") else (8 if lname == "via" else 9)
            X[i, j] += v[0]; G[i, j] += v[1]; CC[i, j] += v[2]; CB[i, j] += v[3]; CCOL[i, j] += v[4]
    A.update(Lg=Lg, Lp=Lp, Vg=Vg, cg=cg, Lr=Lr, Vr=Vr, X=X, G=G, CC=CC, CB=CB, CCOL=CCOL)
    return A
if __name__ == "__main__":
    A = load()
    np.savez_compressed(W + "joined.npz", **A)
    print(len(A["name"]), "nets joined")
