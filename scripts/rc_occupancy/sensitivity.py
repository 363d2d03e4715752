# Sensitivity of the density model (3) to choices made before fitting: fit set, and
# whether the density is taken per layer or once per net.
import numpy as np
from models import dataset, fit, show, f_density, crossval
import os
STUDY = os.environ.get("STUDY", "build/own/rc_occupancy")
BUILD = os.environ.get("BUILD", "build")
for work, block in ((STUDY + "/work", "omuran_prs"), (STUDY + "/pe", "prs_engine")):
    A = dataset(work, block)
    F = f_density(A)
    L = A["routed_um"]
    show("3 fit on nets over 20 um only (in-sample)", A, F @ fit(A, F, L > 20))
    show("3 fit on nets over 2 um (in-sample)", A, F @ fit(A, F, L > 2))
    dn = (A["d"][:, 2:8] * A["Lg"][:, 2:8]).sum(1) / np.maximum(A["Lg"][:, 2:8].sum(1), 1e-9)
    F2 = np.hstack([A["Lg"][:, 2:8] + A["Lp"][:, 2:8], A["Lg"][:, 2:8] * dn[:, None]])
    show("3n density once per net, per-layer a, b (in-sample)", A, F2 @ fit(A, F2))
    # residual misses of model 3
    t = fit(A, F); Ew = F @ t
    r = (Ew + A["pin_fF"]) / (A["ext_wire_fF"] + A["pin_fF"])
    m = L > 20
    print("   %s model 3 misses over 20 um: over 1.2 %d, under 0.8 %d of %d" % (block, (m & (r > 1.2)).sum(), (m & (r < 0.8)).sum(), m.sum()))
