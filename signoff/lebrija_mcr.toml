# ==============================================================================
# lebrija_mcr.toml
# Sign-off configuration of the Lebrija-MCR block
# ==============================================================================

include  = "signoff/lebrija_mcr.limits.toml"
design   = "design.json"
patience = 3

# The build folder of the layout under judgement; another one is named with
# -D build=FOLDER
[vars]
build = "build/lebrija_mcr"

[files]
synth = "$build/synth/lebrija_mcr.v"
def   = "$build/7_final.def"
gds   = "$build/7_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "div_sync"
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.offset]]
name   = ["u_clock_reset.cfg_divider*", "u_clock_reset.xlat_divider*"]
reason = "The divider flops take core_clk straight from the root, ahead of the tree, so that the divided clocks start early enough to reach 450 ps; div_sync, their only port, has its outside budget cut by that lead"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan flops are swapped in and the chains stitched by location after placement"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "Registers are word aligned, so address bits 1:0 are ignored, and data bits 30:20 are reserved in every writable register (the interface specification, section 5)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock root to another, open while the launching clock is low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "Asserted asynchronously, released through the two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "Asserted asynchronously, released through the two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["xlat_rst_n"]
modes  = ["func"]
reason = "Asserted asynchronously, released through the two-stage synchronizer on xlat_clk"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n", "xlat_rst_n"]
modes  = ["shift"]
reason = "In shift test_mode holds every synchronized reset off, so the raw resets reach no register that shifts"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# Each rail is fed at its 16 um bump pads, 50 um apart with VDD and VSS 25 um
# apart, by three points on every M9 strap of its own net under each pad.
# Both rails stand in every bump column. The points are the floorplan's own
# list (reports/power_sources.toml of the build), copied here for the
# outline of the layout under judgement; they move when the outline does.
sources.VDD = [
  ["M9", 2.827, 4.780],
  ["M9", 2.827, 10.780],
  ["M9", 2.827, 16.780],
  ["M9", 9.077, 4.780],
  ["M9", 9.077, 10.780],
  ["M9", 9.077, 16.780],
  ["M9", 2.827, 54.780],
  ["M9", 2.827, 60.780],
  ["M9", 2.827, 66.780],
  ["M9", 9.077, 54.780],
  ["M9", 9.077, 60.780],
  ["M9", 9.077, 66.780],
  ["M9", 2.827, 104.780],
  ["M9", 2.827, 110.780],
  ["M9", 2.827, 116.780],
  ["M9", 9.077, 104.780],
  ["M9", 9.077, 110.780],
  ["M9", 9.077, 116.780],
  ["M9", 2.827, 154.780],
  ["M9", 2.827, 160.780],
  ["M9", 2.827, 166.780],
  ["M9", 9.077, 154.780],
  ["M9", 9.077, 160.780],
  ["M9", 9.077, 166.780],
  ["M9", 52.827, 4.780],
  ["M9", 52.827, 10.780],
  ["M9", 52.827, 16.780],
  ["M9", 59.077, 4.780],
  ["M9", 59.077, 10.780],
  ["M9", 59.077, 16.780],
  ["M9", 52.827, 54.780],
  ["M9", 52.827, 60.780],
  ["M9", 52.827, 66.780],
  ["M9", 59.077, 54.780],
  ["M9", 59.077, 60.780],
  ["M9", 59.077, 66.780],
  ["M9", 52.827, 104.780],
  ["M9", 52.827, 110.780],
  ["M9", 52.827, 116.780],
  ["M9", 59.077, 104.780],
  ["M9", 59.077, 110.780],
  ["M9", 59.077, 116.780],
  ["M9", 52.827, 154.780],
  ["M9", 52.827, 160.780],
  ["M9", 52.827, 166.780],
  ["M9", 59.077, 154.780],
  ["M9", 59.077, 160.780],
  ["M9", 59.077, 166.780],
  ["M9", 102.827, 4.780],
  ["M9", 102.827, 10.780],
  ["M9", 102.827, 16.780],
  ["M9", 109.077, 4.780],
  ["M9", 109.077, 10.780],
  ["M9", 109.077, 16.780],
  ["M9", 102.827, 54.780],
  ["M9", 102.827, 60.780],
  ["M9", 102.827, 66.780],
  ["M9", 109.077, 54.780],
  ["M9", 109.077, 60.780],
  ["M9", 109.077, 66.780],
  ["M9", 102.827, 104.780],
  ["M9", 102.827, 110.780],
  ["M9", 102.827, 116.780],
  ["M9", 109.077, 104.780],
  ["M9", 109.077, 110.780],
  ["M9", 109.077, 116.780],
  ["M9", 102.827, 154.780],
  ["M9", 102.827, 160.780],
  ["M9", 102.827, 166.780],
  ["M9", 109.077, 154.780],
  ["M9", 109.077, 160.780],
  ["M9", 109.077, 166.780],
  ["M9", 152.827, 4.780],
  ["M9", 152.827, 10.780],
  ["M9", 152.827, 16.780],
  ["M9", 159.077, 4.780],
  ["M9", 159.077, 10.780],
  ["M9", 159.077, 16.780],
  ["M9", 152.827, 54.780],
  ["M9", 152.827, 60.780],
  ["M9", 152.827, 66.780],
  ["M9", 159.077, 54.780],
  ["M9", 159.077, 60.780],
  ["M9", 159.077, 66.780],
  ["M9", 152.827, 104.780],
  ["M9", 152.827, 110.780],
  ["M9", 152.827, 116.780],
  ["M9", 159.077, 104.780],
  ["M9", 159.077, 110.780],
  ["M9", 159.077, 116.780],
  ["M9", 152.827, 154.780],
  ["M9", 152.827, 160.780],
  ["M9", 152.827, 166.780],
  ["M9", 159.077, 154.780],
  ["M9", 159.077, 160.780],
  ["M9", 159.077, 166.780],
  ["M9", 202.827, 4.780],
  ["M9", 202.827, 10.780],
  ["M9", 202.827, 16.780],
  ["M9", 209.077, 4.780],
  ["M9", 209.077, 10.780],
  ["M9", 209.077, 16.780],
  ["M9", 202.827, 54.780],
  ["M9", 202.827, 60.780],
  ["M9", 202.827, 66.780],
  ["M9", 209.077, 54.780],
  ["M9", 209.077, 60.780],
  ["M9", 209.077, 66.780],
  ["M9", 202.827, 104.780],
  ["M9", 202.827, 110.780],
  ["M9", 202.827, 116.780],
  ["M9", 209.077, 104.780],
  ["M9", 209.077, 110.780],
  ["M9", 209.077, 116.780],
  ["M9", 202.827, 154.780],
  ["M9", 202.827, 160.780],
  ["M9", 202.827, 166.780],
  ["M9", 209.077, 154.780],
  ["M9", 209.077, 160.780],
  ["M9", 209.077, 166.780],
  ["M9", 252.827, 4.780],
  ["M9", 252.827, 10.780],
  ["M9", 252.827, 16.780],
  ["M9", 259.077, 4.780],
  ["M9", 259.077, 10.780],
  ["M9", 259.077, 16.780],
  ["M9", 252.827, 54.780],
  ["M9", 252.827, 60.780],
  ["M9", 252.827, 66.780],
  ["M9", 259.077, 54.780],
  ["M9", 259.077, 60.780],
  ["M9", 259.077, 66.780],
  ["M9", 252.827, 104.780],
  ["M9", 252.827, 110.780],
  ["M9", 252.827, 116.780],
  ["M9", 259.077, 104.780],
  ["M9", 259.077, 110.780],
  ["M9", 259.077, 116.780],
  ["M9", 252.827, 154.780],
  ["M9", 252.827, 160.780],
  ["M9", 252.827, 166.780],
  ["M9", 259.077, 154.780],
  ["M9", 259.077, 160.780],
  ["M9", 259.077, 166.780],
  ["M9", 302.827, 4.780],
  ["M9", 302.827, 10.780],
  ["M9", 302.827, 16.780],
  ["M9", 309.077, 4.780],
  ["M9", 309.077, 10.780],
  ["M9", 309.077, 16.780],
  ["M9", 302.827, 54.780],
  ["M9", 302.827, 60.780],
  ["M9", 302.827, 66.780],
  ["M9", 309.077, 54.780],
  ["M9", 309.077, 60.780],
  ["M9", 309.077, 66.780],
  ["M9", 302.827, 104.780],
  ["M9", 302.827, 110.780],
  ["M9", 302.827, 116.780],
  ["M9", 309.077, 104.780],
  ["M9", 309.077, 110.780],
  ["M9", 309.077, 116.780],
  ["M9", 302.827, 154.780],
  ["M9", 302.827, 160.780],
  ["M9", 302.827, 166.780],
  ["M9", 309.077, 154.780],
  ["M9", 309.077, 160.780],
  ["M9", 309.077, 166.780],
]
sources.VSS = [
  ["M9", 12.202, 29.780],
  ["M9", 12.202, 35.780],
  ["M9", 12.202, 41.780],
  ["M9", 5.952, 29.780],
  ["M9", 5.952, 35.780],
  ["M9", 5.952, 41.780],
  ["M9", 12.202, 79.780],
  ["M9", 12.202, 85.780],
  ["M9", 12.202, 91.780],
  ["M9", 5.952, 79.780],
  ["M9", 5.952, 85.780],
  ["M9", 5.952, 91.780],
  ["M9", 12.202, 129.780],
  ["M9", 12.202, 135.780],
  ["M9", 12.202, 141.780],
  ["M9", 5.952, 129.780],
  ["M9", 5.952, 135.780],
  ["M9", 5.952, 141.780],
  ["M9", 12.202, 179.780],
  ["M9", 12.202, 185.780],
  ["M9", 12.202, 191.780],
  ["M9", 5.952, 179.780],
  ["M9", 5.952, 185.780],
  ["M9", 5.952, 191.780],
  ["M9", 49.702, 29.780],
  ["M9", 49.702, 35.780],
  ["M9", 49.702, 41.780],
  ["M9", 55.952, 29.780],
  ["M9", 55.952, 35.780],
  ["M9", 55.952, 41.780],
  ["M9", 62.202, 29.780],
  ["M9", 62.202, 35.780],
  ["M9", 62.202, 41.780],
  ["M9", 49.702, 79.780],
  ["M9", 49.702, 85.780],
  ["M9", 49.702, 91.780],
  ["M9", 55.952, 79.780],
  ["M9", 55.952, 85.780],
  ["M9", 55.952, 91.780],
  ["M9", 62.202, 79.780],
  ["M9", 62.202, 85.780],
  ["M9", 62.202, 91.780],
  ["M9", 49.702, 129.780],
  ["M9", 49.702, 135.780],
  ["M9", 49.702, 141.780],
  ["M9", 55.952, 129.780],
  ["M9", 55.952, 135.780],
  ["M9", 55.952, 141.780],
  ["M9", 62.202, 129.780],
  ["M9", 62.202, 135.780],
  ["M9", 62.202, 141.780],
  ["M9", 49.702, 179.780],
  ["M9", 49.702, 185.780],
  ["M9", 49.702, 191.780],
  ["M9", 55.952, 179.780],
  ["M9", 55.952, 185.780],
  ["M9", 55.952, 191.780],
  ["M9", 62.202, 179.780],
  ["M9", 62.202, 185.780],
  ["M9", 62.202, 191.780],
  ["M9", 105.952, 29.780],
  ["M9", 105.952, 35.780],
  ["M9", 105.952, 41.780],
  ["M9", 112.202, 29.780],
  ["M9", 112.202, 35.780],
  ["M9", 112.202, 41.780],
  ["M9", 99.702, 29.780],
  ["M9", 99.702, 35.780],
  ["M9", 99.702, 41.780],
  ["M9", 105.952, 79.780],
  ["M9", 105.952, 85.780],
  ["M9", 105.952, 91.780],
  ["M9", 112.202, 79.780],
  ["M9", 112.202, 85.780],
  ["M9", 112.202, 91.780],
  ["M9", 99.702, 79.780],
  ["M9", 99.702, 85.780],
  ["M9", 99.702, 91.780],
  ["M9", 105.952, 129.780],
  ["M9", 105.952, 135.780],
  ["M9", 105.952, 141.780],
  ["M9", 112.202, 129.780],
  ["M9", 112.202, 135.780],
  ["M9", 112.202, 141.780],
  ["M9", 99.702, 129.780],
  ["M9", 99.702, 135.780],
  ["M9", 99.702, 141.780],
  ["M9", 105.952, 179.780],
  ["M9", 105.952, 185.780],
  ["M9", 105.952, 191.780],
  ["M9", 112.202, 179.780],
  ["M9", 112.202, 185.780],
  ["M9", 112.202, 191.780],
  ["M9", 99.702, 179.780],
  ["M9", 99.702, 185.780],
  ["M9", 99.702, 191.780],
  ["M9", 149.702, 29.780],
  ["M9", 149.702, 35.780],
  ["M9", 149.702, 41.780],
  ["M9", 155.952, 29.780],
  ["M9", 155.952, 35.780],
  ["M9", 155.952, 41.780],
  ["M9", 162.202, 29.780],
  ["M9", 162.202, 35.780],
  ["M9", 162.202, 41.780],
  ["M9", 149.702, 79.780],
  ["M9", 149.702, 85.780],
  ["M9", 149.702, 91.780],
  ["M9", 155.952, 79.780],
  ["M9", 155.952, 85.780],
  ["M9", 155.952, 91.780],
  ["M9", 162.202, 79.780],
  ["M9", 162.202, 85.780],
  ["M9", 162.202, 91.780],
  ["M9", 149.702, 129.780],
  ["M9", 149.702, 135.780],
  ["M9", 149.702, 141.780],
  ["M9", 155.952, 129.780],
  ["M9", 155.952, 135.780],
  ["M9", 155.952, 141.780],
  ["M9", 162.202, 129.780],
  ["M9", 162.202, 135.780],
  ["M9", 162.202, 141.780],
  ["M9", 149.702, 179.780],
  ["M9", 149.702, 185.780],
  ["M9", 149.702, 191.780],
  ["M9", 155.952, 179.780],
  ["M9", 155.952, 185.780],
  ["M9", 155.952, 191.780],
  ["M9", 162.202, 179.780],
  ["M9", 162.202, 185.780],
  ["M9", 162.202, 191.780],
  ["M9", 199.702, 29.780],
  ["M9", 199.702, 35.780],
  ["M9", 199.702, 41.780],
  ["M9", 205.952, 29.780],
  ["M9", 205.952, 35.780],
  ["M9", 205.952, 41.780],
  ["M9", 212.202, 29.780],
  ["M9", 212.202, 35.780],
  ["M9", 212.202, 41.780],
  ["M9", 199.702, 79.780],
  ["M9", 199.702, 85.780],
  ["M9", 199.702, 91.780],
  ["M9", 205.952, 79.780],
  ["M9", 205.952, 85.780],
  ["M9", 205.952, 91.780],
  ["M9", 212.202, 79.780],
  ["M9", 212.202, 85.780],
  ["M9", 212.202, 91.780],
  ["M9", 199.702, 129.780],
  ["M9", 199.702, 135.780],
  ["M9", 199.702, 141.780],
  ["M9", 205.952, 129.780],
  ["M9", 205.952, 135.780],
  ["M9", 205.952, 141.780],
  ["M9", 212.202, 129.780],
  ["M9", 212.202, 135.780],
  ["M9", 212.202, 141.780],
  ["M9", 199.702, 179.780],
  ["M9", 199.702, 185.780],
  ["M9", 199.702, 191.780],
  ["M9", 205.952, 179.780],
  ["M9", 205.952, 185.780],
  ["M9", 205.952, 191.780],
  ["M9", 212.202, 179.780],
  ["M9", 212.202, 185.780],
  ["M9", 212.202, 191.780],
  ["M9", 249.702, 29.780],
  ["M9", 249.702, 35.780],
  ["M9", 249.702, 41.780],
  ["M9", 255.952, 29.780],
  ["M9", 255.952, 35.780],
  ["M9", 255.952, 41.780],
  ["M9", 262.202, 29.780],
  ["M9", 262.202, 35.780],
  ["M9", 262.202, 41.780],
  ["M9", 249.702, 79.780],
  ["M9", 249.702, 85.780],
  ["M9", 249.702, 91.780],
  ["M9", 255.952, 79.780],
  ["M9", 255.952, 85.780],
  ["M9", 255.952, 91.780],
  ["M9", 262.202, 79.780],
  ["M9", 262.202, 85.780],
  ["M9", 262.202, 91.780],
  ["M9", 249.702, 129.780],
  ["M9", 249.702, 135.780],
  ["M9", 249.702, 141.780],
  ["M9", 255.952, 129.780],
  ["M9", 255.952, 135.780],
  ["M9", 255.952, 141.780],
  ["M9", 262.202, 129.780],
  ["M9", 262.202, 135.780],
  ["M9", 262.202, 141.780],
  ["M9", 249.702, 179.780],
  ["M9", 249.702, 185.780],
  ["M9", 249.702, 191.780],
  ["M9", 255.952, 179.780],
  ["M9", 255.952, 185.780],
  ["M9", 255.952, 191.780],
  ["M9", 262.202, 179.780],
  ["M9", 262.202, 185.780],
  ["M9", 262.202, 191.780],
  ["M9", 299.702, 29.780],
  ["M9", 299.702, 35.780],
  ["M9", 299.702, 41.780],
  ["M9", 305.952, 29.780],
  ["M9", 305.952, 35.780],
  ["M9", 305.952, 41.780],
  ["M9", 299.702, 79.780],
  ["M9", 299.702, 85.780],
  ["M9", 299.702, 91.780],
  ["M9", 305.952, 79.780],
  ["M9", 305.952, 85.780],
  ["M9", 305.952, 91.780],
  ["M9", 299.702, 129.780],
  ["M9", 299.702, 135.780],
  ["M9", 299.702, 141.780],
  ["M9", 305.952, 129.780],
  ["M9", 305.952, 135.780],
  ["M9", 305.952, 141.780],
  ["M9", 299.702, 179.780],
  ["M9", 299.702, 185.780],
  ["M9", 299.702, 191.780],
  ["M9", 305.952, 179.780],
  ["M9", 305.952, 185.780],
  ["M9", 305.952, 191.780],
]
