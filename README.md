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

**Release 1.0** is commit 31a62f0 (tag `v1.0`), and the design is **not
signed off** at it. It is routed to GDS with no detailed-routing violation.
A clean checkout of 31a62f0 ran `make signoff` uninterrupted and ended
SIGNOFF OPEN: 28 checks pass and `antenna` is open, with the own clock
check, on the pending list (signoff/pending; runs/clean_checkout_31a62f0.txt):

- antenna: 2 nets over the rule on met3 after three rounds of diodes
  (net13944 at a match-table register's scan input, ratio 9,585 against
  7,482; net16135 at a forward read-data register, 10,626 against 9,568),
  single long wires from buf_6 drivers; a trial after the release (eco_18)
  clears them (runs/closure.rst);
- the own clock check: insertion delay at ss 6.05 ns (rx_clk), 5.06
  (tx_clk) and 5.18 (axi_clk) against 3.5, after four different trees, and
  skew at ss 0.84 to 1.04 ns against 0.6 ns. At tt and ff both pass.

Setup and hold are met in every mode at every corner, and slew and
capacitance everywhere.

The test command is `make ci`.

## Targets and results

Figures come from the run named in each row. "eco_16" is the ECO stage of
the release's flow (from commit 7ea093c) run in a working build from the
routed database of run R (the clean checkout at 8b60da9), then its final
database, hand-off views, own checks and full `signoff` run
(runs/closure.rst). The clean checkout of release 1.0 (31a62f0, run REL2)
rebuilt every stage from synthesis and gave the same figures: its ECO
timing and antenna reports and its clock and SRAM slew checks equal
eco_16's file for file, and every figure of its sign-off report but the
RTL simulation time equals eco_16's. The SRAMs have a typical
Liberty view only, so every figure through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload on the RTL, eco_16 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 10 idle words inserted | tests/workload on the RTL, eco_16 |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | signoff `bench`, eco_16 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | signoff `bench`, eco_16 |
| extract drops at 75% local load | 0 | 0 | signoff `bench`, eco_16 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, eco_16 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, eco_16 |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, eco_16 |
| setup at ss, `func` / `shift` / `capture`, extracted | 0 | +0.166 / +3.160 / +0.166 ns | signoff `slack`, eco_16 |
| hold, every mode | 0 | met at every corner: +0.093 ns at ff in `func` and `shift`, +0.087 in `capture` | signoff `slack`, eco_16 |
| capture mode closed at 78.125 MHz | closed | setup and hold met at every corner | signoff `slack`, eco_16 |
| slew and capacitance | Liberty and 1.5 ns | met at every corner | signoff `electrical`, eco_16 |
| SRAM address and mask slew | 0.5 ns (the flow's figure) | ss 0.232 ns, tt 0.137, ff 0.098 | tests/sram_slew, eco_16 |
| skew within each domain | 0.6 ns | ss: rx 0.84, tx 1.04, axi 1.00, dux 0.90 ns; tt and ff within 0.59 | tests/clock on the final database, eco_16 |
| clock pin slew at tt | 150 ps | 146.4 ps worst | signoff `clocks`, eco_16 |
| insertion delay | 3.5 ns | ss: rx 6.05, tx 5.06, axi 5.18, dux 3.50 ns; tt at most 3.39 | tests/clock, eco_16 |
| starting utilization | 46% | 46.00% at the floorplan | tests/check_floorplan.tcl, eco_16 |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um (5,161,268 um2, the limit) | signoff `goals`, eco_16 |
| cells | about 36,000 (estimate) | 37,797 synthesized (35,802 without buffers and ties); 54,609 placed and routed, antenna diodes included | signoff `size` and figures, eco_16 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, eco_16 |
| antenna | clean | 2 nets over the rule | signoff `antenna`, eco_16 |
| DRC | clean | no violation (density not checked) | signoff `drc`, eco_16 |
| LVS | clean | pass | signoff `lvs`, eco_16 |
| static IR drop | 3% per rail | 0.074% (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, eco_16 |
| power on the workload | (figure for hand-off) | 174.9 mW at tt (estimate: SRAMs 68.3 mW of it) | signoff `power`, eco_16 |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, eco_16 |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, eco_16 |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, eco_16 |
| hand-off views read alone | every view | 65 checks pass | tests/views, eco_16 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN at release 1.0: 28 checks pass, `antenna` open (2 nets), every miss on the pending list | full `signoff`, clean checkout at 31a62f0 (runs/clean_checkout_31a62f0.txt) |
| sign-off from a clean checkout | `make signoff` | release 1.0 (31a62f0) uninterrupted in 110 min from a fresh clone: SIGNOFF OPEN; own checks 11 passed, 2 open (clock tree, sign-off), 0 failed | runs/clean_checkout_31a62f0.txt |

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
own checks and the whole `signoff` command. Release 1.0 is commit 31a62f0
(tag `v1.0`), made with the block open on the misses below; its clean
checkout ran `make signoff` uninterrupted in 110 minutes and ended SIGNOFF
OPEN with only `antenna` open (runs/clean_checkout_31a62f0.txt). The flow
has not changed since. The clean checkout before it, at 8b60da9
(runs/clean_checkout_8b60da9.txt, the flow of eco_13), ended SIGNOFF OPEN
on eco_13's misses. CI runs the
bench, coverage and mutants through `signoff`, the workload figures, the
flow through placement, `signoff --early` on the placed database, placed
timing by mode and the floorplan check.

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, repaired on extracted parasitics by the ECO stage,
  filled and streamed to GDS, with LEF, Liberty per corner, netlist, SPEF
  per corner and SDC per mode (`make views`), each read back alone
  (tests/views);
- setup and hold in every mode at every corner, slew and capacitance, and
  clock pin slew, after the ECO stage (eco_16). Hold in `capture` and
  `shift` is repaired in one session for each mode and corner, read as
  sign-off reads it: one corner loaded, parasitics before the SDC, and the
  ECO's changed nets estimated from placement (runs/closure.rst);
- the SRAM address and mask slew against the flow's 0.5 ns (0.232 ns at
  ss), with a buffer at each slow pin;
- sign-off in every mode and corner with a recorded verdict, and the misses
  on the pending list (signoff/pending);
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, SRAM address slew, hand-off views, utilization,
  workload figures;
- RTL freeze and the final outline, now a goal of the limits;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (signoff/pending, figures of eco_16):

- 2 antenna nets on met3 after the ECO's three rounds of diodes (103, 12,
  4, then 2 nets): single 1.0 and 1.2 mm wires from buf_6 drivers, with 25
  and 37 diodes at the sink. Jumpers left both (eco_16j). The trial eco_18
  (branch trial/eco-18) splits every wire over 800 um behind a driver
  weaker than an _8 cell with a buffer halfway: no antenna net, and its
  full `signoff` run passed every check but `record`, whose endpoint count
  it changes (runs/signoff_eco18.txt). It is not in the flow yet: it needs
  its own clean-checkout run;
- the clock insertion delay at ss (6.05 ns against 3.5) after four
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
| runs/ | run table (runs/runs.csv), run records (runs/route.rst, runs/eco.rst, runs/cts.rst, runs/closure.rst, runs/rc_compare.rst, runs/views.txt), sign-off records (runs/first_pass.rst, runs/signoff_eco11.txt, runs/signoff_eco13.txt, runs/clean_checkout_fd427f5.txt, runs/clean_checkout_b49f951.txt, runs/clean_checkout_8b60da9.txt, runs/signoff_eco16.txt, runs/clean_checkout_31a62f0.txt, runs/signoff_eco18.txt) |
| runs/signoff.csv | figures of eco_16, written by `signoff run --record` on its final database |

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
| `make views` | the ECO stage on extracted parasitics (buffers at the SRAM outputs and address pins and at slow clock pins, repair, hold repair in `capture` and `shift` at each corner, every wire routed again, antenna rounds, timing by mode), fill, final database, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make image` | the placed and routed layout pictures in runs/ |
| `make signoff` | rebuilds every result, runs the own checks on the final database, netlist and views, then the whole `signoff` command, and reports each (tests/signoff.sh) |
