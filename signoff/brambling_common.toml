# ==============================================================================
# brambling_common.toml -- sign-off settings shared by release 1.0 and 1.1
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/brambling_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/brambling_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The binary pointers' top bits are the Gray pointers' top bits, which
# synthesis merged, so they are named by the binary register.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pixel.u_fifo.rd_bin[3]", "u_core.u_pixel.u_fifo.rd_gray", "u_core.u_pixel.u_fifo.wr_bin[3]",
          "u_core.u_pixel.u_fifo.wr_gray", "u_core.u_pixel.u_rx.restart_toggle", "u_core.u_regs.ctrl[0]",
          "u_core.u_regs.spi_acknowledge", "u_core.u_spi.request"]
reason = "beam FIFO Gray pointers, receiver restart and enable, SPI request and acknowledge toggles, each into a two-flop synchronizer"

# The SPI slave has no reset synchronizer. The host holds spi_sclk low
# around the release of rst_n (Brambling interface, section 10.3).
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
reason = "spi_sclk is held low while rst_n releases"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_resets.fb_release"]
reason = "chip reset and the frame-buffer side's release of the beam FIFO, each into a reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_pixel.u_fifo.entry"]
to     = ["u_core.u_pixel.u_fb_ctrl.word"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.wdata", "u_core.u_spi.space", "u_core.u_spi.address", "u_core.u_spi.read"]
to     = ["u_core.u_regs.host_wdata", "u_core.u_regs.host_space", "u_core.u_regs.host_addr", "u_core.u_regs.command_read"]
reason = "SPI command fields held from the request toggle until the acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.spi_rdata"]
to     = ["u_core.u_spi.rdata_held"]
reason = "read data held in clk, loaded into the SPI domain on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = []
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the beam or SPI clock tree to the clk tree"

# ------------------------------------------------------------------------------
# Pins beyond their library limits
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 in picofarads, below any load; each output drives one register"

[[timing.macro_pin]]
name   = ["pad_drv_*/pad", "pad_spi_miso/pad"]
reason = "the output pads' Liberty limits lie below the 10 pF board load of the driver link and SPI, which their tables cover"

# ------------------------------------------------------------------------------
# Power and IR
# ------------------------------------------------------------------------------

# The virus window of the workload run, 1,728 cycles of walk 5 (Brambling
# power, section 1.2). The power run loads its tables with clk at the full
# rate, so that the whole run keeps the signed-off period. The typical corner holds the access energies that the
# additions below are taken from.
[power]
workload = "test=workload +load_clk_ns=10"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"
mode     = "func"
corner   = "typ_1p20V_25C"

# Access power of the missed cycles of each type's least accessed instance,
# added to every instance of the type (Brambling power, section 3.2):
# u_lst2 misses 1,728 of 1,728 cycles at 110.92 pJ, u_fb2 and u_fb3 miss 167
# at 80.02 pJ, over 17.28 us.
[power.macro_mw]
RM_IHPSG13_1P_1024x64_c2_bm_bist = 11.092
RM_IHPSG13_1P_512x64_c2_bm_bist  = 0.773

# Each core net is fed at its five supply pads, on the strap over the pad's
# own rail: TopMetal2 over the vdd pin of a VDD pad, and over the vss rail of
# a VSS pad on the west and east sides, TopMetal1 over it on the south and
# north (flow report pad_connections.rpt). The bond pads' ports reach the
# grid only through the pad cells, which the analysis does not model.
[power.sources]
VDD = [
  ["TopMetal2",  289.00,  824.50],    # pad_vdd_0, west
  ["TopMetal2",  289.00, 1882.56],    # pad_vdd_1, west
  ["TopMetal2", 2421.50, 3619.00],    # pad_vdd_2, north
  ["TopMetal2",  533.50,  289.00],    # pad_vdd_3, south
  ["TopMetal2", 2821.00, 1840.50],    # pad_vdd_4, east
]
VSS = [
  ["TopMetal2",  309.00,  393.78],    # pad_vss_0, west
  ["TopMetal2",  309.00, 1428.96],    # pad_vss_1, west
  ["TopMetal1", 2658.10, 3599.00],    # pad_vss_2, north
  ["TopMetal1", 1028.15,  309.00],    # pad_vss_3, south
  ["TopMetal2", 2801.00, 1926.48],    # pad_vss_4, east
]

# ------------------------------------------------------------------------------
# Corners: the I/O cells' Liberty beside the kit's
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
