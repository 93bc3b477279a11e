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

**Release 1.2** is commit 32c1872. A clean checkout of it
(REL5: fresh clone, empty build folder and HOME, 8 threads) ran `make
signoff` uninterrupted in 5 h 04 min and ended **SIGNOFF PASS** at
`dunlin_fxu`: all 29 checks of the command pass, in every mode and corner,
`record` among them (runs/clean_checkout_32c1872.txt). Of the own checks,
12 pass and one is open on the pending list (signoff/pending), so **the
block is not signed off against all of its targets**:

- the clock insertion delay at ss: 5.63 ns on rx_clk, 5.01 on tx_clk and
  5.25 on axi_clk against 3.5 ns (dux_clk 2.94 ns), after four different
  trees and two routed-database clock steps (runs/cts.rst,
  runs/closure.rst). At tt and ff it passes, and the skew at ss (0.54,
  0.58, 0.56 and 0.53 ns) meets 0.6 ns on every clock.

Release 1.2 adds to release 1.1 the eco_19 ECO (driver copies among slow
clock pins, leaf-driver balance) and the clock trim on the routed,
extracted database (stage 5_4), which took the skew at ss from 0.84 to
1.04 ns down to 0.53 to 0.58 ns. Setup and hold are met in every mode at
every corner, slew and capacitance everywhere, and the antenna rule on
every net. Release 1.1 (2c1fe38) and release 1.0 (31a62f0) are recorded in runs/clean_checkout_2c1fe38.txt and
runs/clean_checkout_31a62f0.txt.

The test command is `make ci`.

## Targets and results

Figures come from the run named in each row. "REL5" is the clean checkout
of release 1.2 (commit 32c1872), which rebuilt every stage from synthesis
on 8 threads and ran the own checks and the whole `signoff` command
(runs/clean_checkout_32c1872.txt). "REL3" is the clean checkout of
release 1.1 (2c1fe38, runs/clean_checkout_2c1fe38.txt). The SRAMs have a typical Liberty view
only, so every figure through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload on the RTL, REL5 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 10 idle words inserted | tests/workload on the RTL, REL5 |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | signoff `bench`, REL5 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | signoff `bench`, REL5 |
| extract drops at 75% local load (workload run: minimum gap, frames up to 1,518 bytes and one of 9,000 bytes) | 0 | 0 | signoff `bench`, REL5 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, REL5 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, REL5 |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, REL5 |
| setup at ss, `func` / `shift` / `capture`, extracted | 0 | +0.202 / +3.035 / +0.202 ns | signoff `slack`, REL5 |
| hold, every mode | 0 | met at every corner: +0.060 ns at ff in `func`, +0.097 in `shift` and `capture` | signoff `slack`, REL5 |
| capture mode closed at 78.125 MHz | closed | setup and hold met at every corner | signoff `slack`, REL5 |
| slew and capacitance | Liberty and 1.5 ns | met at every corner | signoff `electrical`, REL5 |
| SRAM address and mask slew | 0.5 ns (the flow's figure) | ss 0.233 ns, tt 0.142, ff 0.101 | tests/sram_slew, REL5 |
| skew within each domain | 0.6 ns | ss: rx 0.54, tx 0.58, axi 0.56, dux 0.53 ns; tt within 0.35, ff within 0.23 (REL3: 0.84 to 1.04 at ss) | tests/clock on the final database, REL5 |
| clock pin slew at tt | 150 ps | met (39 of 39 items; 136.5 ps worst) | signoff `clocks`, REL5 |
| insertion delay | 3.5 ns | ss: rx 5.63, tx 5.01, axi 5.25, dux 2.94 ns (**not met** on three clocks); tt at most 3.11 | tests/clock, REL5 |
| starting utilization | 46% | 46.00% at the floorplan | tests/check_floorplan.tcl, REL5 |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um (5,161,268 um2, the limit) | signoff `goals`, REL5 |
| cells | about 36,000 (estimate) | 37,797 synthesized (35,802 without buffers and ties); 55,278 placed and routed, 9,688 antenna diodes among them | signoff `size` and figures, REL5 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, REL5 |
| antenna | clean | 0 nets over the rule | signoff `antenna`, REL5 |
| DRC | clean | no violation (density not checked) | signoff `drc`, REL5 |
| LVS | clean | pass | signoff `lvs`, REL5 |
| static IR drop | 3% per rail | 0.074% on VDD, 0.071% on VSS (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, REL5 |
| power on the workload | (figure for hand-off) | 184.3 mW at tt (estimate: SRAMs 68.3 mW, clock 43.2 mW of it) | signoff `power`, REL5 |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, REL5 |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, REL5 |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, REL5 |
| hand-off views read alone | every view | 65 checks pass | tests/views, REL5 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at release 1.2 (29 checks, `record` among them) | full `signoff`, clean checkout at 32c1872 (REL5, runs/clean_checkout_32c1872.txt) |
| sign-off from a clean checkout | `make signoff` | release 1.2 (32c1872) uninterrupted from a fresh clone in 5 h 04 min; own checks: clock tree open (pending), the other 12 pass | runs/clean_checkout_32c1872.txt |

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
own checks and the whole `signoff` command. Release 1.2 is commit 32c1872:
its clean checkout ran `make signoff` uninterrupted and
ended SIGNOFF PASS (runs/clean_checkout_32c1872.txt), with the clock
insertion delay open on the pending list. Its flow splits slow clock nets
and balances leaf drivers in the ECO (eco_19) and trims the clock trees on
the routed, extracted database in stage 5_4 (runs/closure.rst). Release
1.1 (2c1fe38) also ended SIGNOFF PASS, and release 1.0 (31a62f0) SIGNOFF
OPEN on 2 antenna nets. CI
runs the bench, coverage and mutants through `signoff`, the workload
figures, the flow through placement, `signoff --early` on the placed
database, placed timing by mode and the floorplan check.

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, repaired on extracted parasitics by the ECO stage,
  filled and streamed to GDS, with LEF, Liberty per corner, netlist, SPEF
  per corner and SDC per mode (`make views`), each read back alone
  (tests/views);
- sign-off: SIGNOFF PASS from a clean checkout at release 1.2, in every
  mode and corner;
- the clock skew at ss within 0.6 ns on every clock (0.54, 0.58, 0.56 and
  0.53 ns at release 1.2);
- setup and hold in every mode at every corner, slew and capacitance, and
  clock pin slew, after the ECO stage. Hold in `capture` and `shift` is
  repaired in one session for each mode and corner, read as sign-off reads
  it: one corner loaded, parasitics before the SDC (runs/closure.rst);
- the antenna rule on every net: the ECO puts a buffer halfway on each net
  whose sinks lie over 800 um from a driver weaker than an _8 cell, three
  rounds of diodes follow (137, 12, 1, then 0 nets at release 1.2), and
  the trim route leaves none;
- the SRAM address and mask slew against the flow's 0.5 ns (0.233 ns at
  ss), with a buffer at each slow pin;
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, SRAM address slew, hand-off views, utilization,
  workload figures;
- RTL freeze and the final outline, now a goal of the limits;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (figures of REL5, release 1.2):

- the clock insertion delay at ss (signoff/pending): 5.63 ns on rx_clk,
  5.01 on tx_clk and 5.25 on axi_clk against 3.5 ns, after four different
  trees, the last a designed trunk that reached 3.72 ns at the tree but
  missed skew (runs/cts.rst). The ECO's split of slow clock nets and the
  clock trim of stage 5_4 met the skew but only add delay
  (runs/closure.rst);
- the parasitic estimate before routing: the extraction-fitted RC
  (runs/rc_compare.rst) overflowed the global route in the flow (rc_1), so
  the platform's figures stay;
- the antenna diodes: 9,688 on the final database, 17.5% of the placed
  cells, most of them on about 330 single wires of 300 to 1,400 um. A
  400 um wire-length limit at placement (wire_1) added 1,959 buffers and
  overflowed the global route. Cutting those wires on their own global
  route (ant_4, ant_5; commit 86e51b5 on branch trial/antenna-split) halves the diodes with
  no overflow, but costs 0.17 to 0.44 ns of setup at ss after detailed
  routing and has not gone through the ECO (runs/closure.rst);
- the IR drop is judged with the supplies at every met4 pin shape, since
  the chip's bump plan is not known here.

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
| runs/ | run table (runs/runs.csv), run records (runs/route.rst, runs/eco.rst, runs/cts.rst, runs/closure.rst, runs/rc_compare.rst, runs/views.txt), sign-off records (runs/first_pass.rst, runs/signoff_eco11.txt, runs/signoff_eco13.txt, runs/clean_checkout_fd427f5.txt, runs/clean_checkout_b49f951.txt, runs/clean_checkout_8b60da9.txt, runs/signoff_eco16.txt, runs/clean_checkout_31a62f0.txt, runs/signoff_eco18.txt, runs/clean_checkout_2c1fe38.txt, runs/clean_checkout_8042304.txt, runs/clean_checkout_32c1872.txt) |
| runs/signoff.csv | figures of the clean checkout at 8042304 (REL4), written by `signoff run --record` on its final database; REL5 (32c1872) measured every recorded figure equal |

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
| `make views` | the ECO stage on extracted parasitics (buffers at the SRAM outputs and address pins and at slow clock pins, repair, a buffer halfway on long wires behind weak drivers, hold repair in `capture` and `shift` at each corner, every wire routed again, antenna rounds, timing by mode), the clock trim on the routed database (stage 5_4: buffers at slow clock pins, delay cells at early leaf drivers by measured delay, hold repair in each test mode, route of the changed nets, open-wire check), fill, final database, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make image` | the placed and routed layout pictures in runs/ |
| `make signoff` | rebuilds every result, runs the own checks on the final database, netlist and views, then the whole `signoff` command, and reports each (tests/signoff.sh) |
