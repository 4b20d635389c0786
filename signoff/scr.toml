include = "signoff/scr.limits.toml"
design = "design.json"

[vars]
layout = "6_final"

[files]
synth = "build/scr/1_synth.v"
odb = "build/scr/$layout.odb"
gds = "build/scr/$layout.gds"

# power of the workload run at the typical corner, 10% below release 1.0.1's 54.7 mW
[[goal]]
figure = "power_mw"
max = 49.2

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/scr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scr_shift.sdc"]

# clocks, resets and test controls: driven like the other ports
[[timing.port]]
name = "clk*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

# scan chains, half the chain clock's period for the tester at each end
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 25.0]
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.57]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.57]
load_ff = 15

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 15

# functional ports while shifting: their function budgets, the ring's at half the shift period
[[timing.port]]
name = "ch_*"
modes = ["shift"]
input_ns = [0.0, 4.64]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sw_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 15

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched by location after placement"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_flag", "u_ring.status_ready"]
reason = "toggle flag of the control shadow and ready level of the status receiver, each through scr_sync into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "the control shadow is held while its flag crosses, and the core loads it through a clock gate enabled by the synchronized flag"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_flag", "u_ring.control_ready"]
reason = "toggle flag of the status register and ready level of the control receiver, each through scr_sync into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_word"]
reason = "the status register is held while its flag crosses, and the ring side loads it through a clock gate enabled by the synchronized flag"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through scr_reset_sync in its own domain, and the other domain sees it through scr_reset_seen, a catch flop that the raw reset clears and two stages on that domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every flop's reset directly and holds it inactive while shifting"

# hand-off views, equal to those that make views writes from the final database
[[rebuilt]]
committed = "views/scr.lef"
built = "build/scr/views/scr.lef"

[[rebuilt]]
committed = "views/scr_*.lib"
built = "build/scr/views/scr_*.lib"

[[rebuilt]]
committed = "views/scr_*.sdc"
built = "build/scr/views/scr_*.sdc"

# the manifest of the hand-off set and the stage digests of its database, so that a build hands out the
# committed views only where it has rebuilt that database byte for byte
[[rebuilt]]
committed = "views/scr.sha256"
built = "build/scr/views/scr.sha256"

[[rebuilt]]
committed = "views/scr.digests.tsv"
built = "build/scr/views/scr.digests.tsv"
