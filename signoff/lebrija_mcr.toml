# ==============================================================================
# lebrija_mcr.toml
# Sign-off configuration of the Lebrija-MCR block
# ==============================================================================

include  = "signoff/lebrija_mcr.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/lebrija_mcr/synth/lebrija_mcr.v"
def   = "build/lebrija_mcr/7_final.def"
gds   = "build/lebrija_mcr/7_final.gds"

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
input_ns = [0.0, 0.400]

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
# The points follow the bump list of the floorplan and move with the outline.
sources.VDD = [
  ["M9", 17.020, 3.700],
  ["M9", 17.020, 9.700],
  ["M9", 17.020, 15.700],
  ["M9", 17.020, 53.700],
  ["M9", 17.020, 59.700],
  ["M9", 17.020, 65.700],
  ["M9", 17.020, 103.700],
  ["M9", 17.020, 109.700],
  ["M9", 17.020, 115.700],
  ["M9", 17.020, 153.700],
  ["M9", 17.020, 159.700],
  ["M9", 17.020, 165.700],
  ["M9", 67.020, 3.700],
  ["M9", 67.020, 9.700],
  ["M9", 67.020, 15.700],
  ["M9", 67.020, 53.700],
  ["M9", 67.020, 59.700],
  ["M9", 67.020, 65.700],
  ["M9", 67.020, 103.700],
  ["M9", 67.020, 109.700],
  ["M9", 67.020, 115.700],
  ["M9", 67.020, 153.700],
  ["M9", 67.020, 159.700],
  ["M9", 67.020, 165.700],
  ["M9", 117.020, 3.700],
  ["M9", 117.020, 9.700],
  ["M9", 117.020, 15.700],
  ["M9", 117.020, 53.700],
  ["M9", 117.020, 59.700],
  ["M9", 117.020, 65.700],
  ["M9", 117.020, 103.700],
  ["M9", 117.020, 109.700],
  ["M9", 117.020, 115.700],
  ["M9", 117.020, 153.700],
  ["M9", 117.020, 159.700],
  ["M9", 117.020, 165.700],
  ["M9", 167.020, 3.700],
  ["M9", 167.020, 9.700],
  ["M9", 167.020, 15.700],
  ["M9", 167.020, 53.700],
  ["M9", 167.020, 59.700],
  ["M9", 167.020, 65.700],
  ["M9", 167.020, 103.700],
  ["M9", 167.020, 109.700],
  ["M9", 167.020, 115.700],
  ["M9", 167.020, 153.700],
  ["M9", 167.020, 159.700],
  ["M9", 167.020, 165.700],
  ["M9", 217.020, 3.700],
  ["M9", 217.020, 9.700],
  ["M9", 217.020, 15.700],
  ["M9", 217.020, 53.700],
  ["M9", 217.020, 59.700],
  ["M9", 217.020, 65.700],
  ["M9", 217.020, 103.700],
  ["M9", 217.020, 109.700],
  ["M9", 217.020, 115.700],
  ["M9", 217.020, 153.700],
  ["M9", 217.020, 159.700],
  ["M9", 217.020, 165.700],
  ["M9", 267.020, 3.700],
  ["M9", 267.020, 9.700],
  ["M9", 267.020, 15.700],
  ["M9", 267.020, 53.700],
  ["M9", 267.020, 59.700],
  ["M9", 267.020, 65.700],
  ["M9", 267.020, 103.700],
  ["M9", 267.020, 109.700],
  ["M9", 267.020, 115.700],
  ["M9", 267.020, 153.700],
  ["M9", 267.020, 159.700],
  ["M9", 267.020, 165.700],
]
sources.VSS = [
  ["M9", 48.270, 28.700],
  ["M9", 48.270, 34.700],
  ["M9", 48.270, 40.700],
  ["M9", 48.270, 78.700],
  ["M9", 48.270, 84.700],
  ["M9", 48.270, 90.700],
  ["M9", 48.270, 128.700],
  ["M9", 48.270, 134.700],
  ["M9", 48.270, 140.700],
  ["M9", 48.270, 178.700],
  ["M9", 48.270, 184.700],
  ["M9", 48.270, 190.700],
  ["M9", 98.270, 28.700],
  ["M9", 98.270, 34.700],
  ["M9", 98.270, 40.700],
  ["M9", 98.270, 78.700],
  ["M9", 98.270, 84.700],
  ["M9", 98.270, 90.700],
  ["M9", 98.270, 128.700],
  ["M9", 98.270, 134.700],
  ["M9", 98.270, 140.700],
  ["M9", 98.270, 178.700],
  ["M9", 98.270, 184.700],
  ["M9", 98.270, 190.700],
  ["M9", 148.270, 28.700],
  ["M9", 148.270, 34.700],
  ["M9", 148.270, 40.700],
  ["M9", 148.270, 78.700],
  ["M9", 148.270, 84.700],
  ["M9", 148.270, 90.700],
  ["M9", 148.270, 128.700],
  ["M9", 148.270, 134.700],
  ["M9", 148.270, 140.700],
  ["M9", 148.270, 178.700],
  ["M9", 148.270, 184.700],
  ["M9", 148.270, 190.700],
  ["M9", 198.270, 28.700],
  ["M9", 198.270, 34.700],
  ["M9", 198.270, 40.700],
  ["M9", 198.270, 78.700],
  ["M9", 198.270, 84.700],
  ["M9", 198.270, 90.700],
  ["M9", 198.270, 128.700],
  ["M9", 198.270, 134.700],
  ["M9", 198.270, 140.700],
  ["M9", 198.270, 178.700],
  ["M9", 198.270, 184.700],
  ["M9", 198.270, 190.700],
  ["M9", 248.270, 28.700],
  ["M9", 248.270, 34.700],
  ["M9", 248.270, 40.700],
  ["M9", 248.270, 78.700],
  ["M9", 248.270, 84.700],
  ["M9", 248.270, 90.700],
  ["M9", 248.270, 128.700],
  ["M9", 248.270, 134.700],
  ["M9", 248.270, 140.700],
  ["M9", 248.270, 178.700],
  ["M9", 248.270, 184.700],
  ["M9", 248.270, 190.700],
  ["M9", 298.270, 28.700],
  ["M9", 298.270, 34.700],
  ["M9", 298.270, 40.700],
  ["M9", 298.270, 78.700],
  ["M9", 298.270, 84.700],
  ["M9", 298.270, 90.700],
  ["M9", 298.270, 128.700],
  ["M9", 298.270, 134.700],
  ["M9", 298.270, 140.700],
  ["M9", 298.270, 178.700],
  ["M9", 298.270, 184.700],
  ["M9", 298.270, 190.700],
]
