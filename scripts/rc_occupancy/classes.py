# Share within 20% by net name class, 20-80 um nets of the top: as run and with model 3 (in-sample)
import numpy as np, re
from models import dataset, fit, f_density
import os
STUDY = os.environ.get("STUDY", "build/own/rc_occupancy")
BUILD = os.environ.get("BUILD", "build")
A = dataset(STUDY + "/work", "omuran_prs")
F = f_density(A); Ew = F @ fit(A, F)
L, P, X = A["routed_um"], A["pin_fF"], A["ext_wire_fF"]
mid = (L > 20) & (L <= 80)
r0 = (A["grt_wire_fF"] + P) / (X + P); r3 = (Ew + P) / (X + P)
def cls(n):
    m = re.search(r"(rv_data|chain_data|lane_data|hdr_data)", n)
    return m.group(1) if m else ("u_column*" if n.startswith("u_column") else ("netNNN" if re.match(r"net\d", n) else "other"))
c = np.array([cls(n) for n in A["name"]])
cs = A["CC"].sum(1) / A["X"].sum(1)
for k in ("netNNN", "u_column*", "other", "rv_data", "chain_data", "lane_data", "hdr_data"):
    m = mid & (c == k)
    print("%-10s nets %5d  coupling share %.0f%%  within20 as run %5.1f%%  model 3 %5.1f%%" % (k, m.sum(), 100 * np.median(cs[m]), 100 * (np.abs(r0[m] - 1) <= 0.2).mean(), 100 * (np.abs(r3[m] - 1) <= 0.2).mean()))
# signal and clock classes of the check, over 20 um, as run and with model 3
lg = L > 20
for k, m in (("signal", ~A["clock"]), ("clock", A["clock"])):
    print("%-6s median as run %.3f model 3 %.3f; over 20 um %d nets, within20 as run %.1f%%, model 3 %.1f%%" % (
        k, np.median(r0[m]), np.median(r3[m]), (m & lg).sum(), 100 * (np.abs(r0[m & lg] - 1) <= 0.2).mean(), 100 * (np.abs(r3[m & lg] - 1) <= 0.2).mean()))
