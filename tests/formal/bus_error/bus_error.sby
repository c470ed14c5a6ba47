# ----------------------------------------------------------------------------
# bus_error.sby : BUS_ERROR flag, built against mutated
# ----------------------------------------------------------------------------

[tasks]
equal
late
cover

[options]
equal: mode prove
late: mode prove
cover: mode cover
cover: depth 24
timeout 900

[engines]
equal: abc pdr
late: abc pdr
cover: smtbmc yices

[script]
read_verilog -formal -sv miter.sv
read_verilog -formal dfe_ahb_regs.v dfe_ahb_regs_mutant.v dfe_sync.v dfe_clock_gate.v icg_model.v
late: chparam -set LATE_SET 1 bus_error_miter
cover: chparam -set LATE_SET 1 bus_error_miter

# A mutant may leave its flag unread, so the flag is kept in both copies
hierarchy -top bus_error_miter
setattr -set keep 1 w:bus_error
prep -flatten -top bus_error_miter

# Flags of the two copies
connect -set flag_built  built.bus_error
connect -set flag_mutant mutant.bus_error
check -assert

[files]
miter.sv
icg_model.v
dfe_ahb_regs.v
dfe_ahb_regs_mutant.v
dfe_sync.v
dfe_clock_gate.v
