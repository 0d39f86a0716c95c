# Waxwing-OE

Waxwing-OE is the memory-semantic ordering engine of one scale-up NIC port. It
takes one 64-byte read, write or fence a cycle from the accelerator side,
tracks every pending write by destination and 64-byte block, forwards data to
loads that hit a covering write, and releases requests to the transaction layer
in the order that each address window asks for. It is one flat block in ASAP7
at 850 MHz, with ten 128x64 register-file macros, full scan, clock gating and
spare cells. Revision A0 is built here; B1 is a later metal-only respin.

## Status

The design is **not signed off**. The RTL is frozen at commit `4a1d877`
(`runs/rtl_freeze.rst`): `SCOREBOARD_ENTRIES` = 24, 49,508 synthesized cells,
10,939.6 um2 in Yosys, and a core of 117.5 x 180.1 um (die 119.7 x 182.3 um) at
52% starting utilization. CI (`make ci`) runs the testbench with coverage and
mutants and the flow through placement. Run L2, `make signoff` in a clean
checkout, routed the design clean and streamed a GDS, and the full `signoff
run` in func and shift judged it. 23 checks pass, among them routing, DRC,
LVS, equivalence, gate-level simulation, crossings, clocks, constraints and
power; slack (setup -21 ps, hold -7.5 ps at worst)
and slew on 9 pins are open, because the timing ECO did not finish, and so is
IR drop (4.29% against 3%) (`runs/l2_signoff.rst`, `signoff/pending`). Figures below come from run
L2, which ran the RTL and flow of commit `9bb451c` to the routed database and
the final stage of commit `8e0e986`.

![Routed layout, run L2](runs/l2_final.png)

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, 5% OCV | sign-off setup WNS -0.021 ns in func at SS, 47 endpoints, on the routed database before the ECO | L2 |
| Hold | 10 ps uncertainty, FF | sign-off hold WNS -0.0038 ns in func and -0.0075 ns in shift at FF | L2 |
| AXI4-Lite clock | 2.352 ns, divided from `clk` | extracted, `axi_clk` registers at 398.1 ps against `clk`'s 266.7 ps at SS (balanced on the placement estimate) | L2 |
| Scan shift | 10 ns | 16 chains shift correctly in simulation on the final netlist; sign-off shift hold -7.5 ps at FF | L2 |
| Port registers | within 5% or 30 ps of the mean clock arrival | within 24.7 ps at SS and 15.0 ps at FF of their clock's mean on the routed database (our own script) | L2 |
| Throughput | at least 54.0 GB/s | 54.42 GB/s | bench `+test=workload` |
| Forward latency | at most 7 cycles | 6 cycles | bench `+test=forward` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | `make ci` |
| SLVT share | at most 35% of cells | 8.8% | L2 |
| Starting utilization | 52% | 52.0% (core 117.5 x 180.1 um) | L2 |
| Spare cells | at least 2% of cell area, within 25 um | 2.49%, worst 18.1 um | L2 |
| Keep-out 20 x 25 um, north-east | no cells, no M1 to M3 | no cells, no rows, blockages in place | `make check-floorplan` in CI |
| Signal layers | M1 to M7 | routed on M2 to M7, no router marker, open or short in sign-off; DRC clean | L2 |
| Static IR drop | at most 3% | 3.35% on VDD and 4.29% on VSS, worst at the middle column's macros, at 85.95 mW (an estimate: the macros have typical-only views) | L2 |
| Instances | about 50,000 | 57,313 placed at 24 entries, the smallest allowed size | L2 |
| B1 slack reserve | 150 ps through the respin nets | 350.7 ps through `hold_s` and `forward_s` on the routed database (extracted, SS) | L2 |

## Closed and open

Closed:

- Specification in `doc/`, with the design review table and the protocol
  models' findings.
- RTL of every unit at full size, frozen, with `SCOREBOARD_ENTRIES` = 24 chosen
  by trial synthesis (`runs/synthesis.rst`, `runs/rtl_freeze.rst`).
- The self-checking testbench of eleven runs. In `signoff`, design passes 14 of
  14 items, bench 15 of 15 and coverage 3 of 3. Mutants catch 30 of 30 drawn
  and 19 of 20 in control logic.
- Two Murphi models (`make model`): every fixed configuration passes and every
  kept counterexample fails as expected.
- Constraints by mode and our own flow from synthesis to GDS, with a timing
  ECO stage on the routed database. Synthesis through global routing has run
  in L2.
- Scan chains that leave through a `scan_mode` gate. The four-state reset
  simulation and the scan shift simulation pass on the L2 global-route
  netlist.
- Scan chains reordered by clock leaf after the tree, so that shift needs far
  fewer hold buffers (1,447 instead of 6,153 in a trial on L2's tree). L2
  itself ran before this stage existed.
- The 150 ps respin reserve, built by the flow and held to by
  `scripts/check_reserve.tcl`, on the routed database.
- A routed database and GDS from `make signoff` (L2), with stage times in
  `runs/l2_signoff.rst`.

Open (`signoff/pending` lists every miss):

- Sign-off of L2: slack and slew, which the timing ECO must close. The ECO
  stage repaired them but its incremental route reran over the whole die and
  was stopped; it needs to reroute only the changed nets.
- IR drop (3.35% on VDD, 4.29% on VSS against 3%, worst at the macros), and
  the macro power taken from `power/instances.tsv`.
- The clock balance between `clk` and `axi_clk` and the macro taps, which were
  set on the placement estimate and drift by 75 to 131 ps once extracted.
- Our keep-out check on a routed database, and the shift check of
  `check_ci.sh` once the tree is propagated.
- Detailed routing time: 4 h 12 min in L2. The chain reorder (L3) takes out
  about 4,450 cells but adds 16% routing demand as it stands.
- One surviving mutant and the bench weaknesses in `doc/verification.rst`.
- The B1 respin.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout
and the ASAP7 kit. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants in `signoff`, then synthesis through placement with the floorplan, respin-net and reserve checks and `signoff run --early` |
| `make bench` | lock, design and testbench only |
| `make place` | synthesis, floorplan, scan, power grid, placement, spares |
| `make model` | both protocol models and their counterexample variants |
| `make check-scan`, `make check-xcheck` | our own scan shift simulation and four-state reset simulation, each with a `-negative` target that must fail |
| `make check-reserve` | our own check of the 150 ps respin reserve, with a `-negative` target that must fail |
| `make route`, `make eco`, `make gds` | detailed route, the timing ECO on the routed database, and the final database with its GDS |
| `make signoff` | the whole flow to GDS, our own checks on the final database, and the full sign-off run |

`build/` holds every result and is never committed.
