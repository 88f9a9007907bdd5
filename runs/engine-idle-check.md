# Registered engine idle and its testbench check

Commit 4daf00b drives each engine's `idle` output from two registers (`idle_last`, the idle
state of the last cycle, and `woken`, a command or line beat taken in that cycle) instead of
from the engine's state through three LUT levels. The change answers the core_clk miss of
seed 3 in the release run of 7f091d9 (`runs/release-1.3.md`): engines[0].rsp_valid to
dispatch.quiet, 13.62 ns, of which 11.14 ns routing.

## Runs

| Run | Build | Result |
|---|---|---|
| CI scenario set, `run_scenarios.py --set ci --jobs 6` | 4daf00b, `engine_idle_check.sv` bound into every engine | 91 passed, 0 failed |
| Planted fault, `make -C tb mutant`, `assign idle = idle_last;` in `rtl/rip_engine.sv`, scenario `one_tile` | 4daf00b | FAIL, 4 testbench assertion failures (one per engine, first at 376.275 us) |

The planted fault drops `woken`, so `idle` stays high for one cycle after an idle engine
accepts a command; the check fails on it as it must. The check was not run on the
gate-level netlist, whose instance names it cannot bind to.
