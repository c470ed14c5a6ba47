# ----------------------------------------------------------------------------
# monal_dfe_iq_swap.toml : sign-off of release 1.1, the IQ_SWAP ECO
# ----------------------------------------------------------------------------
include  = "signoff/monal_dfe.limits.toml"
name     = "monal_dfe-iq_swap"
design   = "$build/design.json"
patience = 4

# The ECO's build folder and release 1.0.1's, which is its start
[vars]
build = "build/monal_dfe_iq_swap"
base  = "build/monal_dfe"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ============================================================================
# Functional ECO on release 1.0.1
# ============================================================================

[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.iq_swap$_SDFFE_PN0P_", "u_regs.dsp_config_word[3]$_DFFE_PP_", "u_dsp_config.cfg_iq_swap$_SDFFE_PN0P_"]
reason = "the IQ_SWAP register, its holding word bit and its clk_dsp copy are new scan flops, added as sinks on the leaf nets of the CTRL flops beside them"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc  = ["constraints/common.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/common.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/common.sdc", "constraints/capture.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement, so scan_out is tied low in the RTL"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_dsp_config.coef_seen", "u_dsp_config.config_seen", "u_fifo.rd_gray", "u_fifo.wr_gray",
          "u_mod_config.config_seen", "u_mod_config.tap_req", "u_regs.coef_req", "u_regs.dsp_config_req",
          "u_regs.mod_config_req", "u_regs.tap_seen"]
reason = "Gray FIFO pointers and handshake toggles, each into a dfe_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_mod_n", "rst_dsp_n"]
to     = ["u_regs.mod_status", "u_regs.dsp_status", "u_rst_mod.sync_stage", "u_rst_dsp.sync_stage"]
modes  = ["func"]
reason = "asynchronous resets into their reset synchronizers and the hclk status flops, which are read through dfe_sync"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_dsp_config.u_hresetn_sync.sync_stage", "u_mod_config.u_hresetn_sync.sync_stage"]
reason = "each fast domain loads its defaults from its own synchronized copy of hresetn"

[[crossing]]
scheme = "reset"
from   = ["u_fifo.wr_clear", "u_rst_dsp.reset_pipe[1]", "u_rst_mod.reset_pipe[1]"]
reason = "one domain's synchronized reset enters the other domain through dfe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage", "u_mod_config.tap_word", "u_dsp_config.coef_refused", "u_regs.mod_config_word",
          "u_regs.dsp_config_word", "u_regs.coef_word"]
reason = "FIFO words and handshake holding registers, captured only when the synchronized pointer or request says they are stable"

[[crossing]]
scheme = "other"
from   = ["rst_mod_n", "rst_dsp_n"]
modes  = ["capture"]
reason = "in test mode the reset ports bypass the synchronizers and are set by the tester before scan_en falls, so they are still when the OCC pulses come"

[[crossing]]
scheme = "static"
from   = ["test_occ_sel"]
to     = ["u_occ_mod.count", "u_occ_dsp.count"]
modes  = ["capture"]
reason = "the tester sets test_occ_sel during shift and holds it until the next shift, so it is still whenever an OCC counts"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word transfers are served, so the byte address is not decoded; NONSEQ and SEQ are treated alike; the COEF word leaves bits 15:14 and 31:30 unused"
