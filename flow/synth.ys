read_verilog -lib +/ecp5/cells_bb.v
read_slang -F rtl/files.f --top rip_top
hierarchy -check -top rip_top
synth_ecp5 -top rip_top -nowidelut -json build/synth/rip_top.json
tee -o build/synth/utilization.txt stat
check -assert
