# Sign-off of the partition lpm_band. Build paths are listed in doc/constraints.rst.
include = "signoff/lpm_band.limits.toml"
design = "designs/lpm_band.json"

[files]
synth = "build/lpm_band/synth.v"
def = "build/lpm_band/final/lpm_band.def"
gds = "build/lpm_band/final/lpm_band.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_band.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_band_shift.sdc"]

# SRAMs: the kit's views, our models
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# Port budgets: the top's share of the period (doc/constraints.rst). The -min
# of -35 ps is the hold margin for the tree that the levels do not share.
# The -max are the shares of clk_core's 0.800 ns, written in ns: an entry
# cannot take the share (input_pct, output_pct) beside the hold bound in ns.
[[timing.port]]
name = ["clk_core"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bc_*", "xi_*", "sq_go", "sq_round*", "sq_half", "rst_n"]
modes = ["func"]
input_ns = [-0.035, 0.320]         # 40% of the period
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ro_en", "ro_addr*"]
modes = ["func"]
input_ns = [-0.035, 0.400]         # 50% of the period
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["xo_*", "ro_valid", "ro_data*"]
modes = ["func"]
output_ns = [-0.035, 0.520]        # 65% of the period
load_ff = 10

[[timing.port]]
name = ["sq_done", "sq_err"]
modes = ["func"]
output_ns = [-0.035, 0.480]        # 60% of the period
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.035, 3.0]
output_ns = [-0.035, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chain is stitched after global placement; scan_out is tied low in the RTL"

# Faults of the own checks
# The partition's core grown by 36 rows (9.72 um) with the same cells, in a
# copy of its final DEF (tests/faults/grow_core.py).
[[fault]]
name = "utilization_core_grown"
build = "python3 tests/faults/grow_core.py build/lpm_band/final/lpm_band.def --rows 36"
command = "make report-utilization"
says = "pending_gate: band_utilization_pct missed, NOT PENDING"
needs = ["build/lpm_band/final/lpm_band.def"]

# The hand-off views and constraints of the partition, committed under
# handoff/ (make handoff-commit), as make handoff-text-band copies them from
# the views that views-band writes and from constraints/
[[rebuilt]]
committed = "handoff/lpm_band.lef"
built = "build/handoff/lpm_band.lef"

[[rebuilt]]
committed = "handoff/lpm_band_ss.lib"
built = "build/handoff/lpm_band_ss.lib"

[[rebuilt]]
committed = "handoff/lpm_band_tt.lib"
built = "build/handoff/lpm_band_tt.lib"

[[rebuilt]]
committed = "handoff/lpm_band_ff.lib"
built = "build/handoff/lpm_band_ff.lib"

[[rebuilt]]
committed = "handoff/lpm_band.sdc"
built = "build/handoff/lpm_band.sdc"

[[rebuilt]]
committed = "handoff/lpm_band_shift.sdc"
built = "build/handoff/lpm_band_shift.sdc"
