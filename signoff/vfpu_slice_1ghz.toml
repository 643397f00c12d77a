# The slice at the 1 GHz speed grade: release 1.2's base sources with the grade's patches, laid out anew
include = "signoff/vfpu_slice_1ghz.limits.toml"
design = "designs/vfpu_slice_1ghz.json"

[files]
synth = "build/r13/synth/vfpu_slice/netlist.v"
def = "build/pnr/1ghz/vfpu_slice/6_final.def"
gds = "build/pnr/1ghz/vfpu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfpu_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfpu_slice_1ghz.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["build/r13/src/tb/models/fakeregfile_64x64.v"]

# Port budgets of the slice at 1.000 ns, shared out again from the top's floorplan
[[timing.port]]
name = ["iss_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["replay", "full"]
modes = ["func"]
output_ns = [0.0, 0.774]

[[timing.port]]
name = ["rpt_*", "sto_*"]
modes = ["func"]
output_ns = [0.0, 0.630]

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
files = ["build/r13/src/tb/vfpu_slice_tb.sv"]
plusargs = ["+test=reset +seed=1", "+test=gating +seed=2"]

[[fault]]
patch = "tests/faults/slice_store_valid_without_reset.patch"
build = "make r13-src"
command = "make r13-slice-bench"
says = "BENCH FAIL"
