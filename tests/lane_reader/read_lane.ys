read_verilog -sv -lib rtl/macros/fakeregfile_128x64.v
read_slang --top vtx_lane --ignore-timing --ignore-assertions -Iconfig/vtx -Irtl rtl/vtx_pkg.sv rtl/vtx_sram_rf_128x64.sv rtl/vtx_lane.sv
proc
flatten
opt_clean
bwmuxmap
rename vtx_lane vtx_lane_read
write_verilog -noattr build/lane-reader/vtx_lane_read.v
