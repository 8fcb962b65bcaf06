# Cessnock-LPM partition lpm_band: limits from the requirements (Cessnock-LPM requirements).
# Locked. Port budgets of the partition are the project's own (they follow the top's split).
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the estimate of 25,000 cells a partition

[limits]
ir_drop_pct = 2                    # static IR drop, 2% per rail

[routing]
top_layer = "M6"                   # partitions use M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram7_128x64 = 2.0, fakeregfile_128x64 = 3.0 }   # IR analysis: 2 mW single-port, 3 mW 1R1W

[[timing.clock]]
name = "clk_core"                  # speed grade 1.25 GHz (160 GS/s over 128 samples a cycle; the base grade is
modes = ["func"]                   # 1.171875 GHz, 0.853333 ns), SS 0.63 V 100 C, 5% OCV
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]    # hold 10 ps, setup 25 ps

[[timing.clock]]
name = "clk_core"                  # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"            # outline at 54% utilization: 5,580 um2 of placed cells (tree, repair and taps in) and SRAMs
max = 11250                        # on the first signed-off layout, / 0.54 = 10,334 um2 of core, plus its 2.16 um margin

[[goal]]
figure = "power_mw"                # power recovery: at most 28.0 mW on the bench's workload at TT, the fixed 10 mW of the
max = 28.0                         # SRAMs (power.macro_mw) included; 40.6 mW on the partition of release 1.2 and 1.3
