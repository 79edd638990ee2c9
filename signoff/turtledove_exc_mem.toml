# ------------------------------------------------------------------------------
# turtledove_exc_mem.toml    sign-off of the derivative with 2048x64 buffers
# ------------------------------------------------------------------------------

include = [
  "signoff/turtledove_exc_mem.limits.toml",
  "signoff/turtledove_exc_mem.feed.toml",
]
name    = "turtledove_exc_mem"
design  = "build/mem/src/design.json"

[files]
synth = "build/mem/synth/turtledove_exc.v"
def   = "build/mem/final/turtledove_exc.def"
gds   = "build/mem/final/turtledove_exc.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mem/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mem/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement, so the RTL ties scan_out low and leaves scan_in open"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "conv_rst_n"]
reason = "scan_mode bypasses the reset synchronizers in shift mode, so the tester drives every register's reset, and the reset-held table clock gates, straight from the ports while the clocks are stopped around a reset change"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "conv_rst_n", "u_core_reset.stage2"]
reason = "every domain releases the resets through its own reset synchronizer. The converter port ANDs the synchronized core reset with conv_rst_n ahead of its conv_clk synchronizer, and with conv_rst_n caught by a core_clk reset synchronizer and passed through a two-flop synchronizer ahead of its core_clk one, so the converter reset asserts the core side only at core_clk edges"

[[crossing]]
scheme = "synchroniser"
from   = [
  "u_converter_port.u_dac_fifo.write_gray*",
  "u_converter_port.u_dac_fifo.read_gray*",
  "u_converter_port.u_feedback_fifo.write_gray*",
  "u_converter_port.u_feedback_fifo.read_gray*",
]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_converter_port.underrun_toggle"]
reason = "toggle per underrun, at most one per conv_clk cycle, edge-detected after the synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from   = [
  "u_converter_port.u_dac_fifo.g_slot*word*",
  "u_converter_port.u_feedback_fifo.g_slot*word*",
]
reason = "FIFO words, read only after the Gray write pointer that covers them has passed the read side's synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_control.fb_delay*"]
reason = "FB_DELAY copy that control updates only while CAPTURE reads 0, so it is stable from the trigger until the converter loads its delay count at the marked word"
