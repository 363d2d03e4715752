# grt_usage.txt (grt_usage.tcl) to numpy arrays. Argument: the work folder.
import numpy as np, sys
W = sys.argv[1] + "/"
cap = {}; use = {}
f = open(W + "grt_usage.txt"); hdr = f.readline().split(); nx, ny = int(hdr[1]), int(hdr[2])
for line in f:
    p = line.split(); k, l, y = p[0], p[1], int(p[2]); a = np.array(p[3:], dtype=np.int32)
    (cap if k == "cap" else use).setdefault(l, np.zeros((ny, nx), np.int32))[y] = a
np.savez_compressed(W + "grt_usage.npz", **{"cap_" + l: cap[l] for l in cap}, **{"use_" + l: use[l] for l in use})
