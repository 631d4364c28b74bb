rtl/lebrija_mcr_pkg.sv
rtl/copy_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/clock_reset.sv
rtl/config_regs.sv
rtl/status_counters.sv
rtl/header_ram.sv
rtl/xlat_cache_ram.sv
rtl/header_store.sv
rtl/ingress.sv
rtl/dest_slice.sv
rtl/egress.sv
rtl/xlat_unit.sv
rtl/lebrija_mcr.sv
models/fakeram_256x64.sv
models/fakeregfile_128x64.sv
tb/lebrija_mcr_ref.sv
tb/lebrija_mcr_agents.sv
tb/lebrija_mcr_bench.sv
tb/lebrija_mcr_tb.sv
