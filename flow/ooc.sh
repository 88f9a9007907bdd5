#!/bin/sh
# usage: flow/ooc.sh BUILD [UNIT...]
# Each unit is synthesized alone and placed out of context about a third faster than its clock.
set -eu
build=$1
shift
units=${*:-"rip_merge:100 rip_cache:100 rip_walker:100 rip_engine:100 rip_rx_link:107 rip_sdram_ctrl:166"}
status=0
for entry in $units; do
  unit=${entry%%:*}
  freq=${entry##*:}
  out=$build/ooc/$unit
  mkdir -p "$out"
  yosys -q -l "$out/yosys.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang -f rtl/files.f --top $unit; hierarchy -top $unit; synth_ecp5 -top $unit -nowidelut -json $out/$unit.json; tee -o $out/utilization.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --json "$out/$unit.json" --freq "$freq" --report "$out/report.json" \
    -l "$out/nextpnr.log" -q || status=1
  grep "Max frequency" "$out/nextpnr.log" | tail -n 1 | sed "s/^/$unit: /"
done
exit $status
