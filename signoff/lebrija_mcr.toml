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
reason = "The divider flops take core_clk from the root through their own pad buffers, ahead of the tree, so that the divided clocks reach 450 ps; div_sync, their only port, has its outside budget cut by that lead"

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
reason = "Asserted and released through the two-stage synchronizers on core_clk and, for the translation ports, on xlat_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "Asserted and released through the two-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["xlat_rst_n"]
modes  = ["func"]
reason = "Asserted and released through the two-stage synchronizer on xlat_clk"

# ------------------------------------------------------------------------------
# Faults of the translation unit, planted again
# ------------------------------------------------------------------------------

# Each patch takes back one mend of rtl/xlat_unit.sv; the bench's cases of
# the interface specification, sections 3.2, 6.1 and 6.2, must catch it

[[fault]]
patch = "tests/faults/early_completion.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/crossing_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_over_walk.patch"
fails = "bench"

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
  ["M9", 3.043, 4.780],
  ["M9", 3.043, 10.780],
  ["M9", 3.043, 16.780],
  ["M9", 9.293, 4.780],
  ["M9", 9.293, 10.780],
  ["M9", 9.293, 16.780],
  ["M9", 3.043, 54.780],
  ["M9", 3.043, 60.780],
  ["M9", 3.043, 66.780],
  ["M9", 9.293, 54.780],
  ["M9", 9.293, 60.780],
  ["M9", 9.293, 66.780],
  ["M9", 3.043, 104.780],
  ["M9", 3.043, 110.780],
  ["M9", 3.043, 116.780],
  ["M9", 9.293, 104.780],
  ["M9", 9.293, 110.780],
  ["M9", 9.293, 116.780],
  ["M9", 3.043, 154.780],
  ["M9", 3.043, 160.780],
  ["M9", 3.043, 166.780],
  ["M9", 9.293, 154.780],
  ["M9", 9.293, 160.780],
  ["M9", 9.293, 166.780],
  ["M9", 53.043, 4.780],
  ["M9", 53.043, 10.780],
  ["M9", 53.043, 16.780],
  ["M9", 59.293, 4.780],
  ["M9", 59.293, 10.780],
  ["M9", 59.293, 16.780],
  ["M9", 53.043, 54.780],
  ["M9", 53.043, 60.780],
  ["M9", 53.043, 66.780],
  ["M9", 59.293, 54.780],
  ["M9", 59.293, 60.780],
  ["M9", 59.293, 66.780],
  ["M9", 53.043, 104.780],
  ["M9", 53.043, 110.780],
  ["M9", 53.043, 116.780],
  ["M9", 59.293, 104.780],
  ["M9", 59.293, 110.780],
  ["M9", 59.293, 116.780],
  ["M9", 53.043, 154.780],
  ["M9", 53.043, 160.780],
  ["M9", 53.043, 166.780],
  ["M9", 59.293, 154.780],
  ["M9", 59.293, 160.780],
  ["M9", 59.293, 166.780],
  ["M9", 103.043, 4.780],
  ["M9", 103.043, 10.780],
  ["M9", 103.043, 16.780],
  ["M9", 109.293, 4.780],
  ["M9", 109.293, 10.780],
  ["M9", 109.293, 16.780],
  ["M9", 103.043, 54.780],
  ["M9", 103.043, 60.780],
  ["M9", 103.043, 66.780],
  ["M9", 109.293, 54.780],
  ["M9", 109.293, 60.780],
  ["M9", 109.293, 66.780],
  ["M9", 103.043, 104.780],
  ["M9", 103.043, 110.780],
  ["M9", 103.043, 116.780],
  ["M9", 109.293, 104.780],
  ["M9", 109.293, 110.780],
  ["M9", 109.293, 116.780],
  ["M9", 103.043, 154.780],
  ["M9", 103.043, 160.780],
  ["M9", 103.043, 166.780],
  ["M9", 109.293, 154.780],
  ["M9", 109.293, 160.780],
  ["M9", 109.293, 166.780],
  ["M9", 153.043, 4.780],
  ["M9", 153.043, 10.780],
  ["M9", 153.043, 16.780],
  ["M9", 159.293, 4.780],
  ["M9", 159.293, 10.780],
  ["M9", 159.293, 16.780],
  ["M9", 153.043, 54.780],
  ["M9", 153.043, 60.780],
  ["M9", 153.043, 66.780],
  ["M9", 159.293, 54.780],
  ["M9", 159.293, 60.780],
  ["M9", 159.293, 66.780],
  ["M9", 153.043, 104.780],
  ["M9", 153.043, 110.780],
  ["M9", 153.043, 116.780],
  ["M9", 159.293, 104.780],
  ["M9", 159.293, 110.780],
  ["M9", 159.293, 116.780],
  ["M9", 153.043, 154.780],
  ["M9", 153.043, 160.780],
  ["M9", 153.043, 166.780],
  ["M9", 159.293, 154.780],
  ["M9", 159.293, 160.780],
  ["M9", 159.293, 166.780],
  ["M9", 203.043, 4.780],
  ["M9", 203.043, 10.780],
  ["M9", 203.043, 16.780],
  ["M9", 209.293, 4.780],
  ["M9", 209.293, 10.780],
  ["M9", 209.293, 16.780],
  ["M9", 203.043, 54.780],
  ["M9", 203.043, 60.780],
  ["M9", 203.043, 66.780],
  ["M9", 209.293, 54.780],
  ["M9", 209.293, 60.780],
  ["M9", 209.293, 66.780],
  ["M9", 203.043, 104.780],
  ["M9", 203.043, 110.780],
  ["M9", 203.043, 116.780],
  ["M9", 209.293, 104.780],
  ["M9", 209.293, 110.780],
  ["M9", 209.293, 116.780],
  ["M9", 203.043, 154.780],
  ["M9", 203.043, 160.780],
  ["M9", 203.043, 166.780],
  ["M9", 209.293, 154.780],
  ["M9", 209.293, 160.780],
  ["M9", 209.293, 166.780],
  ["M9", 253.043, 4.780],
  ["M9", 253.043, 10.780],
  ["M9", 253.043, 16.780],
  ["M9", 259.293, 4.780],
  ["M9", 259.293, 10.780],
  ["M9", 259.293, 16.780],
  ["M9", 253.043, 54.780],
  ["M9", 253.043, 60.780],
  ["M9", 253.043, 66.780],
  ["M9", 259.293, 54.780],
  ["M9", 259.293, 60.780],
  ["M9", 259.293, 66.780],
  ["M9", 253.043, 104.780],
  ["M9", 253.043, 110.780],
  ["M9", 253.043, 116.780],
  ["M9", 259.293, 104.780],
  ["M9", 259.293, 110.780],
  ["M9", 259.293, 116.780],
  ["M9", 253.043, 154.780],
  ["M9", 253.043, 160.780],
  ["M9", 253.043, 166.780],
  ["M9", 259.293, 154.780],
  ["M9", 259.293, 160.780],
  ["M9", 259.293, 166.780],
  ["M9", 303.043, 4.780],
  ["M9", 303.043, 10.780],
  ["M9", 303.043, 16.780],
  ["M9", 309.293, 4.780],
  ["M9", 309.293, 10.780],
  ["M9", 309.293, 16.780],
  ["M9", 303.043, 54.780],
  ["M9", 303.043, 60.780],
  ["M9", 303.043, 66.780],
  ["M9", 309.293, 54.780],
  ["M9", 309.293, 60.780],
  ["M9", 309.293, 66.780],
  ["M9", 303.043, 104.780],
  ["M9", 303.043, 110.780],
  ["M9", 303.043, 116.780],
  ["M9", 309.293, 104.780],
  ["M9", 309.293, 110.780],
  ["M9", 309.293, 116.780],
  ["M9", 303.043, 154.780],
  ["M9", 303.043, 160.780],
  ["M9", 303.043, 166.780],
  ["M9", 309.293, 154.780],
  ["M9", 309.293, 160.780],
  ["M9", 309.293, 166.780],
]
sources.VSS = [
  ["M9", 12.418, 29.780],
  ["M9", 12.418, 35.780],
  ["M9", 12.418, 41.780],
  ["M9", 6.168, 29.780],
  ["M9", 6.168, 35.780],
  ["M9", 6.168, 41.780],
  ["M9", 12.418, 79.780],
  ["M9", 12.418, 85.780],
  ["M9", 12.418, 91.780],
  ["M9", 6.168, 79.780],
  ["M9", 6.168, 85.780],
  ["M9", 6.168, 91.780],
  ["M9", 12.418, 129.780],
  ["M9", 12.418, 135.780],
  ["M9", 12.418, 141.780],
  ["M9", 6.168, 129.780],
  ["M9", 6.168, 135.780],
  ["M9", 6.168, 141.780],
  ["M9", 12.418, 179.780],
  ["M9", 12.418, 185.780],
  ["M9", 12.418, 191.780],
  ["M9", 6.168, 179.780],
  ["M9", 6.168, 185.780],
  ["M9", 6.168, 191.780],
  ["M9", 49.918, 29.780],
  ["M9", 49.918, 35.780],
  ["M9", 49.918, 41.780],
  ["M9", 56.168, 29.780],
  ["M9", 56.168, 35.780],
  ["M9", 56.168, 41.780],
  ["M9", 62.418, 29.780],
  ["M9", 62.418, 35.780],
  ["M9", 62.418, 41.780],
  ["M9", 49.918, 79.780],
  ["M9", 49.918, 85.780],
  ["M9", 49.918, 91.780],
  ["M9", 56.168, 79.780],
  ["M9", 56.168, 85.780],
  ["M9", 56.168, 91.780],
  ["M9", 62.418, 79.780],
  ["M9", 62.418, 85.780],
  ["M9", 62.418, 91.780],
  ["M9", 49.918, 129.780],
  ["M9", 49.918, 135.780],
  ["M9", 49.918, 141.780],
  ["M9", 56.168, 129.780],
  ["M9", 56.168, 135.780],
  ["M9", 56.168, 141.780],
  ["M9", 62.418, 129.780],
  ["M9", 62.418, 135.780],
  ["M9", 62.418, 141.780],
  ["M9", 49.918, 179.780],
  ["M9", 49.918, 185.780],
  ["M9", 49.918, 191.780],
  ["M9", 56.168, 179.780],
  ["M9", 56.168, 185.780],
  ["M9", 56.168, 191.780],
  ["M9", 62.418, 179.780],
  ["M9", 62.418, 185.780],
  ["M9", 62.418, 191.780],
  ["M9", 106.168, 29.780],
  ["M9", 106.168, 35.780],
  ["M9", 106.168, 41.780],
  ["M9", 112.418, 29.780],
  ["M9", 112.418, 35.780],
  ["M9", 112.418, 41.780],
  ["M9", 99.918, 29.780],
  ["M9", 99.918, 35.780],
  ["M9", 99.918, 41.780],
  ["M9", 106.168, 79.780],
  ["M9", 106.168, 85.780],
  ["M9", 106.168, 91.780],
  ["M9", 112.418, 79.780],
  ["M9", 112.418, 85.780],
  ["M9", 112.418, 91.780],
  ["M9", 99.918, 79.780],
  ["M9", 99.918, 85.780],
  ["M9", 99.918, 91.780],
  ["M9", 106.168, 129.780],
  ["M9", 106.168, 135.780],
  ["M9", 106.168, 141.780],
  ["M9", 112.418, 129.780],
  ["M9", 112.418, 135.780],
  ["M9", 112.418, 141.780],
  ["M9", 99.918, 129.780],
  ["M9", 99.918, 135.780],
  ["M9", 99.918, 141.780],
  ["M9", 106.168, 179.780],
  ["M9", 106.168, 185.780],
  ["M9", 106.168, 191.780],
  ["M9", 112.418, 179.780],
  ["M9", 112.418, 185.780],
  ["M9", 112.418, 191.780],
  ["M9", 99.918, 179.780],
  ["M9", 99.918, 185.780],
  ["M9", 99.918, 191.780],
  ["M9", 149.918, 29.780],
  ["M9", 149.918, 35.780],
  ["M9", 149.918, 41.780],
  ["M9", 156.168, 29.780],
  ["M9", 156.168, 35.780],
  ["M9", 156.168, 41.780],
  ["M9", 162.418, 29.780],
  ["M9", 162.418, 35.780],
  ["M9", 162.418, 41.780],
  ["M9", 149.918, 79.780],
  ["M9", 149.918, 85.780],
  ["M9", 149.918, 91.780],
  ["M9", 156.168, 79.780],
  ["M9", 156.168, 85.780],
  ["M9", 156.168, 91.780],
  ["M9", 162.418, 79.780],
  ["M9", 162.418, 85.780],
  ["M9", 162.418, 91.780],
  ["M9", 149.918, 129.780],
  ["M9", 149.918, 135.780],
  ["M9", 149.918, 141.780],
  ["M9", 156.168, 129.780],
  ["M9", 156.168, 135.780],
  ["M9", 156.168, 141.780],
  ["M9", 162.418, 129.780],
  ["M9", 162.418, 135.780],
  ["M9", 162.418, 141.780],
  ["M9", 149.918, 179.780],
  ["M9", 149.918, 185.780],
  ["M9", 149.918, 191.780],
  ["M9", 156.168, 179.780],
  ["M9", 156.168, 185.780],
  ["M9", 156.168, 191.780],
  ["M9", 162.418, 179.780],
  ["M9", 162.418, 185.780],
  ["M9", 162.418, 191.780],
  ["M9", 199.918, 29.780],
  ["M9", 199.918, 35.780],
  ["M9", 199.918, 41.780],
  ["M9", 206.168, 29.780],
  ["M9", 206.168, 35.780],
  ["M9", 206.168, 41.780],
  ["M9", 212.418, 29.780],
  ["M9", 212.418, 35.780],
  ["M9", 212.418, 41.780],
  ["M9", 199.918, 79.780],
  ["M9", 199.918, 85.780],
  ["M9", 199.918, 91.780],
  ["M9", 206.168, 79.780],
  ["M9", 206.168, 85.780],
  ["M9", 206.168, 91.780],
  ["M9", 212.418, 79.780],
  ["M9", 212.418, 85.780],
  ["M9", 212.418, 91.780],
  ["M9", 199.918, 129.780],
  ["M9", 199.918, 135.780],
  ["M9", 199.918, 141.780],
  ["M9", 206.168, 129.780],
  ["M9", 206.168, 135.780],
  ["M9", 206.168, 141.780],
  ["M9", 212.418, 129.780],
  ["M9", 212.418, 135.780],
  ["M9", 212.418, 141.780],
  ["M9", 199.918, 179.780],
  ["M9", 199.918, 185.780],
  ["M9", 199.918, 191.780],
  ["M9", 206.168, 179.780],
  ["M9", 206.168, 185.780],
  ["M9", 206.168, 191.780],
  ["M9", 212.418, 179.780],
  ["M9", 212.418, 185.780],
  ["M9", 212.418, 191.780],
  ["M9", 249.918, 29.780],
  ["M9", 249.918, 35.780],
  ["M9", 249.918, 41.780],
  ["M9", 256.168, 29.780],
  ["M9", 256.168, 35.780],
  ["M9", 256.168, 41.780],
  ["M9", 262.418, 29.780],
  ["M9", 262.418, 35.780],
  ["M9", 262.418, 41.780],
  ["M9", 249.918, 79.780],
  ["M9", 249.918, 85.780],
  ["M9", 249.918, 91.780],
  ["M9", 256.168, 79.780],
  ["M9", 256.168, 85.780],
  ["M9", 256.168, 91.780],
  ["M9", 262.418, 79.780],
  ["M9", 262.418, 85.780],
  ["M9", 262.418, 91.780],
  ["M9", 249.918, 129.780],
  ["M9", 249.918, 135.780],
  ["M9", 249.918, 141.780],
  ["M9", 256.168, 129.780],
  ["M9", 256.168, 135.780],
  ["M9", 256.168, 141.780],
  ["M9", 262.418, 129.780],
  ["M9", 262.418, 135.780],
  ["M9", 262.418, 141.780],
  ["M9", 249.918, 179.780],
  ["M9", 249.918, 185.780],
  ["M9", 249.918, 191.780],
  ["M9", 256.168, 179.780],
  ["M9", 256.168, 185.780],
  ["M9", 256.168, 191.780],
  ["M9", 262.418, 179.780],
  ["M9", 262.418, 185.780],
  ["M9", 262.418, 191.780],
  ["M9", 299.918, 29.780],
  ["M9", 299.918, 35.780],
  ["M9", 299.918, 41.780],
  ["M9", 306.168, 29.780],
  ["M9", 306.168, 35.780],
  ["M9", 306.168, 41.780],
  ["M9", 299.918, 79.780],
  ["M9", 299.918, 85.780],
  ["M9", 299.918, 91.780],
  ["M9", 306.168, 79.780],
  ["M9", 306.168, 85.780],
  ["M9", 306.168, 91.780],
  ["M9", 299.918, 129.780],
  ["M9", 299.918, 135.780],
  ["M9", 299.918, 141.780],
  ["M9", 306.168, 129.780],
  ["M9", 306.168, 135.780],
  ["M9", 306.168, 141.780],
  ["M9", 299.918, 179.780],
  ["M9", 299.918, 185.780],
  ["M9", 299.918, 191.780],
  ["M9", 306.168, 179.780],
  ["M9", 306.168, 185.780],
  ["M9", 306.168, 191.780],
]
