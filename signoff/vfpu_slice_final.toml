# Final revision of the slice: the base's settings on the patched copy of the sources
include = "signoff/vfpu_slice.limits.toml"
design = "designs/vfpu_slice_final.json"

[files]
synth = "build/final/synth/vfpu_slice/netlist.v"
def = "build/pnr/final/vfpu_slice/6_final.def"
gds = "build/pnr/final/vfpu_slice/6_final.gds"

# Outline, pins and their order are the base slice's; the register files' places are compared
# with the base's by make final-check-floorplan
[frozen]
start = "build/pnr/vfpu_slice/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the final revision keeps the base slice's outline and pins, so the top's floorplan stands"

[[mode]]
name = "func"
sdc = ["constraints/vfpu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfpu_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

# Port budgets of the slice, shared out from the top's floorplan
[[timing.port]]
name = ["iss_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["replay", "full"]
modes = ["func"]
output_ns = [0.0, 0.950]

[[timing.port]]
name = ["rpt_*", "sto_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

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

# The slice on its own ports, through resets of its own and with ops in each lane. Its checks on
# the lanes' gated clocks reach inside the slice, so only the fault's command builds them.
[[extra_bench]]
top = "vfpu_slice_tb"
files = ["build/final/src/tb/vfpu_slice_tb.sv"]
plusargs = ["+test=reset +seed=1", "+test=gating +seed=2"]

[[fault]]
patch = "tests/faults/final_lane_e2_data_gate_open.patch"
build = "make final-src"
command = "make final-slice-bench"
says = "BENCH FAIL"
