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

**Main's layout is REL11**, a fresh clone of d3ff73f with an empty build
folder and HOME. It ran `make signoff` uninterrupted in 3 h 32 min and
ended **SIGNOFF PASS** with 29 checks, and the own checks gave 14 passed
and 1 open (runs/clean_checkout_d3ff73f.txt). The open check is the clock
insertion delay at ss, which stays on the pending list (5.117 ns on
rx_clk, 4.553 on tx_clk and 4.230 on axi_clk against 3.5 ns), below
release 1.2's figures on every clock. The block is not signed off,
because that target is missed. Commits after d3ff73f change only
documents, run records, the routed picture and the wording of the pending
row.

Main's RTL mends four faults of release 1.2's RTL (commit 32c1872): a
100 ppm slow rx_clk at full rate with no word boundary outside a frame (the
read side now splits a word that closes one frame and starts the next), a
domain without its clock reading as out of reset and hanging requests
toward it, a frame that lost words at a full forward FIFO leaving with a
good FCS, and a FIFO side released while its clock is stopped letting the
other side run ahead. Release 1.2 is the last release; its
clean checkout (REL5) also ended SIGNOFF PASS.

The test command is `make ci`.

## Targets and results

Figures come from the run named in each row. "REL11" is the clean checkout
of d3ff73f (runs/clean_checkout_d3ff73f.txt) and "REL5" that of release
1.2 (32c1872). The SRAMs have a typical Liberty view only, so every figure
through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload, REL11 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 8 idle words inserted | tests/workload, REL11 |
| latency at -100 ppm, back-to-back frames of 12 modulo 16 bytes from lane 12 | H - 1 to H + 2 | 15 to 16 cycles at H = 16 over 946 frames, none aborted | bench ppm_minus, full-rate phase (tb/run.sh) |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | signoff `bench`, REL11 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | signoff `bench`, REL11 |
| extract drops at 75% local load (workload run: minimum gap, frames up to 1,518 bytes and one of 9,000 bytes) | 0 | 0 | signoff `bench`, REL11 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, REL11 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, REL11 |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, REL11 |
| setup at ss, `func` / `shift` / `capture`, extracted | 0 | +0.302 / +2.174 / +0.302 ns | signoff `slack`, REL11 |
| hold, every mode | 0 | met at every corner: +0.074 ns at ff in `func`, +0.101 in `shift` and `capture` | signoff `slack`, REL11 |
| capture mode closed at 78.125 MHz | closed | setup and hold met at every corner | signoff `slack`, REL11 |
| slew and capacitance | Liberty and 1.5 ns | met at every corner | signoff `electrical`, REL11 |
| SRAM address and mask slew | 0.5 ns (the flow's figure) | ss 0.290 ns, tt 0.178, ff 0.131 | tests/sram_slew, REL11 |
| skew within each domain | 0.6 ns | ss: rx 0.539, tx 0.535, axi 0.457, dux 0.431 ns; tt within 0.39, ff within 0.26 | tests/clock on the final database, REL11 |
| clock pin slew at tt | 150 ps | met (39 of 39 items; 142.0 ps worst) | signoff `clocks`, REL11 |
| insertion delay | 3.5 ns | ss: rx 5.117, tx 4.553, axi 4.230, dux 3.241 ns (**not met** on three clocks; release 1.2: 5.630, 5.008, 5.248, 2.944); tt at most 2.90 | tests/clock, REL11 |
| starting utilization | 46% | 46.07% at the floorplan | tests/check_floorplan.tcl, REL11 |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um (5,161,268 um2, the limit) | signoff `goals`, REL11 |
| cells | about 36,000 (estimate) | 38,478 synthesized (36,482 without buffers and ties); 56,261 placed and routed, 9,878 antenna diodes among them | signoff `size` and figures, REL11 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, REL11 |
| antenna | clean | 0 nets over the rule | signoff `antenna`, REL11 |
| DRC | clean | no violation (density not checked) | signoff `drc`, REL11 |
| LVS | clean | pass | signoff `lvs`, REL11 |
| static IR drop | 3% per rail | 0.074% on VDD, 0.071% on VSS (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, REL11 |
| power on the workload | (figure for hand-off) | 185.4 mW at tt (estimate: SRAMs 68.3 mW, clock 43.9 mW of it) | signoff `power`, REL11 |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, REL11 |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, REL11 |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, REL11 |
| hand-off views read alone | every view | 65 checks pass | tests/views, REL11 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `record` among them); own checks 14 passed, 1 open (clock_insertion, on the pending list) | runs/clean_checkout_d3ff73f.txt, REL11 |
| sign-off from a clean checkout | `make signoff` | REL11 ran uninterrupted from a fresh clone of d3ff73f (3 h 32 min) | runs/clean_checkout_d3ff73f.txt |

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
own checks and the whole `signoff` command. Main's RTL, with the four
mends and the new clock trees, ended SIGNOFF PASS from an uninterrupted
clean checkout of d3ff73f (REL11). Releases 1.2 (32c1872) and 1.1
(2c1fe38) ended SIGNOFF PASS from clean checkouts, and release 1.0
(31a62f0) SIGNOFF OPEN on 2 antenna nets. CI runs the bench, coverage
and mutants through `signoff`, the workload figures, the flow through
placement, `signoff --early` on the placed database, placed timing by
mode, the floorplan check and the insertion check's bad-input run. No ECO
script or patch became unneeded with the new trees: the ECO and trim
stages find their objects by query and ran on REL11 unchanged, and each
still changed the layout (103 clock nets split, 121 balance cells, 384
trim cells).

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, repaired on extracted parasitics by the ECO stage,
  clock trees trimmed on the routed database (stage 5_4), filled and
  streamed to GDS, with LEF, Liberty per corner, netlist, SPEF per corner
  and SDC per mode (`make views`), each read back alone (tests/views);
- SIGNOFF PASS of main's RTL and flow from an uninterrupted clean checkout
  (REL11, d3ff73f), in every mode and corner, with every check passing,
  `record` among them, and the own checks passing or open under the
  pending list;
- clock insertion at ss no worse than release 1.2's on any clock: the
  new tree stage (clkbuf_16 port buffers, a root buffer of their own for
  the gated trees of rx_clk and tx_clk, delay cells by nearest fit) gives
  5.117, 4.553 and 4.230 ns on REL11 against 5.630, 5.008 and 5.248;
  tests/clock/insertion.sh fails any clock worse than its pending row;
- the four RTL faults of release 1.2: the split word at -100 ppm and full
  rate, STATUS and prompt answers for a domain without its clock, the
  stomped FCS after lost words, and the reset handshake that holds the peer
  until the reset side's clock runs, each with a bench phase that fails on
  release 1.2's RTL (ppm_minus, reset_rx, errors, reset_tx_dux) and unit
  tests; the design review of the read-side change (doc/design_review.rst,
  rows 19 to 24);
- the clock skew at ss within 0.6 ns on every clock (0.539, 0.535, 0.457
  and 0.431 ns, REL11), and the dux_clk insertion within 3.5 ns (3.241 ns);
- setup and hold in every mode at every corner, slew and capacitance, and
  clock pin slew, after the ECO and trim stages. Hold in `capture` and
  `shift` is repaired in one session for each mode and corner, read as
  sign-off reads it: one corner loaded, parasitics before the SDC
  (runs/closure.rst);
- the antenna rule on every net of REL11: the trunks' rule is set aside
  around each antenna repair after detailed routing (a router crash on
  REL7, GRT-0183), and the trim route repairs until no net is over the rule
  and stops otherwise;
- no scan chain ends on a synchronizer's first stage (the stitch traces
  first stages through up to three combinational cells; `crossings` passes
  on REL11);
- the SRAM address and mask slew against the flow's 0.5 ns (0.290 ns at
  ss, REL11), with a buffer at each slow pin;
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, SRAM address slew, hand-off views, utilization,
  workload figures, and the clock tree group (`clock_tree`);
- RTL freeze and the final outline, now a goal of the limits;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (figures of REL11 unless named):

- the clock insertion delay at ss (signoff/pending): 5.117 ns on rx_clk,
  4.553 on tx_clk and 4.230 on axi_clk against 3.5 ns, after five trees.
  The fourth, a designed trunk, reached 3.72 ns at the tree but missed
  skew (runs/cts.rst). 1.31 and 1.42 ns lie ahead of the first tree level
  of rx_clk and tx_clk. The ECO's split of slow clock nets and the clock
  trim of stage 5_4 meet the skew but only add delay (runs/closure.rst);
- the tree stage's delay cells for rx_clk's configuration shadow gate are
  chosen on a measurement 0.57 ns later than the stage's own report
  (runs/closure.rst); the trim makes up for it, and the cause is not traced;
- the new trees moved signoff's count of excepted endpoints from 17,654
  (REL9) to 17,354 and the timed endpoints from 87,310 to 87,168; the
  record now holds the new count, and the cause of the move is not traced;
- the parasitic estimate before routing: the extraction-fitted RC
  (runs/rc_compare.rst) overflowed the global route in the flow (rc_1), so
  the platform's figures stay;
- the antenna diodes: 9,878 (17.6% of the placed cells) on REL11's final database, most of them on
  long single wires. A 400 um wire-length limit at placement (wire_1) added
  1,959 buffers and overflowed the global route. Cutting those wires on
  their own global route (ant_4, ant_5; commit 86e51b5 on branch
  trial/antenna-split) halved the diodes on release 1.2's layout with no
  overflow, but cost 0.17 to 0.44 ns of setup at ss after detailed routing
  and has not gone through the ECO (runs/closure.rst);
- the 4-byte gap after Start before Terminate in column 0
  (doc/design_review.rst, row 24), listed without a fix;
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
| runs/ | run table (runs/runs.csv), run records (runs/route.rst, runs/eco.rst, runs/cts.rst, runs/closure.rst, runs/rc_compare.rst, runs/views.txt), sign-off records (runs/first_pass.rst, runs/signoff_eco11.txt, runs/signoff_eco13.txt, runs/clean_checkout_fd427f5.txt, runs/clean_checkout_b49f951.txt, runs/clean_checkout_8b60da9.txt, runs/signoff_eco16.txt, runs/clean_checkout_31a62f0.txt, runs/signoff_eco18.txt, runs/clean_checkout_2c1fe38.txt, runs/clean_checkout_8042304.txt, runs/clean_checkout_32c1872.txt, runs/clean_checkout_575cd81.txt, runs/clean_checkout_d36d002.txt, runs/rel10b_signoff.txt, runs/clean_checkout_d3ff73f.txt) |
| runs/signoff.csv | figures of REL10b's final database, written by `signoff run --only placement,routing,power,slack,constrained,exceptions,size --record` (c4b66a6); REL11's `record` check passed against them |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, Verilator 5, Icarus,
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Magic, Netgen and
the sky130A kit with its SRAM macros (`PDK_ROOT`). `.ci/run` installs the host
packages it uses and checks that these tools are present.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the workload figures and their bad-input check, the insertion check's bad-input run, the flow through placement, `signoff --early` on the placed database, placed timing by mode, and the floorplan check with its seeded failure |
| `make bench` | the twelve bench runs on the RTL (tb/run.sh) |
| `make place` | synthesis, floorplan, power grid, scan replacement, global and detailed placement |
| `make route` | clock trees, timing repair, global and detailed routing |
| `make views` | the ECO stage on extracted parasitics (buffers at the SRAM outputs and address pins and at slow clock pins, repair, a buffer halfway on long wires behind weak drivers, hold repair in `capture` and `shift` at each corner, every wire routed again, antenna rounds, timing by mode), the clock trim on the routed database (stage 5_4: buffers at slow clock pins, delay cells at early leaf drivers by measured delay, hold repair in each test mode, route of the changed nets, open-wire check), fill, final database, GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make image` | the placed and routed layout pictures in runs/ |
| `make signoff` | rebuilds every result, runs the own checks on the final database, netlist and views, then the whole `signoff` command, and reports each (tests/signoff.sh) |
