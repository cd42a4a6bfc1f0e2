# ----------------------------------------------------------------------------
# douala_peq_2lane_eco2.toml  ECO 2 sign-off configuration of the two-lane block
# ----------------------------------------------------------------------------
include = "signoff/douala_peq_2lane_eco2.limits.toml"
design  = "eco/design_2lane_eco2.json"
# The bench's busy run counts 4,096 kept bursts, about 1.5 million cycles,
# which on the final netlist took 16 minutes or more in gate simulation,
# against a time-out of 20, so every time-out is doubled.
patience = 2

[files]
synth = "build/2lane/eco2/synth.v"
def   = "build/2lane/eco2/final.def"
gds   = "build/2lane/eco2/douala_peq_2lane.gds"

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
sources.VDD = [["TopMetal2", 338.47, 2203.98], ["TopMetal2", 1015.20, 2203.98], ["TopMetal2", 1691.93, 2203.98], ["TopMetal2", 3035.80, 289.72], ["TopMetal2", 3035.80, 849.16]]
sources.VSS = [["TopMetal2", 338.47, 2227.76], ["TopMetal2", 1015.20, 2227.76], ["TopMetal2", 1691.93, 2227.76], ["TopMetal2", 3035.80, 269.72], ["TopMetal2", 3035.80, 829.16]]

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
from   = ["u_peq.u_regs.req_toggle_q", "u_peq.u_regs.port_ready_q", "u_peq.u_regs.core_ready_q", "u_peq.u_regs.done_toggle_q"]
reason = "request and done toggles and the ready flags of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_peq.u_regs.hold_write_q", "u_peq.u_regs.hold_addr_q", "u_peq.u_regs.hold_wdata_q", "u_peq.u_regs.read_hold_q"]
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
files    = ["build/2lane/eco2/src/tests/bist_fault/sram_2p256x32_stuck.sv", "build/2lane/eco2/src/tests/bist_fault/bist_port_b_tb.sv"]
defines  = ["PEQ_TOP=douala_peq_2lane"]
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
committed = "views/eco2/douala_peq_2lane.lef"
built     = "build/2lane/eco2/views/douala_peq_2lane.lef"

[[rebuilt]]
committed = "views/eco2/douala_peq_2lane_slow_1p08V_125C.lib"
built     = "build/2lane/eco2/views/douala_peq_2lane_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco2/douala_peq_2lane_typ_1p20V_25C.lib"
built     = "build/2lane/eco2/views/douala_peq_2lane_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/eco2/douala_peq_2lane_fast_1p32V_m40C.lib"
built     = "build/2lane/eco2/views/douala_peq_2lane_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco2/douala_peq_2lane_pins.rst"
built     = "build/2lane/eco2/views/douala_peq_2lane_pins.rst"

[[rebuilt]]
committed = "views/eco2/douala_peq_2lane_grid.rst"
built     = "build/2lane/eco2/views/douala_peq_2lane_grid.rst"

[[rebuilt]]
committed = "views/eco2/douala_peq_2lane_spares.rst"
built     = "build/2lane/eco2/views/douala_peq_2lane_spares.rst"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Release 1.4's RTL in place of the patched copy must fail the tags run, which
# takes the drop counters across 0xFFFF at its end. Its ID register alone
# fails every run, so the second fault gives release 1.4's logic the ECO's
# ID, and the drop counters must still fail the tags run.
[[fault]]
name  = "release_1_4_rtl"
build = "cp rtl/*.sv build/2lane/eco2/src/rtl/"
fails = "bench:run/test=tags"

[[fault]]
name  = "release_1_4_logic"
build = "cp rtl/*.sv build/2lane/eco2/src/rtl/ && sed -i \"s/4'd2, 4'(NUM_LANES)}/4'd3, 4'(NUM_LANES)}/\" build/2lane/eco2/src/rtl/peq_regs.sv"
fails = "bench:run/test=tags"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts at release 1.4's final database of the block and connects
# spare gates only, so every cell, its place and the fill are the start's.
# Metal5, TopMetal1 and TopMetal2 with the vias to them carry the grid and
# the bank path, and their masks are held.
[frozen]
start  = "build/2lane/flow/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# Set from the change before the layouts that sign-off judged: the patch
# script's trials changed the pins of 113 to 144 existing and new nets
# (run r38). Rerouted nets may be three times as many, since the router also
# moves neighbours below the held layers. No cell is added, removed, moved
# or resized.
[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
