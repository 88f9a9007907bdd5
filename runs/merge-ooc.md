# Merge out-of-context timing

The merge (`rip_merge` with its twelve `rip_merge_bank` instances) was synthesized alone and placed and routed without I/O, with the clock constrained to 100 MHz, which is the core clock of 75 MHz plus a third. The commands were:

    yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/rip_merge_bank.sv rtl/rip_merge.sv; synth_ecp5 -nowidelut -top rip_merge -json merge.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 --json merge.json

## First run

The first version chose each cycle's grants with a greedy pass over the four engines in rotating order, taking every engine's first free bank. The routed result was 51.43 MHz. The critical path ran from a window valid bit through about fourteen LUT levels of the grant chain, then through the slot select and back into the window valid bits, all in one cycle.

## Fix

The issue path was split into three registered steps. The grant is now decided from registered per-bank entry counts, the granted slot is picked in the next cycle and its word is read out in the cycle after that. The greedy pass was replaced by a fixed rotation in which every engine owns one bank index per cycle and an engine with nothing for its own bank may take an idle owner's bank, nearer neighbours first. No grant then depends on more than three other engines, and the chain is a few LUT levels deep.

After the fix the critical path moved into the bank read-modify-write loop (forward select, four-way forward mux and per-pixel max into `word3`), where it stays inside one bank:

    Info: Critical path report for clock 'clk' (posedge -> posedge):
    Info:   clk-to-q  0.46  0.46 Source g_frame[1].g_bank[3].bank.fwd5_TRELLIS_FF_Q.Q
    Info:      setup  0.00  10.04 Source g_frame[1].g_bank[3].bank.word3_TRELLIS_FF_Q_9.DI
    ERROR: Max frequency for clock 'clk': 99.56 MHz (FAIL at 100.00 MHz)

The window was then raised from six to eight entries and a third neighbour was allowed to claim a bank, because six entries with two neighbours gave only 80.6% of bank cycles in the merge bring-up testbench, short of the 85% that the architecture requires. That run closed at 95.02 MHz, with the critical path from `upd_ready` through the accept decode into the per-frame count of outstanding updates (eleven LUT levels, 8 ns of it routing). Accepted updates are now counted one cycle late from registered copies. This is safe because an engine's mark reaches the frame at least two cycles after its last update, so the count is never seen at zero too early. The last run meets 100 MHz, and its critical path runs from a bank's forward select through the drain collect tree:

    Info:   clk-to-q  0.46  0.46 Source g_frame[2].g_bank[0].bank.fwd4_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.90 Source collect_data_TRELLIS_FF_Q_28.DI
    Info: Max frequency for clock 'clk': 100.98 MHz (PASS at 100.00 MHz)

## Results

Bank use was measured in a Verilator testbench with all four engines offering uniformly random words every cycle (96,000 updates over six tiles, read back and compared word by word).

| Run | Issue logic | LUT4 | FF | DP16KD | Routed fmax | Bank use |
|---|---|---|---|---|---|---|
| 1 | greedy, 6 entries | 17,340 | 13,970 | 48 | 51.43 MHz | not measured |
| 2 | rotation, 2 neighbours, 6 entries | 15,960 | 14,090 | 48 | 99.56 MHz | 80.6% |
| 3 | rotation, 3 neighbours, 8 entries | 16,808 | 15,254 | 48 | 95.02 MHz | 85.5% |
| 4 | as run 3, accept counted from registers | 16,789 | 15,266 | 48 | 100.98 MHz | 85.5% |

The twelve banks map to 48 DP16KD as planned (four per bank). The drain buffer uses 41 distributed RAM cells.

## Open points

The margin at 100 MHz is 0.1 ns, so the result should be expected to move with the seed and with the placement of the full design. The merge needs about 16,800 LUTs against the 12,000 estimated, mostly in the twelve bank loops (about 830 LUTs each, half of them in the forward mux). Hold was not reported by these runs and only the default seed was tried. The bank-use figures come from a random workload in the bring-up testbench, not from the reference model's layouts.
