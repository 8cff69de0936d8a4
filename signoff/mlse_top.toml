# Sign-off configuration of the top, mlse_top, with its sixteen hardened tiles
# and eight register-file banks. The limits come from the specification, in the
# included file; this file follows the implementation.
include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"

# sixteen tiles flat: every tool gets four times its usual time
patience = 4

[files]
synth = "build/mlse_top/1_synth.v"
odb = "build/mlse_top/6_final.odb"
gds = "build/mlse_top/6_final.gds"

[[mode]]
name = "func"
sdc = "constraints/mlse_top.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/mlse_top.shift.sdc"

# The bank: the kit's register file, simulated by the project's own model,
# written from the macro's pins.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The tile, hardened once and placed sixteen times; its views come from its
# own routed run.
[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/views/mlse_tile.lef"
gds = "build/mlse_tile/6_final.gds"
lib = { slow = "build/mlse_tile/views/mlse_tile_slow.lib", typical = "build/mlse_tile/views/mlse_tile_typical.lib", fast = "build/mlse_tile/views/mlse_tile_fast.lib" }

# port budgets that the specification's limits leave to the implementation:
# the scan ports shift on their chain's clock, and in shift mode the data
# ports keep their functional budgets
[[timing.port]]
name = "scan_in[205]"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[205]"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# scan flops are swapped in at the floorplan and stitched at placement, so the
# netlists are compared with the shift enable held off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "ring.u_acknowledge_sync.d", "ring.u_report_sync.d"]
to = ["table_config.u_request_sync.stage1", "ring.u_acknowledge_sync.stage1", "ring.u_report_sync.stage1"]
reason = "update request, acknowledge and count report, each a single register bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring.reset_released"]
to = ["table_config.u_request_sync.stage1"]
reason = "the ring's synchronized reset masks the update request, so a ring reset withdraws it from A2 on; it only ever clears the request, and a glitch of the mask reaches the compute side as at most one cycle, shorter than the two cycles a take needs"

[[crossing]]
scheme = "qualified"
from = ["ring.g_pair[*].ref_pair"]
to = ["cfg_ref"]
gated_by = ["table_config.u_request_sync.stage1"]
reason = "cfg_ref loads only on a take of the synchronized request; the ring takes no pair write while the request is up and until it has seen the acknowledge fall, and after a ring reset, which withdraws the request and lets writes in at once, only the clock bound of the integration notes keeps the last possible take ahead of the first write"

[[crossing]]
scheme = "qualified"
from = ["cfg_window", "ring.update_count"]
to = ["ring.window_copy", "ring.count_copy"]
gated_by = ["ring.u_acknowledge_sync.stage1", "ring.u_report_sync.stage1"]
reason = "window and count change only at a take, as the acknowledge rises, or at a count clear, as the report rises; each is then held for at least 16 compute cycles while the copies load on the synchronized acknowledge or report, so the last copy is of the held value"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.stage1"]
modes = ["func"]
reason = "asserted asynchronously and released through its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring.u_reset_sync.stage1", "table_config.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "asserted asynchronously and released through its two-stage synchronizer on ring_clk; a second two-stage synchronizer on clk tells the compute domain whether the ring reset acts as a compute reset ends"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["reset_sync.stage1", "ring.u_reset_sync.stage1", "table_config.u_ring_reset_sync.stage1"]
modes = ["shift"]
reason = "the reset synchronizers are plain flops outside the chains with no bypass, so shift keeps the functional reset path"
