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

The design is **not signed off**. It is routed to GDS with no
detailed-routing violation, and its full `signoff` run leaves these misses,
each listed with its figure and cause in signoff/pending:

- output hold in `capture` only: -0.028 ns at ff and -0.013 ns at tt on 3 to
  7 AXI read data outputs;
- SRAM output capacitance: 2 pins over their limit at ss (32.1 fF against
  27.56 at worst) and 1 at tt and ff;
- slew at ss only: 24 diode pins of one net at 1.529 ns against 1.5;
- antenna: 5 nets over the rule;
- the own clock check: insertion delay at ss 6.06 ns against 3.5, and skew
  at ss 0.84 to 1.04 ns against 0.6;
- the own SRAM address slew check: 23 of 168 pins over 0.5 ns at ss, 2 at tt.

The test command is `make ci`.

## Targets and results

Figures come from the run named in each row. "eco_13" is the flow of
commit 8b60da9 (unchanged since) run in a working build from the routed
database of run A0: its ECO stage, final database, hand-off views, own
checks and full `signoff` run (runs/closure.rst). Every stage before the ECO is that of A0, the clean
checkout at b49f951 (runs/clean_checkout_b49f951.txt), which repeated the
earlier runs to the picosecond. The SRAMs have a typical Liberty view
only, so every figure through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload on the RTL, eco_13 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 10 idle words inserted | tests/workload on the RTL, eco_13 |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | signoff `bench`, eco_13 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | signoff `bench`, eco_13 |
| extract drops at 75% local load | 0 | 0 | signoff `bench`, eco_13 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, eco_13 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, eco_13 |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, eco_13 |
| setup at ss, `func` / `shift` / `capture`, extracted | 0 | +0.067 / +3.096 / +0.133 ns | signoff `slack`, eco_13 |
| hold, `func` and `shift` | 0 | met at every corner (+0.037 ns at ff) | signoff `slack`, eco_13 |
| hold in `capture` | 0 | registers met at every corner (+0.097 ns at ss); output hold -0.028 ns at ff and -0.013 at tt (AXI read data) | signoff `slack`, eco_13 |
| capture mode closed at 78.125 MHz | closed | setup met; output hold missed as above | signoff `slack`, eco_13 |
| slew and capacitance | Liberty and 1.5 ns | 24 diode pins at 1.529 ns at ss; 2 pins over their capacitance limit at ss (dout1[15] of forward macro 3 at 32.1 fF against 27.56) | signoff `electrical`, eco_13 |
| SRAM address and mask slew | 0.5 ns (the flow's figure) | ss 0.820 ns (23 of 168 pins over), tt 0.526 (2 over), ff 0.356 | tests/sram_slew, eco_13 |
| skew within each domain | 0.6 ns | ss: rx 0.84, tx 1.04, axi 1.01, dux 0.92 ns; tt and ff within 0.59 | tests/clock on the final database, eco_13 |
| clock pin slew at tt | 150 ps | 148.8 ps worst | signoff `clocks`, eco_13 |
| insertion delay | 3.5 ns | ss: rx 6.06, tx 5.08, axi 5.19, dux 3.53 ns; tt at most 3.40 | tests/clock, eco_13 |
| starting utilization | 46% | 46.00% at the floorplan | tests/check_floorplan.tcl, eco_13 |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um (5,161,268 um2, the limit) | signoff `goals`, eco_13 |
| cells | about 36,000 (estimate) | 37,797 synthesized (35,802 without buffers and ties); 54,475 placed and routed, antenna diodes included | signoff `size` and figures, eco_13 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, eco_13 |
| antenna | clean | 5 nets over the rule | signoff `antenna`, eco_13 |
| DRC | clean | no violation (density not checked) | signoff `drc`, eco_13 |
| LVS | clean | pass | signoff `lvs`, eco_13 |
| static IR drop | 3% per rail | 0.074% on VDD and 0.071% on VSS (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, eco_13 |
| power on the workload | (figure for hand-off) | 174.7 mW at tt (estimate: SRAMs 68.3 mW of it) | signoff `power`, eco_13 |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, eco_13 |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, eco_13 |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, eco_13 |
| hand-off views read alone | every view | 65 checks pass on A0's views with this commit's views script | tests/views, runs/views.txt |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; antenna, slack and electrical open, every miss on the pending list (eco_13's own run, on the previous pending list and record, ended SIGNOFF FAIL: runs/signoff_eco13.txt) | full `signoff`, clean checkout at 8b60da9 |
| sign-off from a clean checkout | `make signoff` | SIGNOFF OPEN at 8b60da9, uninterrupted in 2 h 47 min: every figure equals eco_13's; own checks 10 passed, 3 open, 0 failed | runs/clean_checkout_8b60da9.txt |

## RTL freeze and outline

The RTL is frozen at commit 755bd49. After freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. The
final die outline is 4,254.54 um by 1,213.12 um (core 4,234.3 um by
1,191.36 um), which gives the 46% starting utilization with the frozen RTL's
synthesized area (doc/specification.rst, RTL freeze and final outline).

## Status

The specification, interface, design review, reference model, RTL,
testbench, constraints for the three modes, the whole flow to GDS, the
hand-off views and the integration notes (doc/integration.rst) are in
place. `make signoff` rebuilds everything from a clean checkout, runs the
own checks and the whole `signoff` command. The last uninterrupted
clean-checkout run is that of 8b60da9 (runs/clean_checkout_8b60da9.txt),
whose flow is this commit's: it ended SIGNOFF OPEN with every figure equal
to eco_13's. It is not a release, because closure goes on. CI runs the bench, coverage and mutants through `signoff`, the
workload figures, the flow through placement, `signoff --early` on the
placed database, placed timing by mode and the floorplan check.

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, repaired on extracted parasitics by the ECO stage,
  filled and streamed to GDS, with LEF, Liberty per corner, netlist, SPEF
  per corner and SDC per mode (`make views`), each read back alone
  (tests/views);
- setup in every mode and corner, hold in `func` and `shift`, hold at every
  register in `capture`, and clock pin slew, after the ECO stage (eco_13);
- sign-off in every mode and corner with a recorded verdict, and the misses
  on the pending list (signoff/pending);
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, clock trees, SRAM address slew, hand-off views,
  utilization, workload figures;
- RTL freeze and the final outline, now a goal of the limits;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (signoff/pending, figures of eco_13):

- output hold in `capture` on AXI read data (-0.028 ns at ff). The ECO's
  capture session times the nets that its functional repair changed,
  18 new clock buffers among them, without parasitics, so it repairs
  against other clock arrivals than sign-off sees. Reading the parasitics
  first (eco_14) did not close it (runs/closure.rst);
- 2 pins over their capacitance limit (dout1[15] of forward macro 3 at
  32.1 fF, under the ECO's trigger before the reroute, and a repair buffer
  at 333.4 fF against 330.5). The ECO's buffers at the SRAM outputs cleared
  the other six;
- 24 diode pins of one net at 1.529 ns against the 1.5 ns slew limit at ss,
  from the ECO's antenna rounds after its last repair;
- 5 antenna nets after the ECO's two rounds of diodes;
- the SRAM address and mask slew against the flow's 0.5 ns (0.820 ns at
  ss), which the SDC cannot carry (STA-0100 on a pin) and tests/sram_slew
  checks;
- the clock insertion delay at ss (6.06 ns against 3.5) after four
  different trees, the last a designed trunk that reached 3.72 ns at the
  tree but missed skew (runs/cts.rst), and the skew at ss (0.84 to 1.04 ns
  against 0.6);
- the parasitic estimate before routing: the extraction-fitted RC
  (runs/rc_compare.rst) overflowed the global route in the flow (rc_1), so
  the platform's figures stay;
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
| runs/ | run table (runs/runs.csv), run records (runs/route.rst, runs/eco.rst, runs/cts.rst, runs/closure.rst, runs/rc_compare.rst, runs/views.txt), sign-off records (runs/first_pass.rst, runs/signoff_eco11.txt, runs/signoff_eco13.txt, runs/clean_checkout_fd427f5.txt, runs/clean_checkout_b49f951.txt, runs/clean_checkout_8b60da9.txt) |
| runs/signoff.csv | figures of eco_13, written by `signoff run --record` on its final database |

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
| `make views` | the ECO stage on extracted parasitics (buffers at the SRAM outputs and at slow clock pins, repair, hold repair in `capture` and `shift`, every wire routed again, antenna rounds, timing by mode), fill, final database, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make image` | the placed and routed layout pictures in runs/ |
| `make signoff` | rebuilds every result, runs the own checks on the final database, netlist and views, then the whole `signoff` command, and reports each (tests/signoff.sh) |
