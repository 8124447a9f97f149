# Rajah-FHA sign-off configuration

include = ["signoff/rajah_fha.limits.toml", "signoff/bumps/copy$copy.toml"]
design = "design.json"

# The level has about 175,000 cells after the clock tree, so every tool
# gets four times its usual time.
patience = 4

# The copy whose bump offset the IR-drop check uses (0 to 3, west to east);
# run the others with -D copy=N.
[vars]
copy = "2"

[files]
synth = "build/rajah_fha/1_synth.v"
odb = "build/rajah_fha/6_final.odb"
gds = "build/rajah_fha/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# The kit's model of this regfile has other port names than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan
# Chain 15 holds the ring_clk flops and the other chains the core_clk
# flops, so in functional mode each scan port takes its domain's budget.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "the core reset pin is asynchronous and enters through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage1"]
reason = "the ring reset pin is asynchronous and enters through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.core_rst_crossing"]
reason = "the core's reset state reaches the ring only through a two-stage synchronizer, for status bit 1"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_commit_crossing.request", "u_control.u_commit_crossing.acknowledge", "u_control.u_commit_crossing.core_busy"]
reason = "commit handshake: request to the core, acknowledge and busy back to the ring, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_commit_crossing.held_data", "u_control.u_commit_crossing.held_code"]
reason = "the held group loads only while no commit is busy, and the core reads it only while the synchronized request is present"

[[crossing]]
scheme = "other"
from = ["u_control.u_counters.snapshot"]
to = ["u_control.u_ring_node.ring_out_data"]
reason = "the snapshot loads only under a snapshot commit, and software reads it over the ring only after status bit 0 shows that commit complete (interface specification, Commits)"

# The committed feed points must equal those written from the final grid
[[rebuilt]]
committed = "signoff/bumps/copy*.toml"
built = "build/rajah_fha/bumps/copy*.toml"

# power
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
