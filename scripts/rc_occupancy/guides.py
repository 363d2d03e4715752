# Global-route guides (route.guide of the global-route run): per net and layer, the wire
# boxes (spanning two gcells or more). Builds per gcell and layer the number of nets whose
# global-route wire passes (guide wires), and per net the length-weighted mean, over its
# own wire gcells, of (a) the router's saved usage/capacity (grt_usage.npz) and (b) the
# guide-wire count of the other nets divided by the layer's tracks per gcell.
import numpy as np, sys
import os
import os
STUDY = os.environ.get("STUDY", "build/own/rc_occupancy")
BUILD = os.environ.get("BUILD", "build")
W = os.environ.get("WORK", STUDY + "/work") + "/"
GUIDE = os.environ.get("GUIDE", BUILD + "/omuran_prs/route.guide")
G = 570  # gcell size (dbu), both levels (grt_segments.log)
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
U = dict(np.load(W + "grt_usage.npz"))
ny, nx = U["cap_M2"].shape
boxes = {}
cur = None
for line in open(GUIDE):
    s = line.strip()
    if s == "(" or s == ")":
        continue
    p = s.split()
    if len(p) == 1:
        cur = p[0].replace("\\", "")
        boxes[cur] = []
        continue
    l = p[4]
    if l not in PITCH:
        continue
    x1, y1, x2, y2 = (int(v) for v in p[:4])
    gx1, gy1, gx2, gy2 = x1 // G, y1 // G, (x2 - 1) // G, (y2 - 1) // G
    if gx2 - gx1 >= 1 or gy2 - gy1 >= 1:
        boxes[cur].append((l, gx1, gy1, min(gx2, nx - 1), min(gy2, ny - 1)))
cnt = {l: np.zeros((ny, nx), np.int32) for l in PITCH}
for net, bl in boxes.items():
    for l, gx1, gy1, gx2, gy2 in bl:
        cnt[l][gy1:gy2 + 1, gx1:gx2 + 1] += 1
names = sorted(boxes)
out = np.zeros((len(names), 8, 3))
center = np.zeros((len(names), 2))  # per layer: gcells, sum usage/cap, sum (count-1)/tracks
for i, net in enumerate(names):
    for l, gx1, gy1, gx2, gy2 in boxes[net]:
        k = int(l[1:])
        cap = U["cap_" + l][gy1:gy2 + 1, gx1:gx2 + 1].astype(float)
        use = U["use_" + l][gy1:gy2 + 1, gx1:gx2 + 1].astype(float)
        c = cnt[l][gy1:gy2 + 1, gx1:gx2 + 1]
        tracks = G / PITCH[l]
        out[i, k, 0] += c.size
        out[i, k, 1] += np.where(cap > 0, use / np.maximum(cap, 1), 1.0).sum()
        out[i, k, 2] += ((c - 1) / tracks).sum()
        center[i] += (c.size * (gx1 + gx2) / 2.0, c.size * (gy1 + gy2) / 2.0)
    center[i] /= max(out[i, :, 0].sum(), 1)
np.savez_compressed(W + "guides.npz", names=np.array(names), per=out, center=center, **{"cnt_" + l: cnt[l] for l in cnt})
for l in PITCH:
    t = G / PITCH[l]
    print(l, "guide wires per gcell: mean %.2f of %.1f tracks, p90 %.0f" % (cnt[l].mean(), t, np.percentile(cnt[l], 90)))
print(len(names), "nets")
