# dmt: implementation settings shared by every configuration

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

# Feed points stand for the cluster grid above the block: one on every
# fourth M9 strap of each net (21.6 um apart) and every 21.6 um along it.
[power]
sources.VDD = [
  ["M9", 5.46, 10.8], ["M9", 27.06, 10.8], ["M9", 48.66, 10.8], ["M9", 70.26, 10.8], ["M9", 91.86, 10.8], ["M9", 113.46, 10.8], ["M9", 135.06, 10.8], ["M9", 156.66, 10.8], ["M9", 178.26, 10.8], ["M9", 199.86, 10.8],
  ["M9", 5.46, 32.4], ["M9", 27.06, 32.4], ["M9", 48.66, 32.4], ["M9", 70.26, 32.4], ["M9", 91.86, 32.4], ["M9", 113.46, 32.4], ["M9", 135.06, 32.4], ["M9", 156.66, 32.4], ["M9", 178.26, 32.4], ["M9", 199.86, 32.4],
  ["M9", 5.46, 54.0], ["M9", 27.06, 54.0], ["M9", 48.66, 54.0], ["M9", 70.26, 54.0], ["M9", 91.86, 54.0], ["M9", 113.46, 54.0], ["M9", 135.06, 54.0], ["M9", 156.66, 54.0], ["M9", 178.26, 54.0], ["M9", 199.86, 54.0],
  ["M9", 5.46, 75.6], ["M9", 27.06, 75.6], ["M9", 48.66, 75.6], ["M9", 70.26, 75.6], ["M9", 91.86, 75.6], ["M9", 113.46, 75.6], ["M9", 135.06, 75.6], ["M9", 156.66, 75.6], ["M9", 178.26, 75.6], ["M9", 199.86, 75.6],
  ["M9", 5.46, 97.2], ["M9", 27.06, 97.2], ["M9", 48.66, 97.2], ["M9", 70.26, 97.2], ["M9", 91.86, 97.2], ["M9", 113.46, 97.2], ["M9", 135.06, 97.2], ["M9", 156.66, 97.2], ["M9", 178.26, 97.2], ["M9", 199.86, 97.2],
  ["M9", 5.46, 118.8], ["M9", 27.06, 118.8], ["M9", 48.66, 118.8], ["M9", 70.26, 118.8], ["M9", 91.86, 118.8], ["M9", 113.46, 118.8], ["M9", 135.06, 118.8], ["M9", 156.66, 118.8], ["M9", 178.26, 118.8], ["M9", 199.86, 118.8],
]
sources.VSS = [
  ["M9", 8.16, 10.8], ["M9", 29.76, 10.8], ["M9", 51.36, 10.8], ["M9", 72.96, 10.8], ["M9", 94.56, 10.8], ["M9", 116.16, 10.8], ["M9", 137.76, 10.8], ["M9", 159.36, 10.8], ["M9", 180.96, 10.8], ["M9", 202.56, 10.8],
  ["M9", 8.16, 32.4], ["M9", 29.76, 32.4], ["M9", 51.36, 32.4], ["M9", 72.96, 32.4], ["M9", 94.56, 32.4], ["M9", 116.16, 32.4], ["M9", 137.76, 32.4], ["M9", 159.36, 32.4], ["M9", 180.96, 32.4], ["M9", 202.56, 32.4],
  ["M9", 8.16, 54.0], ["M9", 29.76, 54.0], ["M9", 51.36, 54.0], ["M9", 72.96, 54.0], ["M9", 94.56, 54.0], ["M9", 116.16, 54.0], ["M9", 137.76, 54.0], ["M9", 159.36, 54.0], ["M9", 180.96, 54.0], ["M9", 202.56, 54.0],
  ["M9", 8.16, 75.6], ["M9", 29.76, 75.6], ["M9", 51.36, 75.6], ["M9", 72.96, 75.6], ["M9", 94.56, 75.6], ["M9", 116.16, 75.6], ["M9", 137.76, 75.6], ["M9", 159.36, 75.6], ["M9", 180.96, 75.6], ["M9", 202.56, 75.6],
  ["M9", 8.16, 97.2], ["M9", 29.76, 97.2], ["M9", 51.36, 97.2], ["M9", 72.96, 97.2], ["M9", 94.56, 97.2], ["M9", 116.16, 97.2], ["M9", 137.76, 97.2], ["M9", 159.36, 97.2], ["M9", 180.96, 97.2], ["M9", 202.56, 97.2],
  ["M9", 8.16, 118.8], ["M9", 29.76, 118.8], ["M9", 51.36, 118.8], ["M9", 72.96, 118.8], ["M9", 94.56, 118.8], ["M9", 116.16, 118.8], ["M9", 137.76, 118.8], ["M9", 159.36, 118.8], ["M9", 180.96, 118.8], ["M9", 202.56, 118.8],
]

# coverage
[[coverage.exclude]]
module = "dmt_decoder"
text = ["(d_off + d_take == 3'd5)"]
reason = "a lower-row read that does not end its segment takes the rest of the word (d_take = 5 - d_off), so the offset always reaches 5 there and the arms that keep the word cannot be taken"
