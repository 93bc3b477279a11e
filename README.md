# Dunlin-FXU

Dunlin-FXU is the cascade-mode downlink forward-and-extract unit of a small-cell
radio unit's fronthaul chip. It receives a 10GBASE-R stream of O-RAN 7.2x over
eCPRI as 128-bit words on `rx_clk`, forwards every frame to the next radio unit
on `tx_clk` after a fixed, programmable hop delay, and copies the eCPRI
messages of this unit's streams to the up-converter on `dux_clk`. Software
programs it over AXI4-Lite. The block (`dunlin_fxu`, flat, eight SRAM macros)
is implemented in sky130hd at 78.125 MHz in three modes (`func`, `shift`,
`capture`).

![Placed dunlin_fxu](runs/dunlin_fxu_placed.png)

The design is **not signed off**: it is placed with clock trees, its routing
is not clean, and no full `signoff` run has been made (see Status). The test command is `make ci`.

## Targets and results

Figures come from the commit named in each row. The SRAMs have a typical
Liberty view only, so every timing figure through a macro is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | bench `workload` in `make function` (signoff), abfc8b8 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 10 idle words inserted | bench `ppm_plus`, `ppm_minus`, abfc8b8 |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | bench `workload`, abfc8b8 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | bench `workload`, abfc8b8 |
| extract drops at 75% local load | 0 | 0 | bench `workload`, abfc8b8 |
| coverage | 90% of lines and branches | 99.4% and 97.3% | `make function`, 755bd49 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `make function`, 755bd49 |
| gate-level bench on the synthesized netlist | every run, random starts | 12 of 12 runs pass (the final netlist does not exist yet) | signoff `gatesim`, abfc8b8 |
| setup at ss, placed, `func` / `capture` | within 5% of 12.8 ns (-0.64 ns) | +0.281 / +0.281 ns (placement parasitics, ideal clocks) | runs/placement.rst run 5, abfc8b8 |
| hold at ff, placed | 0 | +0.064 ns (ideal clocks) | run 5, abfc8b8 |
| starting utilization | 46% | 46.00% at the floorplan | run 5, abfc8b8 |
| cells | about 36,000 (estimate) | 37,805 synthesized, 41,858 placed at `MATCH_ENTRIES` = 16 | run 5, abfc8b8 |
| skew within each domain | 0.6 ns | after the tree, placement parasitics, ss: rx 0.53, tx 0.44, axi 0.61, dux 0.49 ns (not yet on a routed database) | runs/runs.csv cts_2, on placement run 5 |
| insertion delay | 3.5 ns | missed: up to 5.74 (rx), 4.61 (tx), 4.75 (axi), 3.16 (dux) ns at ss after the tree, placement parasitics | runs/runs.csv cts_2 |
| static IR drop | 3% per rail | not run | |
| capture mode closed at 78.125 MHz | closed | placed only: +0.281 ns | run 5 |
| scan shift through every chain | eight chains, one domain each | 28 passed: 4 x 1,923 rx_clk, 620 + 621 tx_clk, 265 axi_clk, 730 dux_clk | tests/scan on the placed netlist, dd0b197 |
| capture pulses | two functional pulses from each controller | 24 passed on the RTL and the placed netlist | tests/capture, dd0b197 |
| control outputs known after reset | no X | 13 passed | tests/xcheck on the placed netlist, dd0b197 |
| routing on met1 to met4 | clean | trial on placement run 3: global route fits; detailed route stopped at 23,207 violations, mostly met1 shorts; 109 antenna nets | runs/route.rst, drt_1 |
| placement, grid and macros checks on that trial | pass | pass (signoff `--only placement,macros,grid,routing,antenna`); routing and antenna fail | runs/route.rst |
| sign-off | SIGNOFF PASS | not run in full | |

## Status

The specification, interface, design review, reference model, RTL,
testbench, constraints for the three modes and the flow through detailed
placement are in place. CI runs the bench, coverage and mutants through
`signoff`, the flow through placement, `signoff --early` on the placed
database, placed timing by mode and the floorplan check.

Closed:

- the trial netlist of the full-size block placed on the designed floorplan,
  with placed setup at ss within 5% of the period in `func` and `capture`;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing);
- the six cases of the second review of the plan (doc/design_review.rst,
  rows 13 to 18).

Open:

- the clock trees meet the skew target in three domains of four but miss the
  3.5 ns insertion delay by up to 2.2 ns (runs/cts.rst);
- routing: global route fits, but detailed routing of a trial on an earlier
  placement stopped at 23,207 violations with met1 overloaded
  (runs/route.rst); the GDS and hand-off views built from that trial are not
  clean;
- the full `signoff` run in every mode and corner, and `make signoff` from a
  clean checkout;
- setup after the tree and repair is +0.004 ns at ss on global-route
  parasitics of placement run 5 (runs/runs.csv grt_3), with five antenna nets
  left; it has not been judged on extracted parasitics;
- the scan shift, capture and reset-X checks have run only on placed
  netlists, not yet on a routed one (doc/test_checks.rst);
- RTL freeze and the final die outline.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, stream format, FIFOs, latency, clocks, resets, unit boundaries |
| doc/interface.rst | ports, registers, concurrent requests |
| doc/design_review.rst | review findings on the plan, their fixes and covering tests |
| doc/constraints.rst | clocks per mode, port budgets, crossing bounds and exceptions |
| doc/verification.rst | test plan, bench runs and results |
| doc/test_checks.rst | scan shift, capture pulse and reset-X checks on netlists |
| doc/macro_pins.rst | SRAM macro pin table (generated by flow/macro_pins.tcl) |
| runs/ | run table (runs/runs.csv) and run records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, Verilator 5, Icarus,
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Magic, Netgen and
the sky130A kit with its SRAM macros (`PDK_ROOT`). `.ci/run` installs the host
packages it uses and checks that these tools are present.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | the twelve bench runs on the RTL (tb/run.sh) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make signoff` | rebuilds every result and runs the whole `signoff` command and the own netlist checks |
