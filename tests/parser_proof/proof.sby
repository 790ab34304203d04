# Equivalence of mutant survivor 31 with the packet parser (tests/parser_proof)
[options]
mode prove
depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -sv -formal slgcp_model.sv
read_verilog -sv -formal clock_gate.sv
read_verilog -sv -formal parser_a.sv
read_verilog -sv -formal parser_b.sv
read_verilog -sv -formal miter.sv
prep -top miter

[files]
slgcp_model.sv
clock_gate.sv
parser_a.sv
parser_b.sv
miter.sv
