# The unit at the 1 GHz speed grade: release 1.2's base sources with the grade's patches, laid out
# anew on the base floorplan
include = ["signoff/vfpu_1ghz.limits.toml", "signoff/vfpu_1ghz.power.toml"]
design = "designs/vfpu_1ghz.json"

# where the slice's views are read from
[vars]
slice_views = "build/pnr/1ghz/vfpu_slice"

[files]
synth = "build/r13/synth/vfpu/netlist.v"
def = "build/pnr/1ghz/vfpu/6_final.def"
gds = "build/pnr/1ghz/vfpu/6_final.gds"

# A drop-in for the DSP top: the outline, pins and pin order of the rebuilt 1.2 top, which are those
# of the 1.0 record
[frozen]
start = "build/pnr/r12/vfpu/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the 1 GHz part replaces the 850 MHz part in the DSP top, so its footprint and pins stay"

[[mode]]
name = "func"
sdc = ["constraints/vfpu_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfpu_1ghz.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["build/r13/src/tb/models/fakeregfile_64x64.v"]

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
output_ns = [0.0, 0.100]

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
hold = { scan_en = 0, "vfpu_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout after the floorplan; the chains enter the slices at their scan_in pins, which the RTL ties to 0 and which the slice reads only with scan_en at 1 (the slice's own equiv holds scan_en at 0)"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan chain ends in a lockup latch, so the next chain can take its last bit on the following edge"

[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]"]
reason = "op_data[43:0] are reserved for the front end and ignored (Interface of kenilworth-vfpu, section Decoded op); every other bit is read"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside resets, each through a three-flop synchronizer of its own domain"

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
