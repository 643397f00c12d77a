include = ["signoff/vfpu.limits.toml", "signoff/vfpu.power.toml"]
design = "designs/vfpu.json"

# where the slice's views are read from
[vars]
slice_views = "build/pnr/vfpu_slice"

[files]
synth = "build/synth/vfpu/netlist.v"
def = "build/pnr/vfpu/6_final.def"
gds = "build/pnr/vfpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfpu.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "vfpu_slice"
lef = "$slice_views/vfpu_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/vfpu_slice_slow.lib", typical = "$slice_views/vfpu_slice_typical.lib", fast = "$slice_views/vfpu_slice_fast.lib" }

# Test ports, which the specification leaves to us
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout after the floorplan"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch, so the next chain can take its last bit on the following edge"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside resets, each through a three-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "test mode takes the resets around their synchronizers, straight from the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_target.req"]
reason = "ring request level into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.ack", "u_core_reset.stage3"]
reason = "core acknowledge level, and the core's own reset, back into the ring target"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.req_addr", "u_ring_target.req_wdata", "u_ring_target.req_write", "u_config_regs.rdata"]
reason = "address, data and direction are held from the request until the acknowledge has been seen"
