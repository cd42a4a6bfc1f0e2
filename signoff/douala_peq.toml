# ----------------------------------------------------------------------------
# douala_peq.toml  Sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/douala_peq.limits.toml"
design  = "design.json"
# The bench's busy run counts 4,096 kept bursts, about 1.5 million cycles,
# which on the final netlist took 16 minutes or more in gate simulation,
# against a time-out of 20, so every time-out is doubled.
patience = 2

[files]
synth = "build/flow/synth.v"
def   = "build/flow/$layout.def"
gds   = "build/flow/douala_peq.gds"

# The placed database serves CI's early run, and the database after the ECO
# round the full sign-off.
[vars]
layout = "eco"
power_corner = "typ_1p20V_25C"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The ten TopMetal2 taps of the power grid are the only feeds, as
# flow/pdn.tcl places them. The full run takes power at the typical corner,
# and make ir-em-report runs every corner through power_corner.
[power]
mode = "func"
corner = "$power_corner"
workload = "test=sustained"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 338.47, 1977.18], ["TopMetal2", 1015.20, 1977.18], ["TopMetal2", 1691.93, 1977.18], ["TopMetal2", 3035.80, 261.37], ["TopMetal2", 3035.80, 764.11]]
sources.VSS = [["TopMetal2", 338.47, 2000.96], ["TopMetal2", 1015.20, 2000.96], ["TopMetal2", 1691.93, 2000.96], ["TopMetal2", 3035.80, 241.37], ["TopMetal2", 3035.80, 744.11]]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_toggle_q", "u_regs.port_ready_q", "u_regs.core_ready_q", "u_regs.done_toggle_q"]
reason = "request and done toggles and the ready flags of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_wdata_q", "u_regs.read_hold_q"]
reason = "command and read data held stable and taken only after a synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets released through peq_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets as ordinary inputs"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# BIST must report the symbol buffer when its port B read data has a stuck
# bit. The bench defines the buffer macro itself, and sign-off then leaves the
# kit's model out of that bench alone.
# The bench is the Makefile's copy that takes ID version 3.
[[extra_bench]]
top      = "bist_port_b_tb"
files    = ["tests/bist_fault/sram_2p256x32_stuck.sv", "build/bench/bist_port_b_tb.sv"]
plusargs = ["+test=bist_port_b"]

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault puts back one of release 1.5's faults in a copy of the RTL, and
# the bench run that holds its cases must fail.
[[fault]]
name  = "held_symbol_decided_at_release"
build = "sed -i 's/end else if (held_valid_q \\&\\& set_done \\&\\& set_done_tag/end else if (held_valid_q \\&\\& !stopped_q \\&\\& set_done \\&\\& set_done_tag/' rtl/peq_capture.sv"
fails = "bench:run/test=busy"

[[fault]]
name  = "store_shut_while_draining"
build = "sed -i 's/assign regs_store_shut = reset_init_q/assign regs_store_shut = (maint_state_q != MAINT_IDLE) | init_pending_q | bist_pending_q | reset_init_q/' rtl/peq_sequencer.sv"
fails = "bench:run/test=store_access"

[[fault]]
name  = "handoff_waits_for_next_sender"
build = "sed -i 's/repeat_due <= first_waiting \\& ~maint_quiet \\& ~symbol_ready \\& ~repeat_due;/repeat_due <= 1'\"'\"'b0;/' rtl/peq_lane.sv"
fails = "bench:run/test=lanes"

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["sym_data[0]", "sym_data[1]", "sym_data[2]", "sym_data[3]", "sym_data[4]", "sym_data[16]", "sym_data[17]", "sym_data[18]", "sym_data[19]", "sym_data[20]"]
reason = "the capture rounds each 16-bit symbol part to 10 bits by adding 32 and dropping the six low bits, so bits 4 to 0 of I and Q never change a result"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The committed hand-off views equal those that make views and make
# grid-report build from the final database.
[[rebuilt]]
committed = "views/douala_peq.lef"
built     = "build/views/douala_peq.lef"

[[rebuilt]]
committed = "views/douala_peq_slow_1p08V_125C.lib"
built     = "build/views/douala_peq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/douala_peq_typ_1p20V_25C.lib"
built     = "build/views/douala_peq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/douala_peq_fast_1p32V_m40C.lib"
built     = "build/views/douala_peq_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/douala_peq_pins.rst"
built     = "build/views/douala_peq_pins.rst"

[[rebuilt]]
committed = "views/douala_peq_grid.rst"
built     = "build/views/douala_peq_grid.rst"

[[rebuilt]]
committed = "views/douala_peq_spares.rst"
built     = "build/views/douala_peq_spares.rst"
