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

**Release 1.2** is commit 32c1872 and is the last layout signed off: a
clean checkout of it (REL5: fresh clone, empty build folder and HOME, 8
threads) ran `make signoff` uninterrupted and ended **SIGNOFF PASS** at
`dunlin_fxu`, all 29 checks passing, `record` among them
(runs/clean_checkout_32c1872.txt). The clock insertion delay at ss stayed
open on the pending list (5.63 ns on rx_clk, 5.01 on tx_clk and 5.25 on
axi_clk against 3.5 ns), so **the block is not signed off against all of
its targets**.

**The RTL on main is newer than that layout and is not signed off.** Main
mends four faults of release 1.2's RTL: a 100 ppm slow rx_clk at full rate
with no word boundary outside a frame (the read side now splits a word that
closes one frame and starts the next), a domain without its clock reading
as out of reset and hanging requests toward it, a frame that lost words at
a full forward FIFO leaving with a good FCS, and a FIFO side released while
its clock is stopped letting the other side run ahead. The bench on the
mended RTL passes all twelve runs. The first layout of it (REL6, at
7e167af, runs/closure.rst) routed with no violation and met setup and hold
in every mode and corner (setup +0.355 ns, hold +0.072 ns), but its sign-off failed five checks, each with a
cause and a fix on main since, except two that are still open (see Status).
The second (REL7, at 03cc957) stopped when the antenna repair of stage 5_2
crashed the router (GRT-0183). Until a new layout signs off, the figures
below marked REL5 describe release 1.2's RTL and layout, not main's.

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
| latency at -100 ppm, back-to-back frames of 12 modulo 16 bytes from lane 12 | H - 1 to H + 2 | 15 to 16 cycles at H = 16 over 946 frames, none aborted (release 1.2's RTL: 13 cycles and 2 aborts in 700 frames) | bench ppm_minus, full-rate phase, on main's RTL (tb/run.sh) |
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
  Sizing);
- on main's RTL, in simulation: the split word, STATUS and prompt answers
  for a domain without its clock, the stomped FCS after lost words and the
  reset handshake that holds the peer until the reset side's clock runs,
  each with a bench phase that fails on release 1.2's RTL (ppm_minus,
  reset_rx, errors, reset_tx_dux) and unit tests; the design review of the
  read-side change (doc/design_review.rst, rows 19 to 24);
- the clock check judged under two keys: only the measured ss insertion
  of rx_clk, tx_clk and axi_clk (`clock_insertion`) can count as open, and
  every other clock item (`clock_tree`) fails make signoff. REL6 passed
  `clock_tree`, skew included.

Open on main (its RTL has no signed-off layout yet):

- REL6 (REL6a's fresh clone of 067f838, rebuilt from global placement at
  7e167af, 8 threads) routed with 0 violations, passed antenna, slack in
  every mode and corner, electrical, DRC and LVS, and failed five sign-off
  checks (runs/closure.rst). Fixed on main since: `design` (16 bench runs
  against at most 12; the four new runs are now phases of four older ones,
  07e88e1) and `goals` (the die grew to 5,168,522 um2 against the outline's
  5,161,268, because the floorplan derived the width from the grown area;
  it now keeps the frozen outline, 03cc957, 46.07% utilization) and
  `crossings` (scan chain 6 ended on the first stage of the new
  synchronizer `u_rx_released_sync`; the scan stitch now traces first
  stages through combinational cells, 2e72e11, checked on REL6's stitched
  database but not yet through a layout). Still open: `clocks` (clock pin slew 210.44 ps at tt against 150 ps on 6
  of 9,956 pins, at `u_tx_acknowledge_sync`) and `record` (excepted
  endpoints 17,302 against 17,224, exceptions 38 against 36, the longest
  bound 52.2 against 36.8 ns; to be renewed from the next layout that
  passes everything else). Its own checks passed but for `views`, which
  failed the grown die's LEF size, and the clock insertion.
- REL7 (fresh clone of 03cc957) floorplanned at 46.07%, routed globally
  with no overflow (setup -0.100 ns at ss after repair) and stopped in
  stage 5_2 when `repair_antennas` crashed the router:
  `[ERROR GRT-0183] Net clknet_0_tx_clock_regs: heap underflow during 3D
  maze routing`.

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
