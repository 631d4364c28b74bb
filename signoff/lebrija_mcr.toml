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
  ["M9", 19.180, 5.860], ["M9", 19.180, 11.860], ["M9", 19.180, 17.860],
  ["M9", 19.180, 55.860], ["M9", 19.180, 61.860], ["M9", 19.180, 67.860],
  ["M9", 19.180, 105.860], ["M9", 19.180, 111.860], ["M9", 19.180, 117.860],
  ["M9", 19.180, 155.860], ["M9", 19.180, 161.860], ["M9", 19.180, 167.860],
  ["M9", 69.180, 5.860], ["M9", 69.180, 11.860], ["M9", 69.180, 17.860],
  ["M9", 69.180, 55.860], ["M9", 69.180, 61.860], ["M9", 69.180, 67.860],
  ["M9", 69.180, 105.860], ["M9", 69.180, 111.860], ["M9", 69.180, 117.860],
  ["M9", 69.180, 155.860], ["M9", 69.180, 161.860], ["M9", 69.180, 167.860],
  ["M9", 119.180, 5.860], ["M9", 119.180, 11.860], ["M9", 119.180, 17.860],
  ["M9", 119.180, 55.860], ["M9", 119.180, 61.860], ["M9", 119.180, 67.860],
  ["M9", 119.180, 105.860], ["M9", 119.180, 111.860], ["M9", 119.180, 117.860],
  ["M9", 119.180, 155.860], ["M9", 119.180, 161.860], ["M9", 119.180, 167.860],
  ["M9", 169.180, 5.860], ["M9", 169.180, 11.860], ["M9", 169.180, 17.860],
  ["M9", 169.180, 55.860], ["M9", 169.180, 61.860], ["M9", 169.180, 67.860],
  ["M9", 169.180, 105.860], ["M9", 169.180, 111.860], ["M9", 169.180, 117.860],
  ["M9", 169.180, 155.860], ["M9", 169.180, 161.860], ["M9", 169.180, 167.860],
  ["M9", 219.180, 5.860], ["M9", 219.180, 11.860], ["M9", 219.180, 17.860],
  ["M9", 219.180, 55.860], ["M9", 219.180, 61.860], ["M9", 219.180, 67.860],
  ["M9", 219.180, 105.860], ["M9", 219.180, 111.860], ["M9", 219.180, 117.860],
  ["M9", 219.180, 155.860], ["M9", 219.180, 161.860], ["M9", 219.180, 167.860],
  ["M9", 269.180, 5.860], ["M9", 269.180, 11.860], ["M9", 269.180, 17.860],
  ["M9", 269.180, 55.860], ["M9", 269.180, 61.860], ["M9", 269.180, 67.860],
  ["M9", 269.180, 105.860], ["M9", 269.180, 111.860], ["M9", 269.180, 117.860],
  ["M9", 269.180, 155.860], ["M9", 269.180, 161.860], ["M9", 269.180, 167.860],
]
sources.VSS = [
  ["M9", 37.930, 30.860], ["M9", 37.930, 36.860], ["M9", 37.930, 42.860], ["M9", 50.430, 30.860], ["M9", 50.430, 36.860], ["M9", 50.430, 42.860],
  ["M9", 37.930, 80.860], ["M9", 37.930, 86.860], ["M9", 37.930, 92.860], ["M9", 50.430, 80.860], ["M9", 50.430, 86.860], ["M9", 50.430, 92.860],
  ["M9", 37.930, 130.860], ["M9", 37.930, 136.860], ["M9", 37.930, 142.860], ["M9", 50.430, 130.860], ["M9", 50.430, 136.860], ["M9", 50.430, 142.860],
  ["M9", 37.930, 180.860], ["M9", 37.930, 186.860], ["M9", 37.930, 192.860], ["M9", 50.430, 180.860], ["M9", 50.430, 186.860], ["M9", 50.430, 192.860],
  ["M9", 87.930, 30.860], ["M9", 87.930, 36.860], ["M9", 87.930, 42.860], ["M9", 100.430, 30.860], ["M9", 100.430, 36.860], ["M9", 100.430, 42.860],
  ["M9", 87.930, 80.860], ["M9", 87.930, 86.860], ["M9", 87.930, 92.860], ["M9", 100.430, 80.860], ["M9", 100.430, 86.860], ["M9", 100.430, 92.860],
  ["M9", 87.930, 130.860], ["M9", 87.930, 136.860], ["M9", 87.930, 142.860], ["M9", 100.430, 130.860], ["M9", 100.430, 136.860], ["M9", 100.430, 142.860],
  ["M9", 87.930, 180.860], ["M9", 87.930, 186.860], ["M9", 87.930, 192.860], ["M9", 100.430, 180.860], ["M9", 100.430, 186.860], ["M9", 100.430, 192.860],
  ["M9", 137.930, 30.860], ["M9", 137.930, 36.860], ["M9", 137.930, 42.860], ["M9", 150.430, 30.860], ["M9", 150.430, 36.860], ["M9", 150.430, 42.860],
  ["M9", 137.930, 80.860], ["M9", 137.930, 86.860], ["M9", 137.930, 92.860], ["M9", 150.430, 80.860], ["M9", 150.430, 86.860], ["M9", 150.430, 92.860],
  ["M9", 137.930, 130.860], ["M9", 137.930, 136.860], ["M9", 137.930, 142.860], ["M9", 150.430, 130.860], ["M9", 150.430, 136.860], ["M9", 150.430, 142.860],
  ["M9", 137.930, 180.860], ["M9", 137.930, 186.860], ["M9", 137.930, 192.860], ["M9", 150.430, 180.860], ["M9", 150.430, 186.860], ["M9", 150.430, 192.860],
  ["M9", 187.930, 30.860], ["M9", 187.930, 36.860], ["M9", 187.930, 42.860], ["M9", 200.430, 30.860], ["M9", 200.430, 36.860], ["M9", 200.430, 42.860],
  ["M9", 187.930, 80.860], ["M9", 187.930, 86.860], ["M9", 187.930, 92.860], ["M9", 200.430, 80.860], ["M9", 200.430, 86.860], ["M9", 200.430, 92.860],
  ["M9", 187.930, 130.860], ["M9", 187.930, 136.860], ["M9", 187.930, 142.860], ["M9", 200.430, 130.860], ["M9", 200.430, 136.860], ["M9", 200.430, 142.860],
  ["M9", 187.930, 180.860], ["M9", 187.930, 186.860], ["M9", 187.930, 192.860], ["M9", 200.430, 180.860], ["M9", 200.430, 186.860], ["M9", 200.430, 192.860],
  ["M9", 237.930, 30.860], ["M9", 237.930, 36.860], ["M9", 237.930, 42.860], ["M9", 250.430, 30.860], ["M9", 250.430, 36.860], ["M9", 250.430, 42.860],
  ["M9", 237.930, 80.860], ["M9", 237.930, 86.860], ["M9", 237.930, 92.860], ["M9", 250.430, 80.860], ["M9", 250.430, 86.860], ["M9", 250.430, 92.860],
  ["M9", 237.930, 130.860], ["M9", 237.930, 136.860], ["M9", 237.930, 142.860], ["M9", 250.430, 130.860], ["M9", 250.430, 136.860], ["M9", 250.430, 142.860],
  ["M9", 237.930, 180.860], ["M9", 237.930, 186.860], ["M9", 237.930, 192.860], ["M9", 250.430, 180.860], ["M9", 250.430, 186.860], ["M9", 250.430, 192.860],
  ["M9", 287.930, 30.860], ["M9", 287.930, 36.860], ["M9", 287.930, 42.860], ["M9", 300.430, 30.860], ["M9", 300.430, 36.860], ["M9", 300.430, 42.860],
  ["M9", 287.930, 80.860], ["M9", 287.930, 86.860], ["M9", 287.930, 92.860], ["M9", 300.430, 80.860], ["M9", 300.430, 86.860], ["M9", 300.430, 92.860],
  ["M9", 287.930, 130.860], ["M9", 287.930, 136.860], ["M9", 287.930, 142.860], ["M9", 300.430, 130.860], ["M9", 300.430, 136.860], ["M9", 300.430, 142.860],
  ["M9", 287.930, 180.860], ["M9", 287.930, 186.860], ["M9", 287.930, 192.860], ["M9", 300.430, 180.860], ["M9", 300.430, 186.860], ["M9", 300.430, 192.860],
]
