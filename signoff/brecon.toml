# ============================================================================
#  brecon.toml    Brecon-EB sign-off configuration
# ============================================================================

include = "signoff/brecon.limits.toml"
design  = "design.json"
patience = 2

# Flow folder, replaceable with -D flow=FOLDER for a trial layout
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/brecon.v"
odb   = "$flow/final/brecon.odb"
gds   = "$flow/final/brecon.gds"

# ----------------------------------------------------------------------------
#  Corners
# ----------------------------------------------------------------------------

# Pad Liberty at the core voltage of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/capture.sdc"]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

# Fragment banks
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Output buffers
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
#  Output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name = [
    "u_pad_out_d_*/pad",
    "u_pad_out_frame/pad",
    "u_pad_out_clk/pad",
    "u_pad_spi_miso/pad",
]
reason = "The 10 pF board load is above the 2.63 pF Liberty limit of the 30 mA output pad at the slow corner, but inside its delay and slew tables, which reach 30 pF. No output pad of the kit has a limit that covers the board."

# ----------------------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------------------

# Link FIFO pointers, words and events
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.gen_link*.u_link_fifo.*gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each bit through a two-flop synchronizer; a pointer is cleared only while the other half is held from using it by the clear handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.gen_link*.u_link_fifo.event_toggle*", "u_core.gen_link*.locked"]
reason = "counter event toggles and the lock flag, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.gen_link*.u_link_fifo.clear_request", "u_core.gen_link*.u_link_fifo.clear_ack"]
reason = "pointer clear request and its acknowledge, a four-phase handshake of levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_core.gen_link*.u_link_fifo.gen_word*.word*"]
reason = "FIFO storage words, written two core edges or more before the synchronized write pointer shows them and not rewritten until the read pointer has passed them; the lane samples the read word every cycle and keeps it only with the FIFO's valid flag"

# SPI handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request", "u_core.u_spi.rdata_valid"]
reason = "level request into the core and read-data valid back into spi_sclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.reg_addr*", "u_core.reg_wdata*", "u_core.u_spi.request_write", "u_core.u_spi.rdata_hold*"]
reason = "SPI command, address and data and the read holding register, held still while the synchronized request or read-data valid that qualifies them is high"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_bx_n"]
modes  = ["func"]
reason = "asynchronous resets, which reach only the core reset synchronizer and the two-flop synchronizers of each link FIFO half"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_bx_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the core reset synchronizer and the receivers' reset so that the tester drives them straight from the pads, with the release bounded by one scan_clk period in the test-mode constraints; the link FIFO halves sample both resets as data through scanned synchronizer flops"

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops and chains are inserted after floorplan and placement; scan data shares the link and output pads, so no port is added"

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
