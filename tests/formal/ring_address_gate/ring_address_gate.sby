[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top ring_address_gate_check --timescale 1ns/1ps ICGx1_ASAP7_75t_R.sv fakeram_256x64.sv clock_gate.sv ring_sram.sv frame_timer.sv cdc_sync.sv cfg_regs.sv round_saturate.sv operand_line.sv carry_save_tree.sv product_compressor.sv complex_multiplier.sv weight_engine.sv ring_bank.sv ring_bank_changed.sv ring_address_gate_check.sv
read_verilog -formal formal_clock.v
hierarchy -top formal_clock_top
proc
flatten
setundef -undriven -anyseq
opt_clean

[files]
ICGx1_ASAP7_75t_R.sv
fakeram_256x64.sv
clock_gate.sv
ring_sram.sv
frame_timer.sv
cdc_sync.sv
cfg_regs.sv
round_saturate.sv
operand_line.sv
carry_save_tree.sv
product_compressor.sv
complex_multiplier.sv
weight_engine.sv
ring_bank.sv
ring_bank_changed.sv
ring_address_gate_check.sv
formal_clock.v
