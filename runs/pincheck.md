# Pin check

`scripts/pincheck.py` (`make pincheck`) reads `constraints/rip_top.lpf`,
`constraints/rip_top.ports`, the port table of `doc/pins.rst`, the port list of
`rtl/rip_top.sv` and the CABGA554 part of the Trellis database. Each rule is counted
once per port bit, and the script exits nonzero on any failure. An input it cannot read
or a line it does not understand is a failure.

## Runs

`rtl/rip_top.sv` does not exist yet, so `make pincheck` fails on the missing top level:

```
FAIL: top level rtl/rip_top.sv not found, its ports were not compared
1101 passed, 1 failed
make: *** [Makefile:22: pincheck] Error 1
```

The comparison with a top level was run on a copy of the placement test top renamed to
`rip_top`, which has every port of the plan:

```
$ python3 scripts/pincheck.py --top build/board/pincheck/rip_top.sv
1195 passed, 0 failed
```

Each of the mutated inputs below was made under `build/board/pincheck` and fails:

| Input | Change | Result |
|---|---|---|
| `moved.lpf` | tx_data[5] from K22 to W1 | 4 failed, exit 1 |
| `clock.lpf` | clk100 from W2 to W3 | 2 failed, exit 1 |
| `standard.lpf` | rx_data[2] without DIFFRESISTOR, sdram_a[4] as LVCMOS25 | 3 failed, exit 1 |
| `twice.lpf` | host_irq on C5 (spi_mosi's pin), an extra `BANK` line | 3 failed, exit 1 |
| `wide_top.sv` | sdram_ba declared 3 bits wide | 1 failed, exit 1 |
| `none.lpf` | file missing | 1 failed, exit 1 |

```
$ python3 scripts/pincheck.py --lpf build/board/pincheck/moved.lpf --top build/board/pincheck/rip_top.sv
FAIL: tx_data[5]: LPF puts it on W1, the pin table on K22
FAIL: tx_data[5]: pin W1 is in bank 6, the plan allows bank 2/3
FAIL: tx_data[5]: LVDS on pin W1, PIO B, not the true pin A of an A/B pair
FAIL: bank 6: standards ['LVCMOS33', 'LVDS'] need different VCCIO
1188 passed, 4 failed

$ python3 scripts/pincheck.py --lpf build/board/pincheck/standard.lpf --top build/board/pincheck/rip_top.sv
FAIL: rx_data[2]: LVDS input without DIFFRESISTOR=100
FAIL: sdram_a[4]: IO_TYPE is LVCMOS25, the port list says LVCMOS33
FAIL: bank 4: standards ['LVCMOS25', 'LVCMOS33'] need different VCCIO
1191 passed, 3 failed
```

The first version reported the pin itself as its own complement when an LVDS port sat on
a B pin (`complement pin W1 of W1 is also located to a port`). The complement is now
looked up only for an A pin. The first version also took the bank voltage from the port
list instead of the LPF, so the LVCMOS25 address line gave no bank failure. It now uses
the LPF's IO_TYPE.

## Not checked

The script does not check timing, drive strength against the board, or that a pin
change keeps the board routable. Pins of the LPF that are not top-level ports fail, but
spare pins are not listed anywhere.
