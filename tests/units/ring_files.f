../../rtl/ddsu_sync.v
../../rtl/ddsu_reset_sync.v
../../rtl/ddsu_clock_gate.v
../../rtl/ddsu_seed_ram.v
../../rtl/ddsu_seed.v
../../rtl/ddsu_ring.v
../../tb/models/fakeram_256x64.v
ring_tb.sv
