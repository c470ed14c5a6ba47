# ----------------------------------------------------------------------------
# monal_dfe_bus_error.toml : sign-off of release 2.1, STATUS BUS_ERROR
# ----------------------------------------------------------------------------
include  = "signoff/monal_dfe.limits.toml"
name     = "monal_dfe-bus_error"
design   = "$build/design.json"
patience = 4

# The change's build folder and release 2.0's, which is its start
[vars]
build = "build/monal_dfe_bus_error"
base  = "build/monal_dfe"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ============================================================================
# Metal-only change on release 2.0
# ============================================================================

# Layers V3 and above carry the clock trunks, the AHB port wiring and most
# long nets. The change is wired on M1 to M3 only, so every other layer is
# held as release 2.0 drew it.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g33_ff0"]
reason = "the BUS_ERROR flag is a spare scan flop of release 2.0, whose clock pin joins the nearest ungated hclk leaf net as an added sink"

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

[[goal]]
figure = "nets_rerouted"
max = 40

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
