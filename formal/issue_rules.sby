[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
timeout 100

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
# SYNTHESIS leaves out the bench assertions of the lane and the macro
# wrappers. The symbol wrapper is a black box, because the reader does not
# take the form of its assertions, and its read data reach no rule.
read_slang -D SYNTHESIS --blackboxed-module sde_symbol_ram --top issue_rules sde_pkg.sv sde_reset_reg.sv sde_sync2.sv clock_gate.sv ICGx1_ASAP7_75t_R.v fakeram7_64x256.v fakeregfile_128x64.v sde_carry_ram.sv sde_symbol_ram.sv sde_flush_side.sv sde_issue.sv sde_c1_compare.sv sde_h2_hysteresis.sv sde_r3_recovery.sv sde_g4_gather.sv sde_decoder_8b10b.sv sde_a5_align.sv sde_d6_decode.sv sde_m7_match.sv sde_symbol_writer.sv sde_lane.sv issue_rules.sv
prep -top issue_rules
# The lane's carry_port_free is checked from the first edge, before any reset
# has set the lane, so it fails from a free start. lane_carry_port_free takes
# its place from the first reset on.
select -assert-count 1 issue_rules/u_lane.carry_port_free
chformal -remove issue_rules/u_lane.carry_port_free

[files]
$ISSUE_RTL/sde_pkg.sv
$ISSUE_RTL/sde_reset_reg.sv
$ISSUE_RTL/sde_sync2.sv
$ISSUE_RTL/clock_gate.sv
$ISSUE_MACROS/ICGx1_ASAP7_75t_R.v
$ISSUE_MACROS/fakeram7_64x256.v
$ISSUE_MACROS/fakeregfile_128x64.v
$ISSUE_RTL/sde_carry_ram.sv
$ISSUE_RTL/sde_symbol_ram.sv
$ISSUE_RTL/sde_flush_side.sv
$ISSUE_RTL/sde_issue.sv
$ISSUE_RTL/sde_c1_compare.sv
$ISSUE_RTL/sde_h2_hysteresis.sv
$ISSUE_RTL/sde_r3_recovery.sv
$ISSUE_RTL/sde_g4_gather.sv
$ISSUE_RTL/sde_decoder_8b10b.sv
$ISSUE_RTL/sde_a5_align.sv
$ISSUE_RTL/sde_d6_decode.sv
$ISSUE_RTL/sde_m7_match.sv
$ISSUE_RTL/sde_symbol_writer.sv
$ISSUE_RTL/sde_lane.sv
$ISSUE_FORMAL/issue_rules.sv
