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
violation, and the first full `signoff` run ends SIGNOFF OPEN: 26 checks pass,
and antenna, slack, clocks and electrical are open, with every miss listed in
signoff/pending (see Status). The test command is `make ci`.

## Targets and results

Figures come from the run or commit named in each row. The SRAMs have a
typical Liberty view only, so every timing figure through a macro is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload on the RTL, first pass |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 10 idle words inserted | tests/workload, first pass |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | tests/workload, first pass |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | tests/workload, first pass |
| extract drops at 75% local load | 0 | 0 | tests/workload, first pass |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, first pass |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, first pass |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, first pass |
| setup at ss, `func` / `capture`, extracted | 0 | -0.208 / -0.208 ns, 6 endpoints (match compare) | signoff `slack`, first pass (drt_2) |
| hold at ff / tt, every mode | 0 | -0.019 / -0.015 ns, 2 to 4 endpoints | signoff `slack`, first pass |
| capture mode closed at 78.125 MHz | closed | setup -0.208 ns at ss (same paths as `func`) | signoff `slack`, first pass |
| slew and capacitance | Liberty and 1.5 ns | 1,343 pins over the slew limit and 88 over capacitance at ss | signoff `electrical`, first pass |
| skew within each domain | 0.6 ns | ss: rx 0.85, tx 0.88, axi 0.68, dux 0.66 ns; tt and ff within 0.52 | tests/clock on the final database, first pass |
| clock pin slew at tt | 150 ps | 449 ps worst, 37 of 9,939 pins over | signoff `clocks`, first pass |
| insertion delay | 3.5 ns | ss: rx 6.06, tx 4.91, axi 4.86, dux 3.24 ns; tt at most 3.40 | tests/clock, first pass |
| starting utilization | 46% | 46.00% at the floorplan | tests/check_floorplan.tcl, first pass |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um | doc/specification.rst |
| cells | about 36,000 (estimate) | 37,797 synthesized; 44,217 placed and routed, plus 9,315 antenna diodes | run 5, drt_2 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, first pass |
| antenna | clean | 8 nets over the rule | signoff `antenna`, first pass |
| DRC | clean | no marker in 236 rules (density not checked) | signoff `drc`, first pass |
| LVS | clean | pass | signoff `lvs`, first pass |
| static IR drop | 3% per rail | 0.07% on VDD and on VSS (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, first pass |
| power on the workload | (figure for hand-off) | 173.2 mW at tt, SRAMs 68.4 mW (estimate) | signoff `power`, first pass |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, first pass |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, first pass |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, first pass |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; antenna, slack, clocks, electrical open | `make signoff` in a clean checkout, first pass |

"First pass" is the run recorded in runs/first_pass.rst. Its sign-off and own
checks ran at commit 33966f5 on the layout that the same clean checkout had
built.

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
checkout, runs the own checks and the whole `signoff` command; its first run
is recorded in runs/first_pass.rst. CI runs the bench, coverage and mutants
through `signoff`, the workload figures, the flow through placement,
`signoff --early` on the placed database, placed timing by mode and the
floorplan check.

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, filled and streamed to GDS, with LEF, Liberty per
  corner, netlist, SPEF per corner and SDC per mode (`make views`);
- sign-off in every mode and corner with a recorded verdict, and the misses
  on the pending list (signoff/pending);
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, clock trees, utilization, workload figures;
- RTL freeze and the final outline;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (signoff/pending):

- setup at ss (-0.208 ns in the receive match compare) and hold at ff
  (-0.019 ns), slew and capacitance after the antenna diodes, clock pin slew
  at tt, and 8 antenna nets. The ECO stage repairs them on extracted
  parasitics, but its detailed route of the changed nets stops on one reset
  pin (DRT-1231), so the routed database stands unrepaired
  (runs/route.rst);
- the clock insertion delay at ss (6.06 ns against 3.5) after three
  different trees, and the skew at ss (0.66 to 0.88 ns against 0.6);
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
| runs/ | run table (runs/runs.csv), run records, sign-off record (runs/first_pass.rst) |
| runs/signoff.csv | figures of the first full run, written by `signoff run --record` |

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
| `make views` | the ECO stage on extracted parasitics, fill, final database, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make image` | the placed and routed layout pictures in runs/ |
| `make signoff` | rebuilds every result, runs the own checks on the final database and netlist, then the whole `signoff` command, and reports each (tests/signoff.sh) |
