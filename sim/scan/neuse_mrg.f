sim/scan/scan_tb.sv
sim/models/ICGx1_ASAP7_75t_L.v
sim/models/fakeregfile_128x64.v
sim/models/fakeram7_128x64.v
sim/models/fakeram7_256x256.v
