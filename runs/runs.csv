name,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances,utilization_pct
trial synthesis 24 entries,S24,synthesis,,,,,,8582,53934,
trial synthesis 40 entries,S40,synthesis,,,,,,9621,59849,
first placement 32 entries,P1,detailed placement,-0.090,-0.834,0.018,0,,10794,64966,59.4
placement with setup repair 32 entries,P2,detailed placement,-0.055,-0.156,0.019,0,,10804,64509,59.6
CI flow on a clean clone 24 entries,C1,detailed placement,0.004,0.000,0.018,0,,9845,57115,59.9
respin reserve attempt step 3 (not merged),R1,detailed placement,0.013,0.000,,0,,,56354,
L1 placement with scan chains 24 entries,L1P,detailed placement,0.007,0.000,,,,9674,,60.1
L1 clock tree and repair at SS and FF,L1C,clock tree,0.000,0.000,0.002,,,,,
L1 global route and repair,L1G,global route,0.000,0.000,0.002,0,,11056,,66.7
L1 detailed route (stopped in iteration 1),L1R,detailed route,,,,0,24580,11056,,66.7
L2 synthesis of the frozen RTL,L2S,synthesis,,,,,,8188,49508,52.0
L2 placement with scan chains and respin reserve,L2P,detailed placement,0.041,0.000,0.016,,,9840,57313,59.8
L2 clock tree and repair at SS and FF,L2C,clock tree,0.000,0.000,0.002,,,,,
L2 global route and repair (flow timing with the 150 ps reserve),L2G,global route,-0.0004,-0.0004,0.002,0,,,,
L2 detailed route first iteration,L2R0,detailed route,,,,0,21195,,,
L2 detailed route second iteration,L2R1,detailed route,,,,0,3378,,,
L2 detailed route third iteration,L2R2,detailed route,,,,0,2297,,,
L2 detailed route complete (seven iterations),L2R,detailed route,,,,0,0,,,
L3 chains reordered by clock leaf then clock-tree repair (4 threads),L3C,clock tree,0.000,0.000,0.002,,,,,
L3 global route and repair (flow timing with the 150 ps reserve; 4 threads),L3G,global route,-0.0014,-0.0014,0.0018,0,,,,
L2E ECO third try in its own timing after repair (route stopped with DRT-1231),L2E3,eco,0.0055,0.000,0.0020,,,,,
L2E sign-off of L2's route without an ECO (make signoff at 50463fb),L2E,sign-off,-0.02097,-0.3587,-0.007499,0,0,11137,,
L4 placement (M7 straps over the macros),L4P,detailed placement,0.020,0.000,0.017,,,9829,57179,59.7
L4 chains re-stitched by distance then clock-tree repair (6 threads),L4C,clock tree,0.000,0.000,0.0020,,,,,
L4 global route and repair (flow timing with the 150 ps reserve; 6 threads),L4G,global route,0.000,0.000,0.00156,0,,,,
L5 clock tree and repair (12 threads),L5C,clock tree,0.000,0.000,0.0020,,,,,
L5 global route and repair with 20 ps setup and 8 ps hold margin (flow timing with the 150 ps reserve; 12 threads),L5G,global route,0.000,0.000,0.00667,0,,,64415,65
L5 detailed route (seven iterations; 12 threads),L5R,detailed route,,,,0,0,,,
L5 sign-off of the route as it stands (make signoff ECO=0 at c2f3b9e; 6 threads),L5N,sign-off,0.012255,0.000,-0.000108,0,0,10846,,64.5
L5 sign-off after the Vt-swap ECO (make signoff at a71fc66; SIGNOFF PASS; 12 threads),L5E,sign-off,0.012255,0.000,0.002408,0,0,10846,,64.5
L6 clock tree and repair (make signoff from a clean checkout of b460847; 12 threads),L6C,clock tree,0.000,0.000,0.0020,,,,,
L6 global route and repair (flow timing with the 150 ps reserve; 12 threads),L6G,global route,0.000,0.000,0.00714,0,,,,
L6 detailed route (six iterations; 12 threads),L6R,detailed route,,,,0,0,,,
L6 ECO route first try (stopped with DRT-1231 in its third pass),L6E1,eco,,,,,1330,,,
L6 sign-off of the route as it stands (make signoff ECO=0 at b460847 on a copy of L6's build folder; 3 threads),L6N,sign-off,0.021228,0.000,-0.004795,0,0,10844,,64.5
L6 ECO route second try (the stopped flop's nets freed; clean after seven passes; 12 threads),L6E2,eco,,,,,0,,,
L6 sign-off after the ECO (make signoff THREADS=12 from a clean checkout of b460847; SIGNOFF PASS),L6,sign-off,0.021566,0.000,0.002455,0,0,10845,,64.5
L7 detailed route (make route THREADS=12 from a clean checkout of 6f5eb5f; clean after seven passes),L7R,detailed route,,,,,0,,,
L7 sign-off (make signoff THREADS=12 going on at a0f191d from L7R's stage stamps; SIGNOFF FAIL on clk port skew at SS),L7,sign-off,0.012546,0.000,0.004401,0,0,10821,60689,64.9
L8 sign-off (make signoff THREADS=12 going on at dc06523 from L7's stage stamps: the ECO with the port register leaf delay; every check passed; failed only on the stale pending row),L8,sign-off,0.01213,0.000,0.001554,0,0,10823,60702,64.9
REL release 1.0 A0 (make signoff THREADS=12 at b01c0df; A0 stages from L8's stamps; SIGNOFF PASS with --record and with --release),REL,sign-off,0.01213,0.000,0.001554,0,0,10823,60702,64.9
REL release 1.0 B1 (same make; B1 ECO on A0's final database; route of 30 nets in one try; SIGNOFF PASS with --record and with --release),REL-B1,sign-off,0.012162,0.000,0.001357,0,0,10823,60702,64.9
L9 sign-off (make signoff-a0 THREADS=12 from an empty build folder at 2f21a14 with the release 1.1 fixes; ECO at 243ca7f with eco.tcl of 53259a9; SIGNOFF FAIL on clock-pin slew at TT only; 78.07 ps on 8 pins),L9,sign-off,0.00719,0.000,0.004614,0,0,10769,60243,64.2
L9 B1 (make signoff-b1 THREADS=6 on L9's final database; route of the changed nets in one try; SIGNOFF FAIL on the same clock-pin slew only; frozen 9/9; 13 masks changed),L9-B1,sign-off,0.005631,0.000,0.004659,0,0,10769,60243,64.2
L9E sign-off (L9's route; ECO again with flow/eco.tcl of 6090afb: delay chains of BUFx4; SIGNOFF FAIL on the same clock-pin slew at TT only; 78.07 ps on 8 pins),L9E,sign-off,0.006432,0.000,0.003771,0,0,10770,60251,64.2
REL11 release 1.1 A0 (make signoff THREADS=12 from an empty build folder at c1da7be; SIGNOFF PASS with --record and with --release; ECO route 2 tries),REL11,sign-off,0.010843,0.000,0.002033,0,0,10766,60199,64.6
REL11 release 1.1 B1 (same make; B1 ECO on A0's final database; route in one try; SIGNOFF PASS with --record and with --release; 13 masks changed),REL11-B1,sign-off,0.010812,0.000,0.002035,0,0,10766,60199,64.6
T7 second ECO round on a copy of REL11's build (flow of 323ff6c; signoff --only slack,clocks; hold at FF 0.0045 in both modes),T7,sign-off,0.0108,,0.0045,0,,,,
REL12 release 1.1 A0 (make signoff THREADS=12 from an empty build folder; started at 58cb45d and resumed from the stage stamps at 9bee4d4 and bf7c2c3; SIGNOFF PASS with --record and with --release; both ECO routes in one try),REL12,sign-off,0.010807,0.000,0.004548,0,0,10766,60204,64.6
REL12 release 1.1 B1 (same make; route in one try; SIGNOFF PASS with --record and with --release; 13 masks changed),REL12-B1,sign-off,0.010737,0.000,0.004583,0,0,10766,60204,64.6
REL13 release 1.1 A0 (make signoff THREADS=12 from a clean checkout of bf7c2c3 on an empty build folder without a stop; SIGNOFF PASS with --record and with --release; runs/signoff.csv and GDS equal to REL12's),REL13,sign-off,0.010807,0.000,0.004548,0,0,10766,60204,64.6
REL13 release 1.1 B1 (same make; route in one try; SIGNOFF PASS with --record and with --release; 13 masks changed; GDS equal to REL12's),REL13-B1,sign-off,0.010737,0.000,0.004583,0,0,10766,60204,64.6
W1 tree stage with gated register-file clocks (make cts THREADS=12 on the working tree; stopped: no tree net early enough for an ICGx1 driving the macro pin),W1,clock tree,,,,,,,,
REL14 release 1.2 A0 (make signoff THREADS=12 from a clean checkout of d91b966 on an empty build folder; gated register-file clocks; SIGNOFF PASS with --record and with --release; 40.51 mW),REL14,sign-off,0.008908,0.000,0.004529,0,0,10734,59834,64.5
REL14 release 1.2 B1 (same make; route in one try; SIGNOFF FAIL on setup only, with --record and with --release; -37.4 ps through the same-source compare),REL14-B1,sign-off,-0.037368,-0.302,0.004529,0,0,10734,59834,64.5
REL15 release 1.2 A0 (make signoff THREADS=12 from a clean checkout of 0ee62e8 on an empty build folder; resumed from its stamps after 516f2b6 at the ECO; same-source bound; SIGNOFF PASS with --record; reserve 146.6 ps through hold_s; first ECO route in two tries; 40.58 mW),REL15,sign-off,0.004186,0.000,0.004543,0,0,10747,59907,
REL15 release 1.2 B1 (same make; route in one try; 1 and 14 spare cells; SIGNOFF PASS with --record; 98.4 ps through hold_s; 40.16 mW with the 0.05 mW addition),REL15-B1,sign-off,0.005033,0.000,0.004549,0,0,10747,59907,
REL16 release 1.2 A0 again (make signoff THREADS=12 from a clean checkout of 857c8c9 on an empty build folder; recipes with pipefail; equal to REL15: SIGNOFF PASS with --record; reserve 146.6 ps through hold_s; first ECO route in two tries; 40.58 mW),REL16,sign-off,0.004186,0.000,0.004543,0,0,10747,59907,
REL16 release 1.2 B1 (same make; route in one try; 1 and 14 spare cells; SIGNOFF PASS with --record; 98.4 ps through hold_s; 40.16 mW with the 0.05 mW addition),REL16-B1,sign-off,0.005033,0.000,0.004549,0,0,10747,59907,
