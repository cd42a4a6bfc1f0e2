# ----------------------------------------------------------------------------
# counter_proof.sby  Tasks of the drop counter proof
# ----------------------------------------------------------------------------
[tasks]
tag tag_counter proof
busy busy_counter proof
cut cut_counter proof
tag_reach tag_counter reach
busy_reach busy_counter reach
cut_reach cut_counter reach

[options]
proof: mode prove
reach: mode cover
depth 4
multiclock on
timeout 600

[engines]
smtbmc z3

[script]
busy_counter: read -define CHECK_BUSY
cut_counter: read -define CHECK_CUT
read -formal peq_clock_gate_formal.sv peq_sync.sv peq_regs_checked.sv counter_proof.sv
script lanes.ys
prep -top peq_regs

[files]
peq_clock_gate_formal.sv
peq_sync.sv
peq_regs_checked.sv
counter_proof.sv
lanes.ys
