# dmt: sign-off configuration that follows the implementation
include = "signoff/dmt.limits.toml"
design = "design.json"

[files]
synth = "build/dmt/synth.v"
def = "build/dmt/final.def"
gds = "build/dmt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.flushing"]
reason = "request lines of the TARGET handshake, into u_ring.u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
reason = "TARGET held from request to acknowledge; the core copy is clock-gated by the synchronized request"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.flush_acknowledge", "u_ring.loaded", "u_ring.status"]
reason = "acknowledges, the loaded level and the sticky STATUS bits, into u_ring.u_ring_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through u_ring_reset"

# scan shift
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "chain 1 passes from ring_clk to clk through a lockup latch; both clocks come from the tester in phase"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 1 passes from the ring clock to the core clock"

# Feed points stand for the cluster grid above the block: one on every fourth
# M9 strap of each net (43.2 um apart) and every 40 um along it, over the core
# of the first synthesis (about 232 by 145 um).
[power]
sources.VDD = [
  ["M9", 5.46, 20.0], ["M9", 48.66, 20.0], ["M9", 91.86, 20.0], ["M9", 135.06, 20.0], ["M9", 178.26, 20.0], ["M9", 221.46, 20.0],
  ["M9", 5.46, 60.0], ["M9", 48.66, 60.0], ["M9", 91.86, 60.0], ["M9", 135.06, 60.0], ["M9", 178.26, 60.0], ["M9", 221.46, 60.0],
  ["M9", 5.46, 100.0], ["M9", 48.66, 100.0], ["M9", 91.86, 100.0], ["M9", 135.06, 100.0], ["M9", 178.26, 100.0], ["M9", 221.46, 100.0],
  ["M9", 5.46, 140.0], ["M9", 48.66, 140.0], ["M9", 91.86, 140.0], ["M9", 135.06, 140.0], ["M9", 178.26, 140.0], ["M9", 221.46, 140.0],
]
sources.VSS = [
  ["M9", 10.86, 20.0], ["M9", 54.06, 20.0], ["M9", 97.26, 20.0], ["M9", 140.46, 20.0], ["M9", 183.66, 20.0], ["M9", 226.86, 20.0],
  ["M9", 10.86, 60.0], ["M9", 54.06, 60.0], ["M9", 97.26, 60.0], ["M9", 140.46, 60.0], ["M9", 183.66, 60.0], ["M9", 226.86, 60.0],
  ["M9", 10.86, 100.0], ["M9", 54.06, 100.0], ["M9", 97.26, 100.0], ["M9", 140.46, 100.0], ["M9", 183.66, 100.0], ["M9", 226.86, 100.0],
  ["M9", 10.86, 140.0], ["M9", 54.06, 140.0], ["M9", 97.26, 140.0], ["M9", 140.46, 140.0], ["M9", 183.66, 140.0], ["M9", 226.86, 140.0],
]
