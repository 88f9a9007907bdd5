yosys -import
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
set build $::env(RIP_BUILD)

read_slang --empty-blackboxes -v $cells -f rtl/files.f --top rip_top
hierarchy -check -top rip_top
synth_ecp5 -top rip_top -nowidelut -json $build/synth/rip_top.json
tee -o $build/synth/utilization.txt stat
