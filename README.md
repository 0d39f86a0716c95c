# Waxwing-OE

Waxwing-OE is the memory-semantic ordering engine of one scale-up NIC port. It
takes one 64-byte read, write or fence a cycle from the accelerator side,
tracks every pending write by destination and 64-byte block, forwards data to
loads that hit a covering write, and releases requests to the transaction layer
in the order that each address window asks for. It is one flat block in ASAP7
at 850 MHz, with ten 128x64 register-file macros, full scan, clock gating and
spare cells. Revision A0 is built here; B1 is a later metal-only respin.

![Placed layout, run C1](runs/c1_place.png)

## Status

The design is **not signed off**. The RTL, testbench, protocol models and the
flow through detailed placement are in place and pass in CI (`make ci`). Layout
run L1 has its clock tree and a clean global route; detailed routing, the GDS
and the full `signoff run` are the open work. Figures below come from the run records in `runs/` as of commit `df1ab2e`.
C1 ran `make ci` on commit `b38b7b3`, whose RTL is the RTL of `df1ab2e`. L1
holds a netlist synthesized earlier from the same architecture at the same
size, so that RTL fixes do not move the layout under it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, 5% OCV | setup WNS +0.004 ns after placement (ideal clocks); +0.0006 ns after global route and repair at SS and FF | C1, L1 |
| Hold | 10 ps uncertainty, FF | +0.002 ns after global route and repair | L1 |
| AXI4-Lite clock | 2.352 ns, divided from `clk` | timed in the same runs; tree means 457 ps against `clk`'s 442 ps at SS | L1 |
| Scan shift | 10 ns | 16 chains shift correctly in simulation; shift timing not yet judged by sign-off | G1 |
| Port registers | within 5% or 30 ps of the mean clock arrival | within 44 ps at SS and 28 ps at FF, against our own 58.8 ps bound; not yet judged by sign-off | L1 |
| Throughput | at least 54.0 GB/s | 54.42 GB/s | bench `+test=workload` |
| Forward latency | at most 7 cycles | 6 cycles | bench `+test=forward` |
| SLVT share | at most 35% of cells | 8.4% | C1 |
| Starting utilization | 52% | 51.9% (core 117.3 x 180.1 um) | C1 |
| Spare cells | at least 2% of cell area, within 25 um | 2.49%, worst 17.7 um | C1 |
| Keep-out 20 x 25 um, north-east | no cells, no M1 to M3 | no cells, no rows, blockages in place | C1, `make check-floorplan` |
| Signal layers | M1 to M7 | global route on M2 to M7 with no overflow; the first detailed-route iteration left 24,580 markers, mostly M2 and M3, and was stopped | L1 |
| Static IR drop | at most 3% | not run yet | |
| Instances | about 50,000 | 57,115 placed at 24 entries, the smallest allowed size | C1 |
| B1 slack reserve | 150 ps through the respin nets | 59 ps (`forward_s`) and 35 ps (`hold_s`), missed | C1, R1 |

## Closed and open

Closed:

- Specification in `doc/`, with the design review table and the protocol
  models' findings.
- RTL of every unit at full size, with `SCOREBOARD_ENTRIES` = 24 chosen by
  trial synthesis (`runs/synthesis.rst`).
- The self-checking testbench of eleven runs. In `signoff`, design passes 14 of
  14 items and bench 15 of 15. Mutants catch 30 of 30 drawn and 19 of 20 in
  control logic.
- Two Murphi models (`make model`): every fixed configuration passes and every
  kept counterexample fails as expected.
- Constraints by mode and the flow through detailed placement, with the
  floorplan, CI and respin-net checks and `signoff run --early` passing.
- Scan stitching, clock tree and global route of L1, and the scan shift
  simulation through all 16 chains.

Open (`signoff/pending` lists the misses of our own checks):

- Detailed routing (M2 and M3 too crowded in L1), GDS, the full `signoff run`
  in both modes, IR drop, and `make signoff` end to end.
- RTL freeze, and coverage in CI (one coverage run reached 99.8% of lines and
  98.75% of branches).
- The respin slack reserve of 150 ps (`respin_slack_reserve`).
- `scan_out` unknown after reset on the stitched netlist
  (`scan_out_after_reset`).
- One surviving mutant and the bench weaknesses in `doc/verification.rst`.
- The B1 respin.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout
and the ASAP7 kit. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench and mutants in `signoff`, then synthesis through placement with the floorplan checks and `signoff run --early` |
| `make bench` | lock, design and testbench only |
| `make place` | synthesis, floorplan, scan, power grid, placement, spares |
| `make model` | both protocol models and their counterexample variants |
| `make check-scan`, `make check-xcheck` | our own scan shift simulation and four-state reset simulation, each with a `-negative` target that must fail |
| `make signoff` | the whole flow to GDS and the full sign-off run |

`build/` holds every result and is never committed.
