// ============================================================================
// bench.f
// Testbench sources after the RTL list
// ============================================================================

-f rtl/files.f
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tb/falcon_foe_tb.sv
