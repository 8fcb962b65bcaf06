# Sign-off of the top lpm_top with eight hardened lpm_band. Build paths are listed in doc/constraints.rst.
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_power.toml"]
design = "design.json"

# The partition's abstract and timing views; -D band_views=FOLDER points at others.
[vars]
band_views = "build/lpm_band"

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/lpm_top/final/lpm_top.def"
gds = "build/lpm_top/final/lpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

# Partition, hardened and signed off at its own level
[[macro]]
name = "lpm_band"
lef = "$band_views/lpm_band.lef"
gds = "build/lpm_band/final/lpm_band.gds"
lib = { slow = "$band_views/lpm_band_ss.lib", typical = "$band_views/lpm_band_tt.lib", fast = "$band_views/lpm_band_ff.lib" }
report = "build/signoff/lpm_band/report.json"

# SRAMs inside the partition: the kit's views, our models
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

# Ports that the specification's entries leave open in func
[[timing.port]]
name = ["clk_core", "clk_mgmt", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# The tester reads the chains only in shift, whose budget the locked limits
# give; in func the scan ports keep 10% of their clock's period outside.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, "u_band*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL. Each partition's scan_in pin is fed by the top's part of its chain through a lockup latch, where the RTL ties it to the port; inside the partition, scan_in reaches only the SI pin of the first flop of its chain (through buffers), which the flop selects only with scan_en = 1, so in func the pin is held at 0 in both netlists"

[[allow]]
what = "latch"
names = ["u_band*_scan_lockup"]
reason = "a lockup latch (DLLx1) sits where a scan chain passes from the top's clock tree into a partition's"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits at byte addresses, so reg_addr[1:0] is ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 15"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_if.req_flag_q", "u_regs.ack_flag_q", "u_regs.alive_q"]
reason = "toggle flags of the four-phase handshake and the core's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_if.hold_we_q", "u_mgmt_if.hold_addr_q", "u_mgmt_if.hold_wdata_q"]
reason = "the held request is copied into clk_core only once the request flag has crossed, and is stable until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "the held read data is sampled in clk_mgmt only once the acknowledge flag has crossed, and is stable until the next request"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the reset synchronizer of each clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the tester holds rst_n inactive; it still reaches only the two reset synchronizers"

# The bump feed points are generated from the floorplan and committed
[[rebuilt]]
committed = "signoff/lpm_top_power.toml"
built = "build/lpm_top/power_sources.toml"

# The slow corner's insertion at the port registers, measured on the routed top
[[rebuilt]]
committed = "constraints/lpm_top_insertion.tcl"
built = "build/lpm_top/final/insertion.tcl"

# Faults of the own checks
# Each damages a copy of a built file (scripts in tests/faults/) or the RTL,
# and the own check, run on the copy, must fail. A report's "says" is the
# pending gate's line, or the figure's limit with FAIL where no gate runs.
# The summed IR drop reads the copies that make ir-keep takes of the
# sign-off runs' voltages, which a copy of the project leaves out otherwise.
[[fault]]
name = "flat_clock_partition_late"
build = "python3 tests/faults/shift_arrivals.py build/flat/clock/arrivals_ss.tsv --level u_band3 --ps 120"
command = "make flat-clock -o build/flat/clock/arrivals_ss.tsv -o build/flat/clock/arrivals_ff.tsv"
says = " 100 FAIL"                 # flat_skew_ps over 100 ps
needs = ["build/flat/clock/arrivals_ss.tsv", "build/flat/clock/arrivals_ff.tsv"]

[[fault]]
name = "channels_partition_moved"
build = "python3 tests/faults/move_instance.py build/lpm_top/final/lpm_top.def --instance u_band2 --dx 3"
command = "make report-channels"
says = "pending_gate: channel_width_um missed, NOT PENDING"
needs = ["build/lpm_top/final/lpm_top.def"]

[[fault]]
name = "hold_buffers_tripled"
build = "python3 tests/faults/add_hold_buffers.py build/lpm_band/final/lpm_band.def --copies 2"
command = "make report-hold"
says = "pending_gate: band_hold_buffer_area_pct missed, NOT PENDING"
needs = ["build/lpm_band/final/lpm_band.def", "build/lpm_top/final/lpm_top.def"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/swap_to_slvt.py build/lpm_top/final/lpm_top.def"
command = "make report-slvt"
says = "pending_gate: top_slvt_share_pct missed, NOT PENDING"
needs = ["build/lpm_band/final/lpm_band.def", "build/lpm_top/final/lpm_top.def"]

[[fault]]
name = "cells_without_full_adders"
build = "python3 tests/faults/split_full_adders.py build/lpm_band/synth.v"
command = "make report-cells"
says = "pending_gate: band_cells missed, NOT PENDING"
needs = ["build/lpm_band/synth.v", "build/lpm_top/synth/lpm_top.v",
         "build/lpm_band/final/lpm_band.def", "build/lpm_top/final/lpm_top.def"]

[[fault]]
name = "ir_top_supply_low"
build = "python3 tests/faults/lower_top_supply.py build/flat/ir/lpm_top/VDD.voltage.csv --instance u_band3 --mv 15"
command = "make ir-sum"
says = "pending_gate: ir_sum_VDD_pct missed, NOT PENDING"
needs = ["build/flat/ir/lpm_top/VDD.voltage.csv", "build/flat/ir/lpm_top/VDD.log",
         "build/flat/ir/lpm_top/VSS.voltage.csv", "build/flat/ir/lpm_top/VSS.log",
         "build/flat/ir/lpm_band/VDD.voltage.csv", "build/flat/ir/lpm_band/VDD.log",
         "build/flat/ir/lpm_band/VSS.voltage.csv", "build/flat/ir/lpm_band/VSS.log"]

# The flat timing's func session at SS reads both levels' netlists and slow
# corner extraction; RVT cells where the repair chose LVT and SLVT leave
# the top's paths slower than the period allows.
[[fault]]
name = "flat_timing_slow_cells"
build = "python3 tests/faults/slow_cells.py build/lpm_top/final/lpm_top.v"
command = "make flat-timing FLAT_SESSIONS=func_ss"
says = "pending_gate: flat_setup_slack_ps missed, NOT PENDING"
needs = ["build/lpm_band/final/lpm_band.v", "build/lpm_band/final/lpm_band_ss.spef",
         "build/lpm_top/final/lpm_top.v", "build/lpm_top/final/lpm_top_ss.spef"]

[[fault]]
patch = "tests/faults/xbar_seven_cycles.patch"
fails = "bench"

# The hand-off views and constraints of the top, committed under handoff/
# (make handoff-commit), as make handoff-text-top copies them from the views
# that views-top writes and from constraints/
[[rebuilt]]
committed = "handoff/lpm_top.lef"
built = "build/handoff/lpm_top.lef"

[[rebuilt]]
committed = "handoff/lpm_top_func_ss.lib"
built = "build/handoff/lpm_top_func_ss.lib"

[[rebuilt]]
committed = "handoff/lpm_top_func_ff.lib"
built = "build/handoff/lpm_top_func_ff.lib"

[[rebuilt]]
committed = "handoff/lpm_top_shift_ss.lib"
built = "build/handoff/lpm_top_shift_ss.lib"

[[rebuilt]]
committed = "handoff/lpm_top_shift_ff.lib"
built = "build/handoff/lpm_top_shift_ff.lib"

[[rebuilt]]
committed = "handoff/lpm_top.sdc"
built = "build/handoff/lpm_top.sdc"

[[rebuilt]]
committed = "handoff/lpm_top_shift.sdc"
built = "build/handoff/lpm_top_shift.sdc"

[[rebuilt]]
committed = "handoff/lpm_top_insertion.tcl"
built = "build/handoff/lpm_top_insertion.tcl"
