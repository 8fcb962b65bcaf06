# Before the clock tree of lpm_band: placement blockages released, clock wires on M5 for estimates, SRAM clock gates off the clock

source [file join [file dirname [info script]] .. common sram_clock.tcl]
source [file join [file dirname [info script]] .. common macro_util.tcl]

# The SRAMs' halos and hold-buffer strips kept logic out of placement; hold
# repair after the tree places its buffers in the strips.
macro_release_blockages

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead of
# the flops. The SRAMs' clock gates are left out of the build and hung on
# the register tree after it.
set ::lpm_sram_clock_gates [sram_clock_disconnect]
