# Waxwing-OE

Waxwing-OE is the memory-semantic ordering engine of one scale-up NIC port. It
takes one 64-byte read, write or fence a cycle from the accelerator side,
tracks every pending write by destination and 64-byte block, forwards data to
loads that hit a covering write, and releases requests to the transaction layer
in the order that each address window asks for. It is one flat block in ASAP7
at 850 MHz, with ten 128x64 register-file macros, full scan, clock gating and
spare cells. Revision A0 is built here; B1 is a later metal-only respin.

## Status

**SIGNOFF FAIL on one item** for the closing flow: run L7
(`runs/l7_signoff.rst`) passed 27 of 28 checks in func and shift, and failed
`clocks` on the `clk` port skew at SS, where one west-input register of the
first skid slot (`u_ingress.gen_skid[0].data[310]`) is clocked 68.8 ps before
the `clk` mean against a limit of 58.8 ps. The item stands in
`signoff/pending` with its cause. Our own clock check fails on the same
register at SS (73.4 ps against its own mean) and passes at FF. Every other own
check passes and every negative target fails as it must.

L7 is one `make signoff THREADS=12` from a clean checkout on an empty build
folder. It built synthesis through the clean detailed route at commit
`6f5eb5f`, and went on from the stage stamps at commit `a0f191d`, which
changes only the ECO's timing sessions and adds checks and reports. No stage
before the ECO ran again. Later commits add revision B1's files, the
reference model's B1 parameter (the A0 runs print the same logs), documents
and records, and change no file that an A0 stage reads, apart from
`scripts/check_reserve.tcl`, which gained a `RESERVE_PS` setting whose
default keeps A0's 150 ps. `make ci` passed on
a clean clone of `5428c21` with an empty HOME (4 threads).

The previous closing run, L6 at commit `b460847`, ended in SIGNOFF PASS
(`runs/l6_signoff.rst`). Since then the flow repeats exactly: the south-edge
AXI pins had been ordered by object handle, so every build placed them
differently, and two clones now give equal databases through the global
route, on 3, 4 and 12 threads (`runs/d1_repeat.rst`). The ECO's timing now
equals sign-off's at every corner in both modes (`runs/t1_eco_timing.rst`),
and its hold margins (4.5 ps in shift, 3.0 ps in func) left +4.4 ps at FF in
sign-off after the reroute.

The RTL is frozen at commit `4a1d877` (`runs/rtl_freeze.rst`):
`SCOREBOARD_ENTRIES` = 24, 49,498 synthesized cells and a die of 119.664 x
182.250 um (21,808.8 um2, within the specification's 21,800 to 21,810 um2).
Figures below come from L7 unless a row says otherwise, and
`runs/signoff.csv` holds the record that its `signoff run --record` wrote.

![Units of the routed layout, run L7](runs/l7_units.png)

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, 5% OCV | sign-off setup WNS +12.5 ps in func at SS | L7 |
| Hold | 10 ps uncertainty, FF | met in both modes at every corner, worst +4.4 ps at FF in each mode | L7 |
| AXI4-Lite clock | 2.352 ns, divided from `clk` | `axi_clk` registers 23.6 ps behind `clk`'s at SS and 8.4 ps at FF, extracted (our own script) | L7 |
| Scan shift | 10 ns | 16 chains shift correctly in simulation on the final netlist; sign-off timing met in shift | L7 |
| Port registers | within 5% or 30 ps of the mean clock arrival | **missed at SS**: sign-off port skew 68.8 ps for `clk` against 58.8 (one register of 2,510), 47.8 ps at TT and 35.5 ps at FF; `axi_clk` 4.3 ps | L7 |
| Throughput | at least 54.0 GB/s | 54.42 GB/s | bench `+test=workload` |
| Forward latency | at most 7 cycles | 6 cycles | bench `+test=forward` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | L7 |
| SLVT share | at most 35% of cells | 9.2% of 60,689 cells (our own check) | L7 |
| Die area | 21,800 to 21,810 um2 | 21,808.8 um2 | L7 |
| Spare cells | at least 2% of cell area, within 25 um | 2.26% in 77 groups, worst 17.8 um | L7 |
| Keep-out 20 x 25 um, north-east | no cells, no M1 to M3 | no cells, no rows, no M1 to M3 wire, blockages in place | L7, and `make check-floorplan` in CI |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker, open or short in sign-off; DRC clean | L7 |
| Static IR drop | at most 3%, each macro at 2 mW or more | 1.32% on VDD and 1.78% on VSS (12.5 mV), with each macro at Liberty's 4.7 mW and 65.99 mW in all (an estimate: the macros have typical-only views) | L7 |
| Instances | about 50,000 | 60,689 placed cells at 24 entries, the smallest allowed size | L7 |
| B1 slack reserve | 150 ps through the respin nets | 174.0 ps through `hold_s`, 190.3 ps through `forward_s`, extracted at SS (our own script) | L7 |

## Closed and open

Closed:

- Specification in `doc/`, with the design review table, the protocol
  models' findings and the timing plan brought up to the routed runs.
- RTL of every unit at full size, frozen, with `SCOREBOARD_ENTRIES` = 24 chosen
  by trial synthesis (`runs/synthesis.rst`, `runs/rtl_freeze.rst`).
- The self-checking testbench of eleven runs. In `signoff`, design passes 14 of
  14 items, bench 15 of 15 and coverage 3 of 3. Mutants catch 30 of 30 drawn
  and 19 of 20 in control logic.
- Two Murphi models (`make model`): every fixed configuration passes and every
  kept counterexample fails as expected.
- Constraints by mode and our own flow from synthesis to GDS, which repeats
  exactly from a clean checkout through the global route (D1), with a timing
  ECO whose timing equals sign-off's (T1).
- A routed A0 database and GDS from one `make signoff` of a clean checkout,
  SIGNOFF PASS at `b460847` (L6), and SIGNOFF FAIL on one port register at
  the closing flow (L7).
- Static IR drop, slew, load and fanout, DRC, LVS, equivalence and gate-level
  simulation on the routed database (L7).
- Our own checks on the final database, each with a negative target that
  must fail: keep-out and floorplan, clock balance and port registers (now
  traced through any buffer chain), CI constraints in both modes, four-state
  reset simulation, scan shift simulation, the 150 ps respin reserve and the
  instance match for B1.
- Path and hold-buffer reports of the final database (`make report-paths`,
  `make report-hold-buffers`) and a picture coloured by unit (`make
  pictures`), all in `make signoff`.
- Hand-off views: `make views` writes the GDS, LEF abstract, netlist, SPEF,
  Liberty at SS, TT and FF (one corner a session, from an SDC without port
  driving cells), both modes' SDCs, the scan chains and the pin map, for A0
  or B1 (`VIEWS_SOURCE`, `VIEWS_REVISION`); built and checked on L6's
  database. Integration notes in `doc/integration.rst`.
- Revision B1 in RTL and bench: the two changes settled in the specification
  and `doc/interface.rst`, `eco/b1/rtl.patch` and `eco/b1/tb.patch`, which
  make applies to copies under `build/`. `make bench-b1` passes design 14 of
  14 and bench 16 of 16 on the patched RTL, and each B1 case fails on A0 with
  its own error (`make bench-b1-negative`); both run in `make ci`.
- The B1 ECO script (`flow/b1_eco.tcl`): spare groups and kept nets found by
  query, 1 cell for the own-source forward and 12 gates with a spare flop for
  `FENCE_WHILE_FULL` (limit 30 each), no instance added, moved or resized.

Open:

- The `clk` port skew at SS on L7 (`signoff/pending`): the gated branch of the
  first ingress skid slot comes 68.8 ps early. It needs a delay cell on that
  branch or a later leaf for its registers, by ECO, and another `make signoff`.
- The ECO's route takes about an hour whatever the change. An unchanged
  routed database shows the same 1,329 spacing markers in the router's first
  pass, so they come with reading the route back, not with the edit
  (`runs/e1_eco_route.rst`); their cause in the router is not found. The
  ECO route also stopped with DRT-1231 twice in L7 and needed all three of
  the Makefile's tries. Holding the untouched nets as fixed or special
  wires was not tried.
- `clk` and `axi_clk` are balanced for the SDC's BUFx4 driving cells on both
  pins. With ideal edges at the pins, hold from `clk` to `axi_clk` misses by
  up to 11.1 ps (L6 views), so the chip must bring `axi_clk` 11.1 to 30.0 ps
  before `clk` (`doc/integration.rst`).
- `u_order_control` is placed east of the macro columns, where the
  specification's floorplan puts fence control west of them.
- Revision B1's timing: the metal-only ECO ran on L7's database (run B1E,
  `runs/b1_eco.rst`), routed its 28 nets clean in one try (61 min), kept every
  instance as in A0, and passed equivalence with the patched RTL, `rtl`, the
  B1 bench, LVS, routing and (with the corrected layer list) `frozen`. It
  misses setup by 91.1 ps at SS through the new AND into `hold_s`, whose
  spare group lies too far from the scoreboard, and inherits L7's port-skew
  miss. Both stand in `signoff/pending`.
- Release 1.0 (`make signoff` of A0 and B1 together, and `--release`).
- One surviving mutant (104) and the bench weaknesses in
  `doc/verification.rst`, B1's among them.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout
and the ASAP7 kit. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants in `signoff`, the B1 bench, then synthesis through placement with the floorplan, respin-net and reserve checks and `signoff run --early` |
| `make bench` | lock, design and testbench only |
| `make place` | synthesis, floorplan, scan, power grid, placement, spares |
| `make model` | both protocol models and their counterexample variants |
| `make check-scan`, `make check-xcheck` | our own scan shift simulation and four-state reset simulation, each with a `-negative` target that must fail |
| `make check-reserve` | our own check of the 150 ps respin reserve, with a `-negative` target that must fail |
| `make route`, `make eco`, `make gds` | detailed route, the timing ECO on the routed database, and the final database with its GDS; with `ECO=0` the final stage takes the route as it stands |
| `make signoff` | the whole flow to GDS, our own checks on the final database, and the full sign-off run |
| `make views` | the hand-off views of A0's final database into `build/waxwing/views/a0` (B1: `VIEWS_SOURCE=build/waxwing/b1/final VIEWS_REVISION=b1`) |
| `make bench-b1`, `make bench-b1-negative` | the B1 bench on the patched RTL, and its B1 cases on A0, which must fail |
| `make b1-final`, `make check-b1` | the B1 metal-only ECO on A0's final database, its route, final database and GDS, and our own checks on it with the instance match |
| `signoff run signoff/waxwing_b1.toml` | B1's sign-off, with the `[frozen]` table on A0's final database |

`build/` holds every result and is never committed.
