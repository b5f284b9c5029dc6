[tasks]
prove
always

[options]
mode prove

[engines]
abc pdr

[script]
prove: read_verilog -sv -formal original.sv mutant.sv miter.sv
always: read_verilog -sv -formal -DCOMPARE_ALWAYS original.sv mutant.sv miter.sv
prep -top miter
setundef -undriven -init -zero

[files]
original.sv
mutant.sv
miter.sv
