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

**Main's layout is REL9**: a fresh clone of 5631de8 (empty build folder
and HOME, 8 threads) rebuilt every stage from synthesis, the record was
renewed from its final database (575cd81), and `make signoff` on that
database ended **SIGNOFF PASS** at `dunlin_fxu` (runs/clean_checkout_575cd81.txt).
The clock insertion delay at ss stays open on the pending list (5.684 ns on
rx_clk, 5.202 on tx_clk and 4.870 on axi_clk against 3.5 ns), so **the
block is not signed off against all of its targets**.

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

Figures come from the run named in each row. "REL9" is the fresh clone of
5631de8 that rebuilt every stage from synthesis on 8 threads, with its own
checks and the whole `signoff` command run on its final database after the
record was renewed (575cd81, runs/clean_checkout_575cd81.txt). "REL5" is
the clean checkout of release 1.2 (32c1872). The SRAMs have a typical
Liberty view only, so every figure through a macro is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| first word in to first word out at the minimum hop delay | at most 17 tx_clk cycles | 16 | tests/workload, REL9 |
| latency with rx_clk at +100 / -100 ppm | (figure for hand-off) | 15 to 17 / 15 to 16 cycles at H = 16, 13 columns deleted / 8 idle words inserted | tests/workload, REL9 |
| latency at -100 ppm, back-to-back frames of 12 modulo 16 bytes from lane 12 | H - 1 to H + 2 | 15 to 16 cycles at H = 16 over 946 frames, none aborted | bench ppm_minus, full-rate phase (tb/run.sh) |
| forwarding at the minimum gap | 1.0 word a cycle | 5,143 words in 5,143 cycles | signoff `bench`, REL9 |
| extraction from a backlog | 1.0 word a dux_clk cycle | 195 words in 195 cycles | signoff `bench`, REL9 |
| extract drops at 75% local load (workload run: minimum gap, frames up to 1,518 bytes and one of 9,000 bytes) | 0 | 0 | signoff `bench`, REL9 |
| coverage | 90% of lines and branches | 99.4% of lines, 97.3% of branches | signoff `coverage`, REL9 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | signoff `mutants`, REL9 |
| gate-level bench | synthesized and final netlist | 24 of 24 | signoff `gatesim`, REL9 |
| setup at ss, `func` / `shift` / `capture`, extracted | 0 | +0.401 / +2.151 / +0.401 ns | signoff `slack`, REL9 |
| hold, every mode | 0 | met at every corner: +0.075 ns at ff in `func`, +0.102 in `shift` and `capture` | signoff `slack`, REL9 |
| capture mode closed at 78.125 MHz | closed | setup and hold met at every corner | signoff `slack`, REL9 |
| slew and capacitance | Liberty and 1.5 ns | met at every corner | signoff `electrical`, REL9 |
| SRAM address and mask slew | 0.5 ns (the flow's figure) | ss 0.262 ns, tt 0.160, ff 0.112 | tests/sram_slew, REL9 |
| skew within each domain | 0.6 ns | ss: rx 0.547, tx 0.546, axi 0.437, dux 0.470 ns; tt within 0.36, ff within 0.24 | tests/clock on the final database, REL9 |
| clock pin slew at tt | 150 ps | met (39 of 39 items; 142.3 ps worst) | signoff `clocks`, REL9 |
| insertion delay | 3.5 ns | ss: rx 5.684, tx 5.202, axi 4.870, dux 3.220 ns (**not met** on three clocks); tt at most 3.20 | tests/clock, REL9 |
| starting utilization | 46% | 46.07% at the floorplan | tests/check_floorplan.tcl, REL9 |
| die outline | final at RTL freeze | 4,254.54 x 1,213.12 um (5,161,268 um2, the limit) | signoff `goals`, REL9 |
| cells | about 36,000 (estimate) | 38,478 synthesized (36,482 without buffers and ties); 56,583 placed and routed, 10,114 antenna diodes among them | signoff `size` and figures, REL9 |
| routing on met1 to met4 | clean | 0 violations, no open or short | signoff `routing`, REL9 |
| antenna | clean | 0 nets over the rule | signoff `antenna`, REL9 |
| DRC | clean | no violation (density not checked) | signoff `drc`, REL9 |
| LVS | clean | pass | signoff `lvs`, REL9 |
| static IR drop | 3% per rail | 0.074% on VDD, 0.071% on VSS (estimate: SRAMs at 5 mW each, supplies at every met4 pin shape) | signoff `ir`, REL9 |
| power on the workload | (figure for hand-off) | 186.6 mW at tt (estimate: SRAMs 68.2 mW, clock 45.0 mW of it) | signoff `power`, REL9 |
| scan shift through every chain | eight chains, one domain each | pass on the final netlist | tests/scan, REL9 |
| capture pulses | two functional pulses from each controller | pass on the RTL and the final netlist | tests/capture, REL9 |
| control outputs known after reset | no X | pass on the final netlist | tests/xcheck, REL9 |
| hand-off views read alone | every view | 65 checks pass | tests/views, REL9 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, `record` among them); own checks 13 passed, 1 open (clock_insertion) | full `signoff` on REL9's final database at 575cd81 (runs/clean_checkout_575cd81.txt) |
| sign-off from a clean checkout | `make signoff` | REL9 rebuilt every stage from a fresh clone of 5631de8 (`make views`, 2 h 26 min); the record was renewed from its database before `make signoff` ran the checks; release 1.2 (32c1872) ran `make signoff` uninterrupted | runs/clean_checkout_575cd81.txt, runs/clean_checkout_32c1872.txt |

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
mends, is laid out as REL9 and its sign-off ended SIGNOFF PASS
(runs/clean_checkout_575cd81.txt), with the clock insertion delay open on
the pending list. Releases 1.2 (32c1872) and 1.1 (2c1fe38) ended SIGNOFF
PASS from clean checkouts, and release 1.0 (31a62f0) SIGNOFF OPEN on 2
antenna nets. CI runs the bench, coverage and mutants through `signoff`,
the workload figures, the flow through placement, `signoff --early` on the
placed database, placed timing by mode and the floorplan check. No ECO
script or patch became unneeded with the new layout: the ECO and trim
stages find their objects by query and ran on it unchanged.

Closed:

- the full-size block placed, clock trees built, routed with no detailed
  routing violation, repaired on extracted parasitics by the ECO stage,
  clock trees trimmed on the routed database (stage 5_4), filled and
  streamed to GDS, with LEF, Liberty per corner, netlist, SPEF per corner
  and SDC per mode (`make views`), each read back alone (tests/views);
- sign-off of main's RTL and layout (REL9), in every mode and corner:
  SIGNOFF PASS, every check passing, `record` among them;
- the four RTL faults of release 1.2: the split word at -100 ppm and full
  rate, STATUS and prompt answers for a domain without its clock, the
  stomped FCS after lost words, and the reset handshake that holds the peer
  until the reset side's clock runs, each with a bench phase that fails on
  release 1.2's RTL (ppm_minus, reset_rx, errors, reset_tx_dux) and unit
  tests; the design review of the read-side change (doc/design_review.rst,
  rows 19 to 24);
- the clock skew at ss within 0.6 ns on every clock (0.547, 0.546, 0.437
  and 0.470 ns, REL9), and the dux_clk insertion within 3.5 ns (3.220 ns);
- setup and hold in every mode at every corner, slew and capacitance, and
  clock pin slew, after the ECO and trim stages. Hold in `capture` and
  `shift` is repaired in one session for each mode and corner, read as
  sign-off reads it: one corner loaded, parasitics before the SDC
  (runs/closure.rst);
- the antenna rule on every net: the trunks' rule is set aside around each
  antenna repair after detailed routing (a router crash on REL7, GRT-0183),
  the ECO's rounds took REL9 from 133 nets to 1, and the trim route left 0;
- no scan chain ends on a synchronizer's first stage (the stitch traces
  first stages through up to three combinational cells; `crossings` passes
  on REL9);
- the SRAM address and mask slew against the flow's 0.5 ns (0.262 ns at
  ss), with a buffer at each slow pin;
- the own checks on the final netlist and database: scan shift, capture
  pulses, reset unknowns, SRAM address slew, hand-off views, utilization,
  workload figures, and the clock tree group (`clock_tree`);
- RTL freeze and the final outline, now a goal of the limits;
- the bench with its twelve runs, coverage and mutants;
- `MATCH_ENTRIES` set to 16 from the cell count (doc/specification.rst,
  Sizing).

Open (figures of REL9 unless named):

- the clock insertion delay at ss (signoff/pending): 5.684 ns on rx_clk,
  5.202 on tx_clk and 4.870 on axi_clk against 3.5 ns, after four different
  trees, the last a designed trunk that reached 3.72 ns at the tree but
  missed skew (runs/cts.rst). The ECO's split of slow clock nets and the
  clock trim of stage 5_4 meet the skew but only add delay
  (runs/closure.rst);
- the parasitic estimate before routing: the extraction-fitted RC
  (runs/rc_compare.rst) overflowed the global route in the flow (rc_1), so
  the platform's figures stay;
- the antenna diodes: 10,114 (17.9% of the placed cells) on the final database, most of them on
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
| runs/ | run table (runs/runs.csv), run records (runs/route.rst, runs/eco.rst, runs/cts.rst, runs/closure.rst, runs/rc_compare.rst, runs/views.txt), sign-off records (runs/first_pass.rst, runs/signoff_eco11.txt, runs/signoff_eco13.txt, runs/clean_checkout_fd427f5.txt, runs/clean_checkout_b49f951.txt, runs/clean_checkout_8b60da9.txt, runs/signoff_eco16.txt, runs/clean_checkout_31a62f0.txt, runs/signoff_eco18.txt, runs/clean_checkout_2c1fe38.txt, runs/clean_checkout_8042304.txt, runs/clean_checkout_32c1872.txt, runs/clean_checkout_575cd81.txt) |
| runs/signoff.csv | figures of REL9's final database, written by `signoff run --only placement,routing,power,slack,constrained,exceptions,size --record` (575cd81) |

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
