# Ajwain-VDP

The vector gather-scatter dependence predictor (VDP) of a wide-vector server core. It takes one vector gather or
scatter per cycle from the address-generation unit, checks every lane against the element addresses of the six
youngest uncommitted scatters, decides from a PC-indexed predictor which lanes must wait, and replays the waiting
lanes to the load-store unit once their scatters commit. The block is flat, on ASAP7 at 800 MHz, with 16
register-file macros, in an L-shaped outline around the core's L1 data-TLB.

![routed layout](doc/images/vdp_route.png)

The picture is the finished database of run `route-6` (release 1.0), signal wiring on M2 to M7: predictor banks
in the northwest, lane banks under the notch, the notch itself in purple.

## Status

Release 1.0 is commit 3e881d8 with the finished database of run `route-6` (`runs/release.rst`). Every check of the
`signoff` command passes on it, but the block is not signed off, because one product rule is missed: 525.4 µm of
clock trunk wire lies below M6 (`check_clock_layers`).

Release 1.1 is a metal-only ECO on that database that puts the trunk on M6 and M7 (`make eco-trunk`, run
`trunk-2`, `runs/eco_trunk.rst`), and it is not finished. The 245 trunk nets with wire below M6 are routed again
in five batches, with M2 to M5 obstructed outside a window round each of their pins and every other net's wiring
held, and the 161 signal nets that the new trunk meets are then routed again round the held trunk. No cell is
added, removed, resized or moved. With the batches' trunk wiring laid on a copy of the database,
`check_clock_layers` reads 7.4 µm, at eleven places where the trunk drops to M4 or M5 to cross an M5 supply strap
under an M8 strap, and a further step tried on a copy brought that to 1.2 µm. The repair of the signal nets came
down to one short between a held trunk landing and a signal net and stayed there, so it was stopped, and the make
has not written the ECO's database. That database has therefore not been through the project's own checks or the
ECO's sign-off configuration, `signoff/vdp_eco.toml`, whose `frozen` table holds it to release 1.0's cells,
netlist, clock tree, pins and outline.

The round after routing now clears, before its first router pass, every kept net that ends on a cell's pin
exactly on an edge of the router's first-pass tiles: that was why route-6's round stopped on
`u_verdict.s3_wait[37]_reg/SE` (`flow/scripts/eco.tcl`). The routing stages run at a fixed twelve threads. With
both changes, the round ran again on route-6's routed database and gave its finished files byte for byte.

RTL freeze is declared: the outline below is fixed, and an RTL change needs a reason from a report, a review or a
failing test.

| outline at RTL freeze | value |
|---|---|
| bounding box | 236.52 µm x 157.68 µm, 37,294 µm² |
| notch (northeast) | 141.912 µm x 78.84 µm, 11,188 µm² |
| core area over the L | 25,259 µm² |

Figures below are release 1.0's, from sign-off run `signoff-5` on route-6's finished database (commit fdc72ae) unless
marked.

| target | limit | measured | source |
|---|---|---|---|
| element checks per cycle | at least 8.0 | 8.000 | bench run `test=workload`, signoff-5 |
| replays per cycle | at least 1.0 | 1.000 | bench run `test=workload`, signoff-5 |
| verdict latency | at most 6 cycles | 5 | bench run `test=latency`, signoff-5 |
| line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, signoff-5 |
| mutants caught, all modules | at least 26 of 30 | 30 of 30 | sign-off `mutants`, signoff-5 |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | same; the survivor cannot be seen at the ports (`doc/verification.rst`) |
| equivalence with the RTL, gate-level bench | pass | pass, every bench run on the final netlist | signoff-5 |
| setup at SS, 5% OCV, extracted | slack at least 0 | +68.4 ps | signoff-5 |
| hold at SS and FF | slack at least 0 | +28.2 ps SS, +8.8 ps FF | signoff-5 |
| slew and clock-pin slew | within the kit's and 60 ps | 299 ps at most (320 ps), 48.7 ps clock pins | signoff-5 |
| core-clock skew | within 80 ps | 66.2 ps SS, 42.6 ps FF | `check_skew` on route-6's finished database; sign-off's spread over every flop in shift mode, where the APB registers join `clk`, is 79.8 ps |
| port registers against the mean arrival | within 62.5 ps | 34.4 ps SS, 21.4 ps FF | signoff-5 |
| SLVT share | at most 28% | 0.4% (295 cells) | `check_vt`, route-6 |
| scan chains | 8, within 5% | 8 of 1,234 to 1,235 flops, all shift | `restitch.tcl` and `make scan-sim`, route-6 |
| placed instances | about 50,000 (planned) | 68,978 placed, 73,785 after global route, 73,955 after the round after routing | route-6; the composition is in the specification, section Sizing |
| static IR drop, VDD and VSS | within 2.5% | 1.11% and 1.05% (4.87% and 6.12% with the kit's own register-file power added, a sensitivity) | signoff-5; sensitivity in `runs/route_6.rst` |
| power, sustained workload, TT | reported | 49.16 mW, 22.4 mW of it the register files' estimate | signoff-5 |
| clock trunk on M6 and M7 | no trunk wire below M6 | 525.4 µm below M6 in release 1.0; 7.4 µm with the ECO's trunk wiring on an analysis copy (open) | `check_clock_layers`, route-6 and trunk-2 |
| padding | no violation | none | `check_padding`, route-6 |
| reserved tracks | no block shape on them | none | `check_reserved_tracks`, route-6 |
| DRC | none beyond a stock block's | none | signoff-5 |
| LVS, routing, crossings, a buffer on every port | pass | pass | signoff-5 |

The register files have a typical view only, so every figure that rests on them is an estimate, and their power is
the specification's 2.0 and 0.8 mW each. The open item stands in `signoff/pending` with its figure and cause.

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 and KLayout, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` for the
kit's views. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check, the scan shift simulation on the placed netlist and the four-state reset check, each of the last two also on its bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/vdp/` |
| `make finish` | release 1.0's database: clock tree with the scan chains restitched by leaf net, global route with slew, setup and hold repair, detailed routing, the repair round on the routed database, fill, GDS and the routed picture |
| `make views` | the hand-off views of the ECO's database in `build/vdp/views/`: GDS, LEF abstract with the notch, Liberty at each corner, netlist, SPEF, SDC of both modes, the scan chain order, and the pin order of the three pin edges, checked against the committed order in `constraints/` |
| `make eco-trunk` | release 1.1: the clock trunk ECO on the finished database, into `build/vdp/eco/`, one stage a step (`eco/eco.mk`) |
| `make signoff` | everything from a clean checkout to release 1.0's database, the ECO on it, the views of the ECO's database, the project's own checks (those of the routed database on the ECO's) and the ECO's sign-off run (`signoff/vdp_eco.toml`); about eight hours at twelve routing threads, most of it in detailed routing; `runs/release.rst` gives each stage |
| `make signoff-base` | release 1.0's database against `signoff/vdp.toml` |
| `make views-compare` | each Liberty model against the block's own timing, one session a corner |
| `make model` | the Murphi models of the ordering and replay rules (about six minutes) |

`build/` may be a link to a cache folder; every result is rebuilt from committed files. A stage is rerun only when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: the plan, with sizing, floorplan, power grid, clocking and rules
- `doc/interface.rst`: ports, registers and behaviour
- `doc/verification.rst`: the bench, its runs, coverage and mutants
- `doc/protocol_models.rst`: the Murphi models and what they decided
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for the core's floorplan
- `runs/`: the run table and records
