# Cessnock-LPM top lpm_top: limits from the requirements (Cessnock-LPM requirements).
# Locked. The DSP-facing budgets count from the mean clock arrival at the registers.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the estimate of 16,000 cells at the top

[limits]
ir_drop_pct = 2                    # static IR drop, 2% per rail

[routing]
top_layer = "M7"                   # top signals M1 to M7
top_supply_layer = "M9"            # M8 and M9 for power

[timing]
max_delay_ns = 0.800               # longest bound on a crossing or an asynchronous input: one core period

[[timing.clock]]
name = "clk_core"                  # speed grade 1.25 GHz (160 GS/s over 128 samples a cycle; the base grade is
modes = ["func"]                   # 1.171875 GHz, 0.853333 ns), SS 0.63 V 100 C, 5% OCV
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]    # hold 10 ps, setup 25 ps

[[timing.clock]]
name = "clk_mgmt"                  # management clock 200 MHz, asynchronous to the core
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"                         # scan shift at 100 MHz, both clocks
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "ig_*"                      # ingress: input delay 340 ps; ready: output delay 385 ps
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "snap_req"                  # snapshot request: output delay 385 ps
modes = ["func"]
output_ns = [0.0, 0.385]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"                     # register port: 2.5 ns input and output delay
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                         # scan shift: every port at 30% of the 10 ns shift period
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_snapshot_cycles"   # throughput: a snapshot is reduced in at most 38,000 cycles
max = 38000

[[goal]]
figure = "die_area_um2"            # the partitions' 54% outline (at most 11,250 um2, about 111.6 x 100.8 um), four across with
max = 118000                       # channels of at most 12 um, two high about the spine: about 117,600 um2 with a 40.5 um spine

[[goal]]
figure = "power_mw"                # power recovery: at most 232 mW, eight partitions at their own run's power included;
max = 232.0                        # 331.4 mW on the top of release 1.2 and 1.3
