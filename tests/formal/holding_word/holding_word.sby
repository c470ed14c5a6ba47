# ----------------------------------------------------------------------------
# holding_word.sby : CTRL holding word load, built against mutated
# ----------------------------------------------------------------------------

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
timeout 3600

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_verilog -formal -sv miter.sv
read_verilog -formal pair.v sync_model.v icg_model.v
read_verilog -formal dfe_ahb_regs.v dfe_ahb_regs_mutant.v dfe_dsp_config.v dfe_reset_sync.v dfe_clock_gate.v
prep -flatten -top holding_word_miter

# Shared synchronizer resolution
connect -set mutant.g_regs.u_regs.u_mod_status_sync.late  built.g_regs.u_regs.u_mod_status_sync.late
connect -set mutant.g_regs.u_regs.u_dsp_status_sync.late  built.g_regs.u_regs.u_dsp_status_sync.late
connect -set mutant.g_regs.u_regs.u_mod_reset_sync.late   built.g_regs.u_regs.u_mod_reset_sync.late
connect -set mutant.g_regs.u_regs.u_dsp_reset_sync.late   built.g_regs.u_regs.u_dsp_reset_sync.late
connect -set mutant.g_regs.u_regs.u_mod_ack_sync.late     built.g_regs.u_regs.u_mod_ack_sync.late
connect -set mutant.g_regs.u_regs.u_dsp_ack_sync.late     built.g_regs.u_regs.u_dsp_ack_sync.late
connect -set mutant.g_regs.u_regs.u_coef_ack_sync.late    built.g_regs.u_regs.u_coef_ack_sync.late
connect -set mutant.g_regs.u_regs.u_tap_req_sync.late     built.g_regs.u_regs.u_tap_req_sync.late
connect -set mutant.u_dsp_config.u_hresetn_sync.late      built.u_dsp_config.u_hresetn_sync.late
connect -set mutant.u_dsp_config.u_config_req_sync.late   built.u_dsp_config.u_config_req_sync.late
connect -set mutant.u_dsp_config.u_coef_req_sync.late     built.u_dsp_config.u_coef_req_sync.late
setundef -undriven -anyseq w:built.*.late

# A synchronizer left out above would resolve on its own in each copy
check -assert

# Clocks become edge enables of the formal step
dffunmap
techmap -map tick_ff.v t:$dff t:$adff
select -assert-none t:$*dff* t:$*dlatch*

[files]
miter.sv
pair.v
sync_model.v
icg_model.v
tick_ff.v
dfe_ahb_regs.v
dfe_ahb_regs_mutant.v
dfe_dsp_config.v
dfe_reset_sync.v
dfe_clock_gate.v
