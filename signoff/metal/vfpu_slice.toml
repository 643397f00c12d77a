# Trial metal-only change on a copy of the routed vfpu_slice: its frozen, equiv and timing checks
include = "signoff/vfpu_slice.limits.toml"
design = "designs/vfpu_slice.json"

[files]
synth = "build/synth/vfpu_slice/netlist.v"
def = "build/metal_trial/vfpu_slice/metal_trial.def"

[frozen]
start = "build/pnr/vfpu_slice/6_final.def"
keep = ["base_layers", "clock_tree"]
reason = "a metal-only change keeps every cell of the base layers in place and the clock tree as built"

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
