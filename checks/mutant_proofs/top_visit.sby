# ==============================================================================
# top_visit.sby
# Mutant proof at the top with the partitions and configuration cut
# ==============================================================================

[options]
mode prove
multiclock on
aigsmt none
timeout 1500

[engines]
abc pdr

# Modules that the argument does not need are cut, so their outputs are free
# in every cycle. The proof then holds for any logic in their place.
[script]
read_verilog -lib srams.v
read_verilog -sv cells.v
read_slang -f files.f --top vtsel_top --keep-hierarchy
hierarchy -top vtsel_top
proc
setattr -mod -set keep_hierarchy 1 vtsel_line_rx_pipeline$* vtsel_line_byte_locator$* vtsel_line_activity$* vtsel_line_config_shadow$* vtsel_line_loss_monitor$* vtsel_event_log$* vtsel_timer$* vtsel_enable_observe$* vtsel_sync$* vtsel_line$* vtsel_config$* vtsel_xc_port$*
flatten
cutpoint -blackbox
cutpoint vtsel_top/t:vtsel_*
read_verilog -formal -sv env_top.sv
prep -top proof_env
select -assert-min 1 t:$check

[files]
srams.v
cells.v
files.f
rtl
env_top.sv
