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
flow through detailed placement are in place and pass in CI. The clock tree,
routing, GDS and the full sign-off run are the open work, listed below.

Figures come from commit `see the commit that last changed this file`; each
names the run that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS | placed setup WNS +0.004 ns, ideal clocks | C1 |
| AXI4-Lite clock | 2.352 ns, divided from `clk` | in the same placed timing | C1 |
| Scan shift | 10 ns | not timed after a clock tree yet | |
| Throughput | at least 54.0 GB/s | 54.42 GB/s | bench `+test=workload` |
| Forward latency | at most 7 cycles | 6 cycles | bench `+test=forward` |
| SLVT share | at most 35% of cells | 8.4% | C1 |
| Starting utilization | 52% | 51.9% (core 117.3 x 180.1 um) | C1 |
| Spare cells | at least 2% of cell area, within 25 um | 2.49%, worst 17.7 um | C1 |
| Keep-out 20 x 25 um, north-east | no cells, no M1 to M3 | no cells, blockages in place | C1, `make check-floorplan` |
| Signal layers | M1 to M7 | not routed yet | |
| Static IR drop | at most 3% | not run yet | |
| Instances | about 50,000 | 57,115 placed at 24 entries, the smallest allowed | C1 |
| B1 slack reserve | 150 ps on the forward and hold paths | 59 ps and 35 ps (missed) | C1 |

## Closed and open

Closed:

- Specification (`doc/`), with the design review table and the protocol
  models' findings.
- RTL of every unit at full size, `SCOREBOARD_ENTRIES` = 24 by trial synthesis.
- Self-checking testbench of eleven runs, and mutants, in `signoff`'s checks.
- Two Murphi models (`make model`).
- Constraints by mode and the flow through detailed placement, with the
  floorplan check and the early sign-off check.

Open:

- Clock tree, routing, GDS and the full `signoff run` in both modes.
- RTL freeze, coverage in CI, `make signoff` end to end.
- Surviving mutants and bench weaknesses listed in `doc/design_review.rst`.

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
| `make signoff` | the whole flow to GDS and the full sign-off run |

`build/` holds every result and is never committed.
