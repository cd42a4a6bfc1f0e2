# ----------------------------------------------------------------------------
# douala_peq_eco1.toml  ECO 1 sign-off configuration of the block
# ----------------------------------------------------------------------------
include = ["signoff/douala_peq_eco1.limits.toml", "signoff/douala_peq_eco1.frozen.toml"]
design  = "eco/design_eco1.json"
# The bench's busy run counts 4,096 kept bursts, about 1.5 million cycles,
# which on the final netlist took 16 minutes or more in gate simulation,
# against a time-out of 20, so every time-out is doubled.
patience = 2

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/douala_peq.gds"

[vars]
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
[[extra_bench]]
top      = "bist_port_b_tb"
files    = ["build/eco1/src/tests/bist_fault/sram_2p256x32_stuck.sv", "build/eco1/src/tests/bist_fault/bist_port_b_tb.sv"]
plusargs = ["+test=bist_port_b"]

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
committed = "views/eco1/douala_peq.lef"
built     = "build/eco1/views/douala_peq.lef"

[[rebuilt]]
committed = "views/eco1/douala_peq_slow_1p08V_125C.lib"
built     = "build/eco1/views/douala_peq_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco1/douala_peq_typ_1p20V_25C.lib"
built     = "build/eco1/views/douala_peq_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/eco1/douala_peq_fast_1p32V_m40C.lib"
built     = "build/eco1/views/douala_peq_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco1/douala_peq_pins.rst"
built     = "build/eco1/views/douala_peq_pins.rst"

[[rebuilt]]
committed = "views/eco1/douala_peq_grid.rst"
built     = "build/eco1/views/douala_peq_grid.rst"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts at release 1.1's final database of the block. Its cells
# keep their places and the clock tree its cells, places and sinks, except
# for the gates that the changed cones no longer use and the flops that the
# patch adds. The top two metals carry only the power grid.
[frozen]
start  = "build/flow/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# Set from the cone comparison of the patched synthesis, ahead of the layout
# steps: 3,476 cells and flops to add, 3,117 gates and flops to remove and 4,431
# nets to connect in the one-lane block. Cells added may be half as many again
# for the repairs' buffers, removals a quarter more, and rerouted nets two
# and a half times as many, since the router also rips up neighbours. No
# start cell may move or change its size.
[[goal]]
figure = "cells_added"
max = 5200

[[goal]]
figure = "cells_removed"
max = 3900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11000

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Release 1.1's RTL in place of the patched copy must fail the run that holds
# the cut cases. Its ID register alone fails every run, so the second fault
# gives release 1.1's logic the ECO's ID, and the cut cases must still fail.
[[fault]]
name  = "release_1_1_rtl"
build = "cp rtl/*.sv build/eco1/src/rtl/"
fails = "bench:run/test=tags"

[[fault]]
name  = "release_1_1_logic"
build = "cp rtl/*.sv build/eco1/src/rtl/ && sed -i \"s/4'd1, 4'(NUM_LANES)}/4'd2, 4'(NUM_LANES)}/\" build/eco1/src/rtl/peq_regs.sv"
fails = "bench:run/test=tags"
