# Sign-off of an ECO variant of the top lpm_top (mk/eco.mk): the same locked
# limits, the variant's final views with the base partition, and what the
# change must keep of its start. -D eco=NAME names the variant, -D start=DEF
# its start, -D synth=V its reference netlist.
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_power.toml"]
design = "design.json"

# The partition's abstract and timing views; -D band_views=FOLDER points at others.
[vars]
band_views = "build/lpm_band"
eco = "none"
start = "build/lpm_top/final/lpm_top.def"
synth = "build/lpm_top/synth/lpm_top.v"

# The reference netlist: the base's, or for a functional change the
# patched copy's (-D synth, make eco-synth-band or eco-synth-top).
[files]
synth = "$synth"
def = "build/lpm_top/eco/$eco/lpm_top.def"
gds = "build/lpm_top/eco/$eco/lpm_top.gds"

[frozen]
start = "$start"
keep = ["logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on spares placed in the base: the base layers, the cells and their places, the pins and the outline stay; only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may differ in the logic"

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

