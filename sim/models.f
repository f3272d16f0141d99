tb/pfp_fault_pkg.sv
rtl/models/fakeregfile_128x64.v
rtl/models/fakeregfile_64x64.v
sim/kit_cells.sv
