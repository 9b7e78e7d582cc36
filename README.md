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

![Final layout](runs/pictures/vgu_final_a391020.png)

The picture shows the released layout, whose drawing equals the sixth
routed run's: macro columns at the west and east edges, the fenced VDDG
region in the middle (green), VDD logic in the channels and the north strip
(blue), the channel rows in front of the macro data pins left empty (pink),
and the SRAM clock taps with their repeaters (red).

## Release 1.0

Release 1.0 is commit 2d4fee9. It was built with `make signoff`, `make
handoff` and `signoff run signoff/vgu.toml --release`, as
runs/release-1.0.rst records, and every figure in the table below comes from
that build unless the table names another run. The commits after it up to
fdeff1e change only run records, documents, readers and the figures on the
pending list.

The block is not signed off. `make signoff` ended in SIGNOFF OPEN and the
release run in SIGNOFF FAIL, both on the same six checks, which stay open on
the pending list: routing, DRC, LVS, slack, clock slew and cell slew. Each
of them has missed its target in three or more different attempts, which
runs/closure-attempts.rst lists with their figures, so the release went on
without the release bar. Detailed routing, capped at fifteen passes, leaves
1,130 violations, 69% of them in two tiles where the west column's read data
enters the read registers and the crossbar's select trees start, and the
shorts and DRC markers follow from them. Setup misses by 31.6 ps at the slow
corner on 27 endpoints (fill inputs, and read-register selects into the
merge) and hold by 7.4 ps at the fast corner on 15. 22 clock pins have edges
slower than 60 ps at TT, the worst at 67.2 ps, and 431 pins exceed the
320 ps slew limit at SS, 403 of them on inputs of the crossbar slices. The
routing ECO, which repairs timing on the extracted route, runs only on a
clean route and did not run. Tried by hand on the released route, its
setup repair stopped on a net whose stored global route misses a load
(runs/route-eco-trial.rst).

Everything else passes: function, gate-level simulation of the final
netlist with BIST on all eight macros, equivalence, structure, crossings,
placement, the grid, power, the static drop (1.85% on VDD, 1.17% on VDDG and
2.10% on VSS against 2.4%) and the constraint checks. The project's own
checks pass on the final netlist and database: floorplan and scan targets,
scan shift through every chain, reset, isolation and UPF. The SDC sets no
limit on clock-path slew, so the project's clock-pin slew check does not
apply.

## Since release 1.0

The table below still gives release 1.0's figures (2d4fee9). Later commits on
this branch change the flow. The routed runs of the new floorplan (b8ec91a,
and df01dfb with the trunk rule of 141af48) are below, and the repaired RTL
(08a6443) on the grid of 8050851 beside them.

- The AHB slave registers every address phase in which `hready` is 1, both
  resets reach the slave, the status and the handshakes only at an edge of
  each clock, and a read after a fault clear shows the status of the `clk`
  domain until a snapshot taken after the clear arrives (08a6443). The
  bench's `+test=ahb_reset` and `make test-skew` fail on the earlier RTL
  and pass (ce6eebc, 20d99be); mutants stay at 30 of 30 and 19 of 20.
  `make signoff` now judges the static drop in the fill window as well.
  Global placement diverged on the repaired netlist with the stock step and
  converges with a step coefficient of 1.02 (ca9cc72). The repaired design
  was laid out from an empty build with the grid of 8050851
  (runs/reset-repairs-routed.rst): its global route has no overflow, setup
  -6.7 ps and hold -11.7 ps, and the detailed route left 2 violations after
  fifteen passes in 3 h 51 min, both M3 shorts of read-data nets to a VSS
  stack column in the west channel. Its sign-off (second table below) meets
  drc and the static drop in both power windows, and misses setup by 2.8 ps,
  hold at fill inputs by up to 16.4 ps, clock-pin slew, cell slew and lvs.
- The routing ECO stage extracted parasitics on its own database, which
  dropped the router's patches from every routed run before the final step.
  It now times the route in a separate OpenROAD session (f31bfaf). The
  release route taken through the final step and sign-off with its patches
  kept counts 1,124 routing rule violations instead of 52,330, 7,147 drc
  markers instead of 13,712 and 69 lvs shorts instead of 70, with timing,
  clock slew and drop unchanged (runs/route-patches-kept.rst).
- The flow times and repairs at the typical corner too (7932d97).
- The region reaches 50 um above the columns' top, the request and result
  pins lie above the columns, the fill input registers sit at their pins,
  and the grid's added stacks carry pdngen's fill boxes, keep clear of the
  port pins and no longer wall the region's edges with stacks of both nets
  on every rail (f333a56 to 47dc43b). The change was reviewed (doc/design_review.rst,
  DR-20 to DR-30, of which DR-21, DR-22, DR-26 and DR-27 stay open), and
  the wiring budget that led to it is in the specification (``make
  wiring-budget``). Its first global route, and the placement trouble that
  followed the review fixes, are in runs/region-north-grt.rst. Placement
  runs at a fixed 4 threads.
- Repair buffers that legalisation carries out of the region go back in at
  the mean position of the cells that they connect, not at the region's
  edge, and the merge register stays where global placement puts it
  (b8ec91a). Its global route has no overflow and misses setup by 6.9 ps and
  hold by 7.7 ps on one endpoint each, against -103.0 ps on 651 setup
  endpoints in the first repair round of 47dc43b
  (runs/region-buffers-grt.rst).
- The first routed run of that placement (b8ec91a,
  runs/region-buffers-routed.rst) left 9 router violations after fourteen passes in 100 minutes, all on
  double-width M4 pieces of the clock trunk, and sign-off found no short or
  open (lvs met), 4 drc markers, setup met at every corner, one fill input
  missing hold by 6.1 to 17.0 ps and 17 slew pins over 320 ps. It is not
  signed off: the drop reached 4.42% on VSS and 2.60% on VDD at channel rail
  ends beside the region that the grid had left without stacks. The grid now
  joins those VSS rails to the region's and gives the VDD rails their end
  stacks again (8050851), which has not been routed yet. With the trunk's
  double width kept off M4 (141af48) on df01dfb's grid, the route left 2
  violations, and sign-off met drc and electrical as well, with setup met,
  fill input hold short by up to 10.8 ps and the drop still at 3.10% (VSS)
  and 3.22% (VDD) on that grid (same record).
- The routing ECO's repair no longer stops on stale global routes, and its
  incremental route now takes in only the changed nets, but the stage has
  still not run end to end (runs/route-eco-stage-trial.rst).

## Targets and results

Figures come from the runs named in the table, each on the commit given.
Timing before the clock tree uses placement parasitics and ideal clocks.
Figures that rest on the typical-only SRAM view (the 10% derate on its
timing, 4 mW per macro) are estimates.

| Target (specification) | Measured | Run | Commit | State |
|---|---|---|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | sign-off on the routed GDS: func setup WNS -31.6 ps at SS (27 endpoints: 14 fill inputs to their input registers, 13 read-register selects to the completion merge), hold WNS -7.4 ps at FF (15 endpoints, 10 of them sorter to scheduler) and -3.3 ps at TT; hold met at SS | release-1.0 | 2d4fee9 | not met |
| Fabric clock 400 MHz, scan shift 100 MHz | fclk: setup and hold met in every mode at every corner; shift: setup met, hold -7.4 ps at FF on the same clk paths as func | release-1.0 | 2d4fee9 | fclk met; shift hold not met |
| Input delay 425 ps (requests), 520 ps (fills); output delay 380 ps (results), 1.25 ns (AHB) | in the SDC of every mode; `signoff` passes sdc and constrained on the routed design; 14 fill inputs miss setup at SS by up to 31.6 ps; no port path misses hold | release-1.0 | 2d4fee9 | fill input setup not met |
| Latency at most 9 cycles under the latency condition | 8 cycles on RTL; the bench passes on the final netlist | bench-first-pass, release-1.0 | c1021e7, 2d4fee9 | met |
| 16 elements per cycle for distinct-bank gathers | 16 | bench-first-pass, release-1.0 | c1021e7, 2d4fee9 | met |
| About 50,000 cells, `SLOTS` 8 to 16 | 53,202 at synthesis with `SLOTS` = 16 (45,938 logic cells); 55,141 placed in the final database | release-1.0 | 2d4fee9 | `SLOTS` = 16 |
| Outline 1.5 times as tall as wide, 48% utilization | 170.10 x 255.15 um (1.500), 43,401 um2 against the goal of 43,500, 46.8% final | release-1.0 | 2d4fee9 | met |
| Pins: requests and fills west, results east, AHB, power control, test, clocks and resets north | `make check-final` passes on 6_final.odb | release-1.0 | 2d4fee9 | met |
| Signals on M1 to M7, power on M8 and M9 | signal wires on M2 to M7, straps on M8 and M9; `signoff` passes top_layer and top_supply_layer; 1,130 routing violations left after fifteen passes in the detailed route of a391020, which the release keeps (1,059 on c9fa98a) | release-1.0 | 2d4fee9 | layers met; routing not clean |
| SLVT on at most 25% of cells | 248 of 59,710 cells (0.4%) in the final database | release-1.0 | 2d4fee9 | met |
| Static IR drop within 3% on VDD and VDDG at 1.25 times peak | VDD 1.85%, VDDG 1.17%, VSS 2.10% at 96.9 mW in the window without fills (the only one judged for the release), against sign-off's bar of 2.4%; maps in runs/pictures/vgu_ir_*_a391020.png, which the release's maps equal | release-1.0 | 2d4fee9 | met |
| Isolation check on the final netlist | passes on 6_final.v; the UPF check finds a clamp on `iso_n` on each of the 580 nets that leave VDDG | release-1.0 | 2d4fee9 | met |
| No control output unknown after reset (own four-state check) | passes on 6_final.v | release-1.0 | 2d4fee9 | met |
| Memory BIST passes on all eight macros | passes on RTL and on the final netlist (`+test=bist` in gatesim), and a failing macro is reported (BIST bench with a faulty macro) | release-1.0 | 2d4fee9 | met |
| Mutants caught: 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (with the BIST bench); coverage 100% of lines and branches | release-1.0 | 2d4fee9 | met; RTL frozen at 1dfda5e |

The release keeps the detailed route of the sixth routed run (a391020). It
took 3 h 52 min on 12 threads and came
down from 85,178 violations to 1,130 in fifteen passes, the cap that
flow/route.mk sets so that a run reaches sign-off within a working day; the
last passes took up to 29 minutes each. The run records in `runs/` give the
details, and `signoff/pending` lists every check that is not yet met, with
its figure.

The first table gives release 1.0. The routed runs since then
(runs/region-buffers-routed.rst) stand against the targets that they
change as follows; `signoff/pending` lists each open item with its figure.

| Target (specification) | b8ec91a (t30) | df01dfb with 141af48's trunk rule (t35) | 08a6443, the repaired RTL on 8050851's grid (reset-repairs-routed) | State |
|---|---|---|---|---|
| Core clock setup at SS | +3.6 ps, met in every mode | +9.6 ps, met | -2.8 ps on 1 endpoint (read-register select to merge) | not met on 08a6443 |
| Hold at every corner | one fill input, -6.1 / -11.6 / -17.0 ps at SS / TT / FF | fill inputs, -7.7 / -7.3 / -10.8 ps | fill inputs, met / -8.2 / -16.4 ps | not met |
| Routing clean (signals on M1 to M7) | 9 router violations, no short | 2, one an M3 short (lvs 1 short) | 2 M3 shorts to VSS (lvs 1 short) | not met |
| drc | 4 markers | 0 | pass | met |
| Slew 320 ps, clock-pin slew 60 ps | 17 pins; clock pins 6 at 78.9 ps | 0; clock pins 13 at 85.0 ps | 16 pins up to 323.3 ps; clock pins 14 at 80.8 ps | not met |
| Static IR drop (sign-off's bar 2.4%), worse of the two windows | VSS 4.42%, VDD 2.60%, VDDG 0.95% (without fills) | VSS 3.10%, VDD 3.22%, VDDG 0.98% (without fills) | VDD 1.84%, VDDG 1.08%, VSS 1.75%, all from the window without fills (with fills 1.83%, 0.70%, 1.52%) | met on 08a6443 |
| Isolation, reset and scan shift checks on the final netlist | pass | pass | pass (with the floorplan targets and the UPF check) | met |

## Hand-off views

`make handoff` writes these views into `build/handoff/` from the final
database and the sign-off run, and `make handoff-check` times each mode's
model against the block. doc/integration.rst says how to use them.

| View | Files |
|---|---|
| Layout | `vgu.gds`, standard cells merged |
| Abstract | `vgu.lef`: outline, signal pins on their edges and layers, VDD, VDDG and VSS on the M8 and M9 straps, obstructions on M1 to M7 |
| Netlist | `vgu.v`, and `vgu_pg.v` with supply connections |
| Parasitics | `vgu_SS.spef`, `vgu_TT.spef`, `vgu_FF.spef` |
| Constraints | `vgu_func.sdc`, `vgu_func_off.sdc`, `vgu_shift.sdc` |
| Timing models | `vgu_MODE_CORNER.lib` for each of the three modes at SS, TT and FF |
| Power intent | `vgu.upf` |
| IR maps | `ir/VDD.png`, `ir/VDDG.png`, `ir/VSS.png` and the drop per instance in `ir/*.voltage.csv` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vgu` |
| `sim/` | simulation model of the `fakeram7_64x256` macro, whose kit view is an empty stub |
| `model/` | SystemVerilog reference model; `model/murphi/` the protocol models |
| `tb/` | the self-checking testbench and the BIST bench with a faulty macro |
| `constraints/` | SDC by mode (`func`, `func_off`, `shift`) and the flow's own SDC |
| `flow/` | ORFS configuration and hooks: synthesis, floorplan, macros, pins, fence, grid, scan swap, placement |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset, isolation, UPF, timing models), the hand-off scripts, and readers of placement, clock, routing and grid reports |
| `upf/` | the power intent |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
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
| `make ci` | the test command: the flow through placement, `signoff --only lock,design,bench,coverage,mutants,placement,goals` on the placed database (the die area among the goals comes from the placement check), the reset skew runs of the testbench, the floorplan and scan check, the scan shift simulation and the four-state checks, and `signoff --early` on the placed database |
| `make test` | builds the testbench with Verilator and runs every run of design.json, then the reset skew runs (`make test-skew`), in which `tb/vgu_reset_skew_tb.sv` holds one handshake flop an edge late; that wrapper reaches inside the design, so sign-off does not run it |
| `make model` | runs both Murphi models and their planted mutants (about 3 minutes, not in CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage under `build/flow`; a stage reruns when the content of its inputs changes |
| `make check-floorplan`, `make check-final` | hold the placed or the final database to the floorplan and scan targets: utilization, outline, SLVT share, macro orientation, keep-outs, pin sides, layers, fence and supply, and every scan chain |
| `make scan-shift` | shifts through every chain of a database or netlist in Icarus (`NETLIST=path`, `CHAINS=path`) |
| `make four-state-checks` | the reset and isolation checks in Icarus on the RTL and the synthesised netlist; `make reset-check` and `make isolation-check` take `NETLIST=path` |
| `make bumps` | writes the bump feed points from the floorplan and fails if `signoff/vgu_bumps.toml` differs (`UPDATE=1` renews it) |
| `make ir-maps` | draws the static drop of each supply from a sign-off run |
| `make placed-timing`, `make layout-image`, `make route-estimate` | timing of the placed design at each corner, the layout picture, and a short global route estimate of congestion |
| `make clock-report` | clock arrivals by register group and hold buffers by path group on a database after the tree (`CLOCK_DATABASE=path`), at SS and FF |
| `make insertion-delay` | clock insertion delay by register group on the final database at SS, TT and FF with a sign-off run's parasitics, and each SRAM's clock lead over its address and control registers (`IDEAL=1` for an ideal edge at the clock pins) |
| `make signoff` | builds to GDS, then runs `signoff run signoff/vgu.toml` and the project's own checks on the final design: bumps, final floorplan check, scan shift, reset and isolation checks, the UPF check, IR maps (`RECORD=1` renews `runs/signoff.csv`) |
| `make upf-check` | holds `upf/vgu.upf` to the final database and netlist, and requires a copy with a wrong clamp enable to fail |
| `make handoff`, `make handoff-check` | write the hand-off views into `build/handoff/` from the final database and the sign-off run, and time each mode's Liberty model at SS and FF against the block's own port timing |

The power intent is `upf/vgu.upf` (IEEE 1801). Of the installed tools only
OpenROAD reads UPF, and its `read_upf` implements `create_power_domain` and
`set_isolation` alone; the supply ports, nets and sets, `associate_supply_set`,
the port states and the power state table are read by no installed tool, so
`make upf-check` records them without acting on them. OpenSTA, Yosys, Icarus
and Verilator read no UPF.

`build/` holds every built result and is not committed. The block is flat,
so flat timing across a hierarchy does not apply.
