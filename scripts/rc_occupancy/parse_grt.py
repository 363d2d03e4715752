# Per net, from the estimator's debug lines (grt_segments.tcl): global-route wire length
# per layer, pin-to-gcell wire length per layer, vias per cut, and the capacitance sum.
import re, sys, json
seg = re.compile(r" -> \S+ ([0-9.]+)u layer=(\d+) r=\S+ c=([0-9.eE+-]+)$")
pin = re.compile(r" -> .* \(.*\) ([0-9.]+)u layer=(\d+) r=\S+ via_res=\S+ c=([0-9.eE+-]+)$")
via = re.compile(r" via (\d+)-(\d+) r=")
nets = {}
cur = None
for line in open(sys.argv[1]):
    if not line.startswith("[DEBUG EST-est_rc]"):
        continue
    body = line[19:].rstrip("\n")
    if body.startswith("net "):
        cur = body[4:].replace("\\", "")
        nets[cur] = {"w": {}, "p": {}, "v": {}, "c": 0.0}
        continue
    if body.startswith("pin "):
        continue
    d = nets[cur]
    m = pin.search(body)
    if m:
        l = int(m.group(2))
        d["p"][l] = d["p"].get(l, 0.0) + float(m.group(1))
        d["c"] += float(m.group(3))
        continue
    m = seg.search(body)
    if m:
        l = int(m.group(2))
        d["w"][l] = d["w"].get(l, 0.0) + float(m.group(1))
        d["c"] += float(m.group(3))
        continue
    m = via.search(body)
    if m:
        l = min(int(m.group(1)), int(m.group(2)))
        d["v"][l] = d["v"].get(l, 0) + 1
        continue
    print("unparsed:", body[:200])
json.dump(nets, open(sys.argv[2], "w"))
print(len(nets), "nets")
