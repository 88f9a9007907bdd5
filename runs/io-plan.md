# I/O plan placement run

The pin plan, the LVDS buffers, the three PLLs, both edge clock sides and the 7:1
gearboxes were taken through synthesis, placement, routing and packing on a test top
that instantiates `rip_clocks`, `rip_rx_phy` and `rip_tx_phy` with every top-level port
of the pin plan. The test top (kept in the build area only) drives the transmit lanes
with a rotating pattern, folds the received words into a register read in the core
domain, shifts SPI bits into a control register and runs a counter on every SDRAM
output, with the data bus tristated and read back.

```
yosys: read_slang --empty-blackboxes -v <yosys datdir>/ecp5/cells_bb.v rtl/rip_clocks.sv \
         rtl/rip_rx_phy.sv rtl/rip_tx_phy.sv io_top.sv --top io_top
       synth_ecp5 -top io_top -json io_top.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json io_top.json \
  --lpf constraints/rip_top.lpf --textcfg io_top.config --report report.json
ecppack io_top.config io_top.bit
```

Tools: yosys 0.69, nextpnr-0.11.1, ecppack from Project Trellis 1.4. Default seed.

## Failures and fixes

**Primitive parameters.** `read_verilog -lib +/ecp5/cells_bb.v` followed by `read_slang`
stops with `parameter 'PLLRST_ENA' does not exist in 'EHXPLLL'` for every parameter of
every primitive. With `-Wno-undefined-param-override` the build passes, but the
parameters are silently dropped (a CLKDIVF with `DIV("3.5")` came out with no DIV at
all). Reading the cell library through slang itself, `read_slang --empty-blackboxes -v
cells_bb.v`, keeps them: the netlist shows `DIV "3.5"` and all PLL dividers.

**Clock lane gearbox.** The first placement stopped with

```
ERROR: IDDR71B 'rx_phy.clock_gearbox' D input must be connected only to a top level input
```

The rx_clk pad drives the receive PLL as well, and the nextpnr packer accepts no second
load on the input of an IDDR71B (the same holds for DELAYF). The clock lane gearbox and
its `rx_clk_bits` output were removed from `rip_rx_phy`.

**Bridge input.** With `CLK1` of ECLKBRIDGECS tied to 0 the packer stopped with
`Unable to route edge clock source '$PACKER_GND_NET' to pin 'clocks.tx_bridge.CLK1'
using dedicated routing`. `CLK1` is now left open.

**PLL corners.** The next run routed, but the packer had placed the PLLs in the wrong
corners. It gives a PLL whose input comes from a pad the nearest free PLL, and the
transmit PLL took the lower-left one before the system PLL:

```
Info: placed PLL 'clocks.rx_pll' at bel 'X1/Y4/EHXPLL_UL'
Info: placed PLL 'clocks.tx_pll' at bel 'X2/Y94/EHXPLL_LL'
Info: placed PLL 'clocks.sys_pll' at bel 'X124/Y94/EHXPLL_LR'
```

Each PLL now carries a `BEL` attribute. The same run warned `Trellis limitation: DRIVE
can only be set on 3V3 IO pins` for beam_blank (LVCMOS25), so `DRIVE` was removed there.

| Item | Routed run before the fixes | Final run |
|---|---|---|
| system PLL | lower right | lower left, beside clk100 (W2) |
| transmit PLL | lower left | lower right, `E2_JECLKI0 G_JLRCPLL0CLKOP` |
| receive PLL | upper left | upper left, `W2_ECLKI0 G_JULCPLL0CLKOP` |
| transmit edge clock | bank 2 and 3 ECLK1 | bank 2 and 3 ECLK0 |
| warnings | 1 (DRIVE on LVCMOS25) | 0 |

## Final run

```
Info: Promoted 'tx_eclk' to bank 3 ECLK0.
Info: Promoted 'tx_eclk' to bank 2 ECLK0.
Info: Promoted 'rx_eclk' to bank 7 ECLK0.
Info:     Derived frequency constraint of 75.0 MHz for net core_clk
Info:     Derived frequency constraint of 125.0 MHz for net sdram_clk_i
Info:     Derived frequency constraint of 280.0 MHz for net tx_eclk$eclk2_0
Info:     Derived frequency constraint of 280.0 MHz for net tx_eclk$eclk3_0
Info:     Derived frequency constraint of 80.0 MHz for net rx_sclk
Info:     Derived frequency constraint of 80.0 MHz for net tx_sclk
Info: 	          TRELLIS_IO:      88/    365    24%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             IOLOGIC:      22/    224     9%
Info: 	             CLKDIVF:       2/      4    50%
Info: 	           ECLKSYNCB:       2/     10    20%
Info: 	        ECLKBRIDGECS:       1/      2    50%
Info: Max frequency for clock '$glbnet$sdram_clk_i': 309.79 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock     '$glbnet$rx_sclk': 298.33 MHz (PASS at 80.01 MHz)
Info: Max frequency for clock    '$glbnet$core_clk': 153.09 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock     '$glbnet$tx_sclk': 208.99 MHz (PASS at 80.01 MHz)
```

nextpnr derives every PLL and CLKDIVF output from the two `FREQUENCY PORT` lines
(clk100 and rx_clk), so the LPF needs no constraint on a derived clock. The 22 IOLOGIC
sites are the 4 IDDR71B (each with its DELAYF) and the 18 ODDR71B, all at PIO A.
The five LVDS inputs carry `PIOA.DIFFRESISTOR 100` in the routed configuration, and
banks 2, 3 and 7 show `BANK.VCCIO 2V5` with `BANK.LVDSO ON`. ecppack packed the result.
Synthesis, placement and routing took 21 s.

## Not covered

The run shows that the tools accept the plan. It says nothing about the timing of the
real design, and the test logic is not the image. The ALIGNWD input of the IDDR71B is
routed to the IOLOGIC SLIP pin, but its effect and the gearbox bit order were not
simulated, because no simulation model of IDDR71B or ODDR71B is on the machine. Only
the default seed was run. No hold report was examined beyond the absence of errors.
