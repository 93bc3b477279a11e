# Dunlin-FXU

Dunlin-FXU is the cascade-mode downlink forward-and-extract unit of a small-cell
radio unit's fronthaul chip. It receives a 10GBASE-R stream of O-RAN 7.2x over
eCPRI as 128-bit words on `rx_clk`, forwards every frame to the next radio unit
on `tx_clk` after a fixed, programmable hop delay, and copies the eCPRI
messages of this unit's streams to the up-converter on `dux_clk`. Software
programs it over AXI4-Lite. The block (`dunlin_fxu`, flat, eight SRAM macros)
is implemented in sky130hd at 78.125 MHz in three modes (`func`, `shift`,
`capture`).

![Routed dunlin_fxu](runs/dunlin_fxu_routed.png)

The design is **not signed off**. It is routed to GDS with no detailed-routing
violation. The latest full `signoff` run, on the database of ECO eco_11,
ends SIGNOFF OPEN: 26 checks pass, and antenna (7 nets), slack (hold in
`capture` only) and electrical (SRAM output capacitance) are open, with every
miss listed in signoff/pending (see Status). The test command is `make ci`.

## Targets and results

Figures come from the run named in each row. "eco_11" is the working build
at commit 95a6a75: its final database is the ECO stage's output (eco_11 in
runs/eco.rst), and the own checks and the full `signoff` run (recorded in
runs/signoff.csv and runs/signoff_eco11.txt) ran on it. "First pass" is the
run of runs/first_pass.rst. The SRAMs have a typical Liberty view only, so
every timing figure through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload on the RTL, eco_11 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 10 idle words inserted | tests/workload, first pass |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | signoff `bench`, eco_11 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | signoff `bench`, eco_11 |
| extract drops at 75% local load | 0 | 0 | signoff `bench`, eco_11 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, eco_11 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, eco_11 |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, eco_11 |
| setup at ss, `func` / `capture`, extracted | 0 | +0.093 / +0.186 ns | signoff `slack`, eco_11 |
| hold at ff / tt, `func` and `shift` | 0 | +0.046 / +0.100 ns or more | signoff `slack`, eco_11 |
| hold in `capture` | 0 | -0.169 ns at ss, -0.110 at tt, -0.059 at ff (one scan input); output hold -0.024 ns at ff (AXI read data) | signoff `slack`, eco_11 |
| capture mode closed at 78.125 MHz | closed | setup met (+0.186 ns at ss); hold missed as above | signoff `slack`, eco_11 |
| slew and capacitance | Liberty and 1.5 ns | slew met; 7 SRAM output pins over their capacitance limit at ss (65.6 fF against 27.56) | signoff `electrical`, eco_11 |
| skew within each domain | 0.6 ns | ss: rx 0.82, tx 1.02, axi 1.01, dux 0.91 ns; tt and ff within 0.58 | tests/clock on the final database, eco_11 |
| clock pin slew at tt | 150 ps | 145 ps worst, every pin within | signoff `clocks`, eco_11 |
| insertion delay | 3.5 ns | ss: rx 6.08, tx 5.00, axi 5.20, dux 3.51 ns; tt at most 3.41 | tests/clock, eco_11 |
| starting utilization | 46% | 46.00% at the floorplan | tests/check_floorplan.tcl, eco_11 |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um | doc/specification.rst |
| cells | about 36,000 (estimate) | 37,797 synthesized (35,802 without buffers and ties); 54,397 placed and routed, antenna diodes included | signoff `size` and figures, eco_11 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, eco_11 |
| antenna | clean | 7 nets over the rule | signoff `antenna`, eco_11 |
| DRC | clean | no marker in 236 rules (density not checked) | signoff `drc`, eco_11 |
| LVS | clean | pass | signoff `lvs`, eco_11 |
| static IR drop | 3% per rail | 0.074% on VDD and 0.071% on VSS (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, eco_11 |
| power on the workload | (figure for hand-off) | 174.6 mW at tt (estimate) | signoff `power`, eco_11 |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, eco_11 |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, eco_11 |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, eco_11 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; antenna, slack, electrical open | full `signoff`, eco_11 |
| sign-off from a clean checkout | `make signoff` | SIGNOFF OPEN at fd427f5 (first-pass layout, before the ECO repaired it): 25 checks pass; antenna, slack, clocks, electrical open | runs/clean_checkout_fd427f5.txt |

## RTL freeze and outline

The RTL is frozen at commit 755bd49. After freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. The
final die outline is 4,254.54 um by 1,213.12 um (core 4,234.3 um by
1,191.36 um), which gives the 46% starting utilization with the frozen RTL's
synthesized area (doc/specification.rst, RTL freeze and final outline).

## Status

The specification, interface, design review, reference model, RTL,
testbench, constraints for the three modes and the whole flow to GDS and the
hand-off views are in place. `make signoff` rebuilds everything from a clean
checkout, runs the own checks and the whole `signoff` command. One
uninterrupted clean-checkout run at fd427f5 is recorded in
runs/clean_checkout_fd427f5.txt. The ECO stage has changed since (runs/eco.rst),
and no clean checkout has yet run it: its figures come from the working
build (eco_11). A trial with four rounds of diodes in place of two
(eco_12) left 2 antenna nets, but its diodes put 24 pins over the slew limit
and its full sign-off failed, so the stage keeps two rounds (runs/eco.rst). CI runs the bench, coverage and mutants through `signoff`,
the workload figures, the flow through placement, `signoff --early` on the
placed database, placed timing by mode and the floorplan check.

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, repaired on extracted parasitics by the ECO stage,
  filled and streamed to GDS, with LEF, Liberty per corner, netlist, SPEF
  per corner and SDC per mode (`make views`);
- setup in every mode and corner, hold in `func` and `shift`, slew, and
  clock pin slew, after the ECO stage (eco_11);
- sign-off in every mode and corner with a recorded verdict, and the misses
  on the pending list (signoff/pending);
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, clock trees, utilization, workload figures;
- RTL freeze and the final outline;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (signoff/pending):

- hold in `capture` only: one scan input (-0.169 ns at ss) and AXI read data
  outputs (-0.024 ns at ff). The ECO's clock buffers made those registers
  later, and the ECO repairs hold with the functional constraints only;
- 7 SRAM output pins over their capacitance limit (65.6 fF against 27.56 at
  worst), which the ECO's repair leaves, for a cause not yet found;
- 7 antenna nets after the ECO's two rounds of diodes;
- the clock insertion delay at ss (6.08 ns against 3.5) after three
  different trees, and the skew at ss (0.82 to 1.02 ns against 0.6), which
  the ECO's clock buffers made worse on tx_clk, axi_clk and dux_clk;
- the IR drop is judged with the supplies at every met4 pin shape, since the
  chip's bump plan is not known here.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, stream format, FIFOs, latency, floorplan, clocks, resets, unit boundaries, freeze |
| doc/interface.rst | ports, registers, concurrent requests |
| doc/design_review.rst | review findings on the plan, their fixes and covering tests |
| doc/constraints.rst | clocks per mode, port budgets, crossing bounds and exceptions |
| doc/verification.rst | test plan, bench runs and results |
| doc/test_checks.rst | own checks: scan shift, capture pulses, reset-X, clock trees, workload figures |
| doc/macro_pins.rst | SRAM macro pin table (generated by flow/macro_pins.tcl) |
| doc/integration.rst | chip integration: pin map, supplies, clocks and insertion delay, resets, port budgets, scan and capture, SRAM view caveats, open items |
| runs/ | run table (runs/runs.csv), run records (runs/route.rst, runs/eco.rst), sign-off records (runs/first_pass.rst, runs/signoff_eco11.txt, runs/clean_checkout_fd427f5.txt) |
| runs/signoff.csv | figures of the full run on eco_11, written by `signoff run --record` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, Verilator 5, Icarus,
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Magic, Netgen and
the sky130A kit with its SRAM macros (`PDK_ROOT`). `.ci/run` installs the host
packages it uses and checks that these tools are present.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the workload figures and their bad-input check, the flow through placement, `signoff --early` on the placed database, placed timing by mode, and the floorplan check with its seeded failure |
| `make bench` | the twelve bench runs on the RTL (tb/run.sh) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make route` | clock trees, timing repair, global and detailed routing |
| `make views` | the ECO stage on extracted parasitics (clock buffers at slow clock pins, repair, every wire routed again, antenna rounds), fill, final database, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make image` | the placed and routed layout pictures in runs/ |
| `make signoff` | rebuilds every result, runs the own checks on the final database and netlist, then the whole `signoff` command, and reports each (tests/signoff.sh) |
