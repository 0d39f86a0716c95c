# Waxwing-OE

Waxwing-OE is the memory-semantic ordering engine of one scale-up NIC port. It
takes one 64-byte read, write or fence a cycle from the accelerator side,
tracks every pending write by destination and 64-byte block, forwards data to
loads that hit a covering write, and releases requests to the transaction layer
in the order that each address window asks for. It is one flat block in ASAP7
at 850 MHz, with ten 128x64 register-file macros, full scan, clock gating and
spare cells. Both revisions are built here: A0, and B1, a metal-only respin of
A0 with two changes made from spare cells in routing and via layers alone.

![Units of the routed layout, run REL12](runs/rel12_units.png)

## Release 1.2 (open)

**Release 1.2 is not signed off yet; release 1.1 stays the signed-off release.**
Release 1.2 cuts the block's power. Each register-file port is now clocked
only in cycles in which it reads or writes (`rtl/waxwing_sram.v`, commit
`d91b966`), since the fake register file's Liberty charges every clock edge as
an access. REL14 (`runs/release_1_2.rst`) signed off A0 at 40.51 mW against
release 1.1's 65.96 mW (an estimate, on the typical-only macro views), but B1
failed setup by 37.4 ps through the same-source compare, which the respin
reserve did not cover (review row K5). Since `0ee62e8` the flow bounds that
compare by the latest arrival at `forward_s` that keeps the reserve.

REL15, `make signoff THREADS=12` in a clean checkout of `0ee62e8` on an empty
build folder under `/var/cache`, which ran on from its stage stamps after one
fix of the ECO stage (`516f2b6`, review row K6), signed off both revisions
with `--record`: A0 at 40.58 mW, B1 with +98.4 ps through `hold_s`.
Both then passed with `--release` in the same make (A0 29 checks, the lock
and the record among them; B1 30).
REL16 (`runs/rel16_repeat.rst`) ran the same make without a stop (4 h
50 min) from a clean checkout of `857c8c9`, in which every recipe keeps its
checks' status (`d4533ab`): both revisions signed off again with `--record`
and with `--release`, every figure in the table below came out equal,
`runs/signoff.csv` equal byte for byte and the layout pictures equal. The
table's figures are REL15's, repeated by REL16 at `857c8c9`.
Release 1.2 is still not made: A0 keeps 146.6 ps of the 150 ps reserve through
`hold_s` (K8), the first ECO route took two tries, everything but the register
files is 0.013 mW above release 1.1's, and B1 is 1.03% below A0, where 1% was
asked. `make views THREADS=12` then wrote every view of both revisions in 12 minutes,
with the crossing met at SS, TT and FF with the `axi_clk` pin 20 ps either
way (worst +7.3 ps, hold at FF), `make check-view-sdc` read every view SDC of
both alone, and `make b1-mask-diff` found 13 masks changed, M1 to M7 and V1
to V6, as in release 1.1; each of those checks' negative targets failed as
it must. The power of each run is split by kind,
unit, macro and clock gate in `runs/power_rel13.rst`, `runs/power_rel14.rst`
and `runs/power_rel15.rst` (`make power-report`), and by mode and corner in
the integration notes (`make power-corners`, REL14's figures; REL15's are in
`runs/release_1_2.rst`).

| Item | Release 1.1 A0 (REL13) | REL14 A0 | REL14 B1 | REL15 A0 | REL15 B1 |
|---|---|---|---|---|---|
| Sign-off with `--record` | PASS | PASS | FAIL (setup) | PASS | PASS |
| Sign-off with `--release` | PASS | PASS | FAIL (setup) | PASS | PASS |
| Power at TT, workload (estimate; target at most 49.5 mW) | 65.96 mW | 40.51 mW | 39.59 mW | 40.58 mW | 40.16 mW with the 0.05 mW addition a register file, 39.66 without (B1 within 1% of A0: missed, -1.03%) |
| Register files | 47.42 mW | 22.03 mW | 21.13 mW | 22.03 mW | 21.63 mW with the addition |
| All but the register files (at most 18.539 mW) | 18.539 mW | 18.48 mW | 18.46 mW | 18.552 mW (missed by 0.013) | 18.53 mW |
| Internal, switching, leakage | 57.34, 7.17, 1.46 mW | 32.01, 7.04, 1.46 mW | 31.12, 7.01, 1.46 mW | 32.05, 7.07, 1.46 mW | 31.16, 7.04, 1.47 mW |
| Smallest register file (at least 2 mW) | 4.72 mW | 2.09 mW | 1.995 mW | 2.09 mW | 2.045 mW with the addition |
| Setup, func at SS | +10.8 ps | +8.9 ps | -37.4 ps | +4.2 ps | +5.0 ps |
| Hold at FF, both modes (release target +3) | +4.5 ps | +4.5 ps | +4.5 ps | +4.5 ps | +4.5 ps |
| `clk` port skew at SS (limit 58.8) | 44.8 ps | 35.5 ps | 35.5 ps | 37.1 ps | 37.1 ps |
| Clock-pin slew at TT (release target 57) | 46.6 ps | 43.8 ps | 43.8 ps | 48.7 ps | 48.7 ps |
| Hold buffers | 2,934 | 2,384 | the same | 2,358 | the same |
| Cells, cell area | 60,204, 10,766 um2 | 59,834, 10,734 um2 | the same | 59,907, 10,747 um2 | the same, 1 and 14 spare cells used |
| Static IR drop, VDD and VSS | 1.59%, 1.92% | 0.78%, 0.94% | 0.75%, 0.91% | 0.78%, 0.94% | 0.77%, 0.93% |
| Respin reserve through `hold_s` (at least 150 ps on A0) | 157.6 ps | 155.4 ps | -37.4 ps | 146.6 ps (missed) | 98.4 ps left |
| Same-source compare against `forward_s` at SS | not read | 190 ps behind (at the buffer's output) | | 6.6 ps behind | |
| ECO routes | one try each | one try each | one try | first round two tries (DRT-1231), second one | one try |
| Crossing in the views, SS, TT and FF, pins 20 ps apart | met, worst +6.1 ps | not run | not run | met, worst +7.3 ps | met, worst +7.3 ps |
| Masks changed by B1 | | | | | M1 to M7, V1 to V6 (13 masks) |

## Release 1.1

**Both revisions of release 1.1 are signed off.** Release 1.1 is commit
`bf7c2c3`, and its release run REL12 (`runs/release_1_1.rst`) is `make
signoff THREADS=12` on a build folder under `/var/cache` that was empty at its
start, in one clone that began at `58cb45d` and ran on from the stage stamps
after a session stop and at two flow fixes (`9bee4d4`, `bf7c2c3`, which change
no input of the stages before the ECO); the record gives the course. It ended
in SIGNOFF PASS for A0 and B1, each with `--record` and with `--release`:
setup +10.8 ps, hold +4.5 ps at FF in both modes (B1 +4.6), clock-pin slew
46.6 ps, 2,934 hold buffers, 60,204 cells, 65.96 mW (estimate), and both ECO
routes ran in one try. `make views` wrote every view of both, with the
crossing met at SS, TT and FF, `make check-view-sdc` read every view SDC of
both revisions alone, `make b1-mask-diff` gave B1's masks, and each of those
checks' negative targets failed as it must. REL13 then ran the same make
once, without a stop, from a clean checkout of `bf7c2c3` on an empty build
folder (3 h 41 min on 12 threads), with the views and those checks after it:
all four sign-offs passed again, `runs/signoff.csv` came out equal to REL12's
byte for byte, every other sign-off figure but a run time was equal, and the
GDS of both revisions equals REL12's on every layer. `runs/signoff.csv` holds
that record, and every figure below comes from REL12 (equal in REL13) unless
another run is named.

Release 1.1 answers a reading of the release 1.0 hand-off:

- Clock pins: each pin drives one `BUFx12` beside it, both pins have the same
  driving cell with a 30 ps edge, the trees are balanced from the pins, and
  every path between `clk` and `axi_clk` carries 20 ps of pin skew either way
  in both modes. The chip no longer has to hold a skew window.
- View SDCs: one file a mode and corner from `write_sdc` with the reference
  registers resolved, read alone by `make check-view-sdc`.
- Scan chains dealt again by clock leaf after the tree: scan-link hold
  buffers 1,962 to 927, hold buffers 3,503 to 2,934.
- The tree stage mends what the tree builder leaves (registers on branch
  nets, leaf buffers far from their registers; `flow/cts.tcl`): L9's
  clock-pin slew of 78.07 ps became 46.6 ps. Port register leaves are met in
  the tree stage, and a second ECO round on the first round's own extraction
  keeps hold at +4.5 ps at FF.
- ECO route without the clock nets' non-default rule (E1G in
  `runs/e1_eco_route.rst`), and with the nets freed whose wire ends on a
  flop's pin at an edge of the router's first-pass boxes, the cause of the
  DRT-1231 stops: one try of 13.4 minutes against REL's three of 117.
- `make b1-mask-diff`: B1 changes 13 masks, M1 to M7 and V1 to V6.
- Macro columns at 68% of the core width, so `u_order_control` sits west
  beside the S stage, as the specification's floorplan now says.

REL11 (`c1da7be`), the first release run of release 1.1, signed off both
revisions too but missed two release targets, which REL12 meets: hold at FF
(+2.0 ps in REL11) and a single ECO route (REL11 stopped once with
DRT-1231).

| Item | REL (1.0, A0) | REL12 A0 | REL12 B1 |
|---|---|---|---|
| Setup, func at SS | +12.1 ps | +10.8 ps | +10.7 ps |
| Hold at FF, both modes (release target +3) | +1.6 ps | +4.5 ps | +4.6 ps |
| `clk` port skew at SS (limit 58.8) | 43.7 ps | 44.8 ps | 44.8 ps |
| Clock-pin slew at TT (limit 60, release target 57) | 59.1 ps | 46.6 ps | 46.6 ps |
| Pin skew between `clk` and `axi_clk` | a lead of 11.1 to 30 ps asked of the chip | 20 ps either way, timed in the SDC; crossing met at SS, TT, FF (worst +6.1 ps) | the same |
| Hold buffers | 3,503 (1,962 on scan links) | 2,934 (927 on scan links) | the same |
| Cells, cell area | 60,702, 10,823 um2 | 60,204, 10,766 um2 | the same |
| Power at TT (estimate, typical-only macro views) | 65.99 mW | 65.96 mW | 65.93 mW |
| ECO route | 3 tries, 117 min | 1 try in each of two rounds, 13.4 and 12.4 min | 1 try, 12.4 min |
| Masks changed by B1 | not stated | | M1 to M7, V1 to V6 |
| `u_order_control` | east of the columns | west of the columns | the same |

## Release 1.0

**Both revisions are signed off.** Release 1.0 is commit `b01c0df`, and it
stays buildable from that commit, and its
run REL (`runs/release_1_0.rst`) is one `make signoff THREADS=12` that ended
in SIGNOFF PASS for A0 (`signoff/waxwing.toml`) and for B1
(`signoff/waxwing_b1.toml`), each once with `--record` and once with
`--release`, with `signoff/pending` empty. Every own check passed on both
databases and every negative target failed as it must.

REL ran on the build folder that a fresh clone made on an empty folder at
`6f5eb5f` (L7). A0's stages went on from their stage stamps through the ECO
of commit `dc06523` (run L8, `runs/l8_signoff.rst`), which fixed L7's one
miss, the `clk` port skew at SS, with a delay cell before the early leaf of
the first ingress skid slot. No stage of A0 ran again in REL. B1 was built in
REL from its RTL patch and A0's final database. Commits after `b01c0df` add
records, documents and `runs/signoff.csv` only. `.ci/run` passed on a clean
clone of `5951994` with an empty HOME (3 threads).

The RTL is frozen at commit `4a1d877` (`runs/rtl_freeze.rst`):
`SCOREBOARD_ENTRIES` = 24, 49,498 synthesized cells and a die of 119.664 x
182.250 um. Figures below come from REL12 (release 1.1, commit `bf7c2c3`)
and its record in `runs/signoff.csv`; REL's are in `runs/release_1_0.rst`.

| Target (specification) | Limit | A0 | B1 |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) at SS, 5% OCV | setup +10.8 ps in func at SS | +10.7 ps |
| Hold | 10 ps uncertainty, FF | +4.5 ps at FF in both modes | +4.6 ps |
| Port registers | within 5% or 30 ps of the mean clock arrival | `clk` 44.8 ps at SS (limit 58.8), `axi_clk` 2.4 ps | 44.8 ps, 2.4 ps |
| Clock-pin slew | 60 ps at TT | 46.6 ps | 46.6 ps |
| AXI4-Lite clock | 2.352 ns, divided from `clk`; pins within 20 ps | `axi_clk` register mean 2.5 ps from `clk`'s at SS, 13.1 ps at FF (our own check); crossing met with the pins 20 ps apart either way | the same |
| Scan shift | 10 ns | 16 chains, 18,997 bits shift correctly in simulation; shift timing met | the same, spare flop on chain 7 |
| Throughput | at least 54.0 GB/s | 54.42 GB/s | 54.42 GB/s |
| Forward latency | at most 7 cycles | 6 cycles | 6 cycles |
| Coverage | 90% of lines and branches | 99.8% lines, 99.1% branches | 99.8%, 99.1% |
| SLVT share | at most 35% of cells | 9.2% of 60,204 cells | the same |
| Die area | 21,800 to 21,810 um2 | 21,808.8 um2 | the same |
| Spare cells | at least 2% of cell area, within 25 um | 2.27% in 77 groups, worst 18.0 um | 3 and 14 of them used |
| Keep-out 20 x 25 um, north-east | no cells, no M1 to M3 | met | met |
| Signal layers | M1 to M7 | M2 to M7, DRC, LVS and routing clean | the same |
| Static IR drop | at most 3% | 1.59% VDD, 1.92% VSS | 1.59%, 1.92% |
| Power at TT | none | 65.96 mW (an estimate: typical-only macro views) | 65.93 mW (estimate) |
| Metal-only change | no cell added, moved or resized; at most 30 gates a change | none | 0, 0, 0; 3 and 14 of 30; `frozen` 9 of 9 |
| B1 slack reserve | 150 ps through the respin nets | 157.6 ps through `hold_s`, 170.5 ps through `forward_s` (our own check) | 15.7 and 105.6 ps left |

## Views

`make views` writes the hand-off views of both revisions into
`build/waxwing/views/a0` and `build/waxwing/views/b1`: GDS, LEF abstract,
final netlist, SPEF, Liberty at SS, TT and FF in `func` (one corner a session,
from an SDC without the port driving cells), one SDC for each mode and
corner with the port budgets' reference registers resolved, the Liberty
views' SDC, the scan chains and the pin map, and a clock crossing report at
each corner. It was run after REL12 on both databases and wrote every view of
each (GDS 106 MB, SPEF 123 MB, LEF 1.1 MB, netlist 18 MB, Liberty 1.8 MB a
corner, view SDCs 0.75 to 0.91 MB), in 13 minutes for both on 10 threads.
None of them is committed. `doc/integration.rst` gives the chip team's notes.

## Closed and open

Closed:

- Specification in `doc/`, with the design review table, the protocol
  models' findings and the timing plan brought up to the routed runs.
- RTL of every unit at full size, frozen, and the self-checking testbench of
  eleven runs. Mutants catch 30 of 30 drawn and 19 of 20 in control logic.
- An AXI4-Lite reset bench beside the locked one (`tests/bench/`, an extra
  bench of the sign-off's coverage and mutant checks, and `make
  check-axi-reset`): the AXI reset swept over a write and a read with a master
  that forgets its access, so that a response left from before the reset
  fails. It catches the AXI reset that leaves `write_request` set, which
  passed every run of the bench in `tb/`; the sign-off's faults check plants
  that change in CI (`doc/verification.rst`).
- Two Murphi models (`make model`).
- Constraints by mode and our own flow from synthesis to GDS, which repeats
  exactly from a clean checkout through the global route (D1), with a timing
  ECO whose timing equals sign-off's (T1) and which now delays a port
  register leaf that the tree left early (L8).
- A0 signed off (REL), with DRC, LVS, equivalence, gate-level simulation,
  IR drop and every timing check.
- B1 by metal-only ECO on A0's routed database: the patches in `eco/b1/`,
  the B1 bench (passes on B1, each B1 case fails on A0, in CI), the ECO
  script, which now takes `same_source_s` where it is made, so that setup
  through `hold_s` went from -91.1 ps (B1E) to +60.9 ps, the instance match,
  own checks on B1, and B1 signed off (REL).
- Release 1.0: one `make signoff` builds both revisions and runs every own
  check, both sign-offs with `--record` and both with `--release`.
- Release 1.1 (REL12 and REL13, `bf7c2c3`): both revisions signed off from
  an empty build folder, repeated exactly by one uninterrupted make, clock pins that need no skew window (20 ps either way timed,
  crossing met in the views at every corner), view SDCs that a chip's tool
  reads alone (`make check-view-sdc`), scan-link hold buffers halved,
  clock-pin slew 46.6 ps, hold +4.5 ps at FF, the ECO route in one try,
  B1's masks stated, `u_order_control` west.
- Own checks on the final databases, each with a negative target that must
  fail: keep-out and floorplan, clock balance and port registers, CI
  constraints, four-state reset, scan shift, respin reserve and instance match.
- Release 1.2's first part (REL14, `d91b966`): register-file port clocks
  gated by their enables, A0 signed off with `--record` and `--release` at
  40.51 mW (target 49.5), the power of everything but the register files no
  higher than release 1.1's, every A0 register file at 2 mW or more in the
  power and IR figures (`make check-macro-floor`), the power report by kind,
  unit, macro and gate and the power by mode and corner, each with a
  negative target.
- The same-source compare that B1 gates `forward_s` with is bound in A0's
  repairs and read by `scripts/check_reserve.tcl` (review row K5): in REL15
  it arrives 6.6 ps after `forward_s` (REL14 190 ps) and B1 keeps 98.4 ps
  through `hold_s` (REL14 -37.4 ps); both revisions of REL15 signed off with
  `--record`.
- Every recipe of the Makefile runs in bash with `pipefail`, so a check
  piped into `grep` keeps its own status; the respin-net check stops
  synthesis and has a negative target in CI (`d4533ab`, REL16 in
  `runs/rel16_repeat.rst`).

Open:

- Release 1.2 is not made. In REL15, A0 keeps 146.6 ps through `hold_s`
  against the 150 ps reserve (review row K8; 104.7 ps before the ECO), and
  the first ECO route took two tries (DRT-1231 on a scan-enable pin); REL16
  gave the same. Its ECO reports point at the cause: the first round's setup
  repair split a load on the `hold_s` path with a hold delay cell
  (`HB1xp67`, 83.5 ps once routed), which the ECO releases from dont_use
  for its hold repairs; the second round resized it and stopped 4 ps short. No fix has
  been tried. A new release run is needed once A0 keeps the reserve, with the
  views of that run.
- B1's power is 1.03% below A0's in REL15 (with the 0.05 mW addition a
  register file; 2.3% without), outside the 1% asked, because B1 forwards
  only from the own source and so reads the data register files less often
  on the same workload. Everything but the register files is within 0.2%.
- Everything but the register files takes 18.552 mW in REL15's A0, 0.013 mW
  above release 1.1's 18.539 mW: the same-source compare's repair added
  0.07 mW in `u_scoreboard`.
- Release 1.2 made no cut in the registers, the clock tree (5.24 mW), the hold
  buffers or the long wires; `runs/release_1_2.rst` gives the reasons.
- The hold buffers on the west inputs (803 in REL14, 1,193 in REL13) stay:
  their budget counts from the mean register with a minimum of 0, and the
  derates of two clock paths that share only the root take about 20 ps at
  FF. The port skew limit leaves no room to clock those registers earlier.
- One surviving mutant (104) and the bench weaknesses in
  `doc/verification.rst`, B1's among them. The AXI4-Lite reset bench does not
  count at a release, where the locked bench in `tb/` alone binds, and B1's
  configuration (`signoff/waxwing_b1.toml`) does not name it yet.

## Using it

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout
and the ASAP7 kit. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutants (with the AXI4-Lite reset bench) and the planted faults in `signoff`, the B1 bench, then synthesis through placement with the floorplan, respin-net and reserve checks, each with its negative, and `signoff run --early` |
| `make bench` | lock, design and testbench only |
| `make check-axi-reset` | the AXI4-Lite reset bench (`tests/bench/`) alone in Verilator; the sign-off's faults check requires it to fail on `tests/faults/axi_write_request_reset.patch` |
| `make place` | synthesis, floorplan, scan, power grid, placement, spares |
| `make model` | both protocol models and their counterexample variants |
| `make check-scan`, `make check-xcheck` | our own scan shift simulation and four-state reset simulation, each with a `-negative` target that must fail |
| `make check-reserve` | our own check of the 150 ps respin reserve, with a `-negative` target that must fail |
| `make check-respin-nets` | our own check that each of the seven nets kept for B1 has one driver and some loads (`RESPIN_DB` picks the database), with a `-negative` target that must fail; synthesis stops on the same check |
| `make route`, `make eco`, `make gds` | detailed route, the timing ECO on the routed database in two rounds (the second on the first one's own extraction, without clock edits), and the final database with its GDS; with `ECO=0` the final stage takes the route as it stands |
| `make signoff` | A0 and B1 to GDS, every own check, both sign-offs with `--record`, then both with `--release` |
| `make check-view-sdc`, `make b1-mask-diff` | the view SDCs read alone with the view netlist, and A0's GDS against B1's layer by layer, each with a `-negative` target that must fail |
| `make views` | the hand-off views of both revisions into `build/waxwing/views/a0` and `b1` (`make view-files` builds one) |
| `make b1-route-held` | the E2 route of B1's changed nets alone with every other wire held, not used by the flow |
| `make bench-b1`, `make bench-b1-negative` | the B1 bench on the patched RTL, and its B1 cases on A0, which must fail |
| `make b1-final`, `make check-b1` | the B1 metal-only ECO on A0's final database, its route, final database and GDS, and our own checks on it with the instance match |
| `signoff run signoff/waxwing_b1.toml` | B1's sign-off, with the `[frozen]` table on A0's final database |

`build/` holds every result and is never committed.
