# Kalmia-VGU

Kalmia-VGU is the masked gather unit of a wide-SIMD server core. It takes a
gather of sixteen 32-bit or eight 64-bit elements, reads the lines that the
live elements fall on from four banks of SRAM (eight 64x256 macros, 16 KB),
steers each word into its destination slot, and returns the vector, the
remaining mask and the first fault to the register file. Distinct-bank
gathers issue in every cycle with a latency of 8 cycles. The datapath sits on
a switched rail (VDDG) behind clamps, while the banks, the fill path, BIST and
the AHB-Lite registers stay on VDD. The block is hardened flat in ASAP7 at
943 ps (1.06 GHz) with OpenROAD-flow-scripts.

![Placed layout](runs/pictures/vgu_placed.png)

The picture shows the placed design: macro columns at the west and east
edges, the fenced VDDG region in the middle (green), VDD logic in the
channels and the north strip (blue), and the blockages in front of the macro
data pins (pink).

The block is not signed off. The flow runs to global routing with no
overflow, and the first detailed route of the whole block was stopped after
its seventh pass with 19,443 violations ( about 2,270 of them Rect Only at
the west pins on M6, which no pass removed and which the pin size of the
next run avoids) when the figures below were taken, so
there is no GDS, no final netlist and no layout sign-off yet
(runs/routing-first-detail.rst). The SRAM clock taps now reach their pins
through repeaters, which brought the global-route estimate from -87.7 ps to
-2.1 ps (runs/macro-clock-taps.rst); detailed routing has not run with them.
The SDC sets no limit on clock-path slew, so the clock-pin slew check does
not apply. The figures come from the commits named in the table; the newest
is af6e5ba.

## Targets and results

Figures come from the runs named in the table, each on the commit given.
Timing before the clock tree uses placement parasitics and ideal clocks.
Figures that rest on the typical-only SRAM view (the 10% derate on its
timing, 4 mW per macro) are estimates.

| Target (specification) | Measured | Run | Commit | State |
|---|---|---|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | by the flow's estimate after global routing: setup WNS -2.1 ps, TNS -2.1 ps, hold WNS -2.1 ps with the tap repeaters; -87.7 ps, TNS -1,892 ps, hold +11.9 ps without them; placed with ideal clocks +52.4 ps | macro-clock-taps, routing-first-detail, placement-region-density | af6e5ba, fd4c804, b1b3234 | not met; detailed routing not finished |
| Fabric clock 400 MHz, scan shift 100 MHz | constraints for func, func_off and shift pass `signoff --early` | placement-split-crossbar | 1dfda5e | constraints only |
| Input delay 425 ps (requests), 520 ps (fills); output delay 380 ps (results), 1.25 ns (AHB) | in the SDC of every mode, passed by `signoff --early` (sdc) | placement-split-crossbar | 1dfda5e | slack after routing not run |
| Latency at most 9 cycles under the latency condition | 8 cycles | bench-first-pass | c1021e7 | met on RTL |
| 16 elements per cycle for distinct-bank gathers | 16 | bench-first-pass | c1021e7 | met on RTL |
| About 50,000 cells, `SLOTS` 8 to 16 | 53,210 at synthesis with `SLOTS` = 16 (about 38,000 estimated at 8); 57,551 placed | placement-split-crossbar, placement-region-density | 1dfda5e, b1b3234 | `SLOTS` = 16 |
| Outline 1.5 times as tall as wide, 48% utilization | 170.10 x 255.15 um (1.500), 46.1% | placement-region-density | b1b3234 | ratio met; utilization 1.9 points under, since repair added fewer buffers |
| Pins: requests and fills west, results east, AHB, power control, test, clocks and resets north | `make check-floorplan` passes | placement-region-density | b1b3234 | met |
| Signals on M1 to M7, power on M8 and M9 | signal layers M1 to M7; VDD, VDDG and VSS straps on M8 and M9 | power-grid-vddg-m8, routing-first-detail | 9efe766, fd4c804 | met at placement and global route (0 overflow); detailed routing not finished |
| SLVT on at most 25% of cells | 0 of 57,551 cells after placement | placement-region-density | b1b3234 | met |
| Static IR drop within 3% on VDD and VDDG at 1.25 times peak | not run; 15 bumps (5 VDD, 4 VDDG, 6 VSS) with feed points written from the floorplan | | | open |
| Isolation check on the final netlist | passes on the RTL and the synthesised netlist; the final netlist does not exist yet | four-state-checks | aa4add4 | open for the final netlist |
| No control output unknown after reset (own four-state check) | passes on the RTL and the synthesised netlist | four-state-checks | aa4add4 | open for the final netlist |
| Memory BIST passes on all eight macros | passes on RTL (`+test=bist`), and a failing macro is reported (BIST bench with a faulty macro) | mutants-first-draw | 3078658 | RTL only; `signoff run` (gatesim) runs `+test=bist` on the final netlist, which does not exist yet |
| Mutants caught: 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (with the BIST bench); coverage 100% of lines and branches | flow-first-pass (sign-off function group) | ed10960 | met; RTL frozen at 1dfda5e |

Global routing of the whole block now shows no overflow (1,269,581 um with
the tap repeaters), with the crossbar split by macro and the region placed
densely. Detailed routing took about 20 minutes a pass on 12 threads and came
down from 109,606 violations to 19,443 in seven passes and was then
stopped; whether it ends clean is not yet known. The run records in `runs/` give the details, and
`signoff/pending` lists every check that is not yet met, with its reason.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vgu` |
| `sim/` | simulation model of the `fakeram7_64x256` macro, whose kit view is an empty stub |
| `model/` | SystemVerilog reference model; `model/murphi/` the protocol models |
| `tb/` | the self-checking testbench and the BIST bench with a faulty macro |
| `constraints/` | SDC by mode (`func`, `func_off`, `shift`) and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, macros, pins, fence, grid, scan swap, placement |
| `scripts/` | floorplan and scan target check on the placed database |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`,
`$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, KLayout,
`jq`, Debian's `rumur` for the protocol models, and `signoff`, the sign-off
command of the design environment. Only a SIGNOFF PASS from `signoff` signs
the block off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff --only lock,design,bench,coverage,mutants,goals`, the flow through placement, the floorplan and scan check, the scan shift simulation and the four-state checks, and `signoff --early` on the placed database |
| `make test` | builds the testbench with Verilator and runs every run of design.json |
| `make model` | runs both Murphi models and their planted mutants (about 3 minutes, not in CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage under `build/flow`; a stage reruns when the content of its inputs changes |
| `make check-floorplan`, `make check-final` | hold the placed or the final database to the floorplan and scan targets: utilization, outline, SLVT share, macro orientation, keep-outs, pin sides, layers, fence and supply, and every scan chain |
| `make scan-shift` | shifts through every chain of a database or netlist in Icarus (`NETLIST=path`, `CHAINS=path`) |
| `make four-state-checks` | the reset and isolation checks in Icarus on the RTL and the synthesised netlist; `make reset-check` and `make isolation-check` take `NETLIST=path` |
| `make bumps` | writes the bump feed points from the floorplan and fails if `signoff/vgu_bumps.toml` differs (`UPDATE=1` renews it) |
| `make ir-maps` | draws the static drop of each supply from a sign-off run |
| `make placed-timing`, `make layout-image`, `make route-estimate` | timing of the placed design at each corner, the layout picture, and a short global route estimate of congestion |
| `make signoff` | builds to GDS, then runs `signoff run signoff/vgu.toml` and the project's own checks on the final design: bumps, final floorplan check, scan shift, reset and isolation checks, IR maps (`RECORD=1` renews `runs/signoff.csv`) |

`build/` holds every built result and is not committed. The block is flat,
so flat timing across a hierarchy does not apply.
