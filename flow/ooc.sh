#!/bin/sh
# usage: [SEED=N] flow/ooc.sh BUILD [UNIT:MHZ...]
# Each unit is synthesized alone and placed out of context about a third faster than its clock.
set -u
build=$1
shift
units=${*:-"rip_merge:100 rip_cache:100 rip_walker:100 rip_engine:100 rip_rx_link:107 rip_sdram_ctrl:166 rip_diag:100 rip_stripe_ctrl:100"}
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
seed=${SEED:-}
status=0

for entry in $units; do
  unit=${entry%%:*}
  freq=${entry##*:}
  # a seed gets a folder of its own, so that seeds can run side by side
  out=$build/ooc/$unit${seed:+/seed$seed}
  mkdir -p "$out"
  rm -f "$out/$unit.json" "$out/nextpnr.log" "$out/report.json"

  # The SDRAM PHY's I/O registers need pin-locked buffers, so the controller
  # is placed with a fabric stand-in. Its core side keeps the core clock's aim.
  files=$(cat rtl/files.f)
  prepack=
  clocks=clk
  case $unit in
    rip_rx_link)
      clocks="rx_sclk core_clk" ;;
    rip_sdram_ctrl)
      files="$(grep -v rip_sdram_phy.sv rtl/files.f) flow/ooc_sdram_phy.sv"
      prepack="--pre-pack flow/ooc_sdram_clocks.py"
      clocks="sdram_clk core_clk" ;;
  esac

  # synthesis
  if ! yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes -v $cells $(echo $files) --top $unit; hierarchy -top $unit; synth_ecp5 -top $unit -nowidelut -json $out/$unit.json; tee -o $out/utilization.txt stat"; then
    echo "$unit: synthesis failed, see $out/yosys.log"
    status=1
  fi

  # place and route
  # nextpnr also exits with an error when a clock misses its aim, so the
  # figures below are printed either way.
  if [ -f "$out/$unit.json" ]; then
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
      --json "$out/$unit.json" --freq "$freq" $prepack ${seed:+--seed $seed} \
      --report "$out/report.json" -l "$out/nextpnr.log" -q \
      || { echo "$unit: nextpnr exit $?"; status=1; }
  fi

  # routed figures
  # The placer reports every clock as well, so only lines after the router
  # has finished count.
  touch "$out/nextpnr.log"
  awk '/Routing complete|Router2 time/ { routed = 1 } routed && /Max frequency for clock/' \
    "$out/nextpnr.log" > "$out/fmax.txt"
  for clock in $clocks; do
    line=$(grep "Max frequency for clock *'$clock'" "$out/fmax.txt" | tail -n 1)
    if [ -z "$line" ]; then
      echo "$unit: no routed Max frequency line for $clock in $out/nextpnr.log"
      status=1
    else
      echo "$unit${seed:+ seed $seed}: $line"
    fi
  done
done

exit $status
