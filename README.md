# Ajwain-VDP

The vector gather-scatter dependence predictor (VDP) of a wide-vector server core. It takes one vector gather or
scatter per cycle from the address-generation unit, checks every lane against the element addresses of the six
youngest uncommitted scatters, decides from a PC-indexed predictor which lanes must wait, and replays the waiting
lanes to the load-store unit once their scatters commit. The block is flat, on ASAP7 at 800 MHz, with 16
register-file macros, in an L-shaped outline around the core's L1 data-TLB.

![routed layout](doc/images/vdp_route.png)

The picture is release 1.1's finished database, drawn by the make's `eco_image` stage in `build-1`
(`flow/scripts/layout_image.tcl`), signal wiring on M2 to M7: predictor
banks in the northwest, lane banks under the notch, the notch itself in purple.

## Release 2.0, in progress

Release 2.0 recovers area and power without changing the function, the ports, the register map, the outline or
the six-scatter window. It is not built yet: no `make signoff` of it has run, and release 1.1 remains the release.
What has changed at the head of main (`runs/area_power.rst`, `runs/clock_power.rst`, `runs/hold_buffers.rst`):

- Synthesis maps the flattened units, and the RTL keeps S3's lane address and size and the issue and replay
  entries inverted, so that copies between registers need no inverter behind the scan flop's QN. Synthesised
  cells 57,378 to 55,053, inverters 11,173 to 7,143. Sign-off's `equiv` and `rtl` pass on the new synthesis; the
  bench, coverage and mutants pass on the new RTL.
- One tie cell per register file and level drives the unused write mask and data bits: 743 tie cells to 31.
- Clock gates whose registers lie close get one small buffer per cluster in place of the tree builder's BUFx24
  subtree: 1,841 to 1,024 clock buffers and 767 to 290 µm².
- The flow repairs the shift-mode hold of the APB inputs, and gives the readies' gates a reset branch of their own.
- The scan chain order view gives each flop's load polarity and whether its register holds a complement
  (`doc/integration.rst`), and `make scan-sim` checks both for every flop.

Run `area-4` took this design through one detailed route of every net (before the trunk-first stages below), the
round after routing and finishing, and sign-off's run on it (`signoff-area4`, `runs/area_power.rst`) passed 28
checks, the gate-level bench on the new netlist among them, and failed only `record`, which has no row for it:

| figure | release 1.1 | area-4 | release 2.0 target |
|---|---|---|---|
| instances after the round after routing | 73,955 | 70,659 | at most 66,500 |
| cell area (`cell_area_um2`) | 10,378 µm² | 9,892.5 µm² | at most 10,000 µm² |
| power, sustained workload, TT | 49.18 mW | 46.83 mW | at most 48.0 mW |
| power without the register files' estimate | 26.73 mW | 24.36 mW | at most 25.55 mW |
| setup at SS; hold at FF, both modes | +68.0; +8.1 ps | +75.1; +6.1 ps | at least 0 |
| core-clock skew, `check_skew`, SS | 64.0 ps | 102.2 ps | at most 80 ps |
| trunk wire below M6 | 0.0 µm (after the ECO) | 299.6 µm (plain route) | none |

Detailed routing now lays the clock trunk first (`runs/trunk_first.rst`): every trunk net is routed alone on M6 and
M7 with M2 to M5 obstructed outside its pin windows, the signal nets are routed round the held trunk, and a final
pass and settling rounds follow. On release 1.1's global route (run `trunk-first-1`) the trunk reached the signal
route with 0.0 µm below M6, the signal route and the final pass ended with 0 violations, and, once the settling
rounds fitted the windows of meeting pins to the rule's boxes instead of cutting them to 0.2 µm, one settling
round wrote `5_route.odb` with 0 violations and `check_clock_layers` passing; the round after routing and
finishing followed, and every own route check passes on that finished database. The stages to `5_route.odb` took
2 h 38 min at eight and six threads, against 3 h 0 min for build-1's plain route and ECO at twelve. The trunk
rule now has an entry on every layer, and DEF copies of the block read without ODB-0387 and ODB-0149.

Open: the core-clock skew once routed (the balancing left delay buffers driving up to 20 clock gates, and the
late tail grew by about 45 ps over the estimate); the trunk-first stages on release 2.0's own netlist, which they have not yet
routed; the instance target (at most 66,500), missed by about 4,200 after three recorded attempts; and the
release make itself, with its sign-off and release runs.

## Release 1.1

Release 1.1 is rebuilt by one `make signoff` of commit c7aaf2b from a clean checkout, with the lock that the head
of main uses. Later commits change its RTL, synthesis and flow, so the head of main no longer rebuilds it.

Release 1.1 is the database that one `make signoff` built from a fresh clone of commit c7aaf2b (run `build-1`,
`runs/release.rst`). The make builds release 1.0's finished database
(commit 3e881d8, run `route-6`) byte for byte, moves its clock trunk to M6 and M7 by a metal-only ECO
(`make eco-trunk`, `runs/eco_trunk.rst`), writes the views, runs the project's own checks and ends with the ECO's
sign-off run. That run (`signoff-10`) ended `SIGNOFF PASS` with 29 checks passed, `frozen` among them, and every
own check passed on the ECO's database, `check_clock_layers` among them with 0.0 µm of trunk wire below M6. The
release run `release-4` (`signoff run signoff/vdp_eco.toml --release`, commit b7cd458, with `signoff/pending`
empty) ended `SIGNOFF PASS` with 29 checks passed and the record within 2%. The block is signed off, with the
three product rule checks clean: clock trunk layers, reserved tracks and padding.

The ECO routes the 245 trunk nets that had wire below M6 again in five batches, with M2 to M5 obstructed outside
a window round each of their pins and every other net's wiring held. The 11 nets that still dropped below M6 where
they cross an M5 supply strap are routed once more in five rounds, with the signal wiring near those crossings
left out. The 352 displaced signal nets are then routed round the held trunk, the one trunk net that a last short
names is routed again alone, and a final pass of the router over the whole block, with every net routed as
itself, clears what the held wiring had hidden. That pass moved three trunk nets below M6 again, so the ECO ends
with settling rounds: those trunk nets are routed again alone in their pin windows, then the signal nets that
they meet, and the block gets another final pass. One round left 0.0 µm, and the second found nothing to do. No
cell is added, removed, resized or moved, and only wiring on M1 to M7 changes (sign-off's `frozen`: 0 cells
changed, 3,779 nets rerouted). `check_clock_layers` went from 525.4 µm of trunk wire below M6 (release 1.0) to
0.0 µm. Skew by `check_skew` went from 66.2 to 64.0 ps at SS and from 42.6 to 41.3 ps at FF, the mean clock
arrival rose by 2 to 3 ps at each corner, and the worst hold slack fell from +8.8 to +8.1 ps at FF and setup
from +68.4 to +68.0 ps at SS (`runs/release.rst`, with each figure before and after).

Release 1.1 was first handed over as commit c51307c with the database of run `trunk-5`, built stage by stage in
copies of route-6's clone, before the settling rounds: it left 15.2 µm of trunk wire below M6 on three nets
and was not signed off. The routing stages run at a fixed twelve threads, and the round after routing clears
every kept net that ends on a cell's pin exactly on an edge of the router's first-pass tiles, the cause of
route-6's pin without an access point (`runs/route_6.rst`). With both, `build-1` repeated route-6's router
counts pass for pass and the ECO's runs trunk-2 to trunk-5 and trunk-7 figure for figure.

Wall time of `make signoff` from a clean checkout (`build-1`), by stage, at the default eight threads and twelve
for the routing stages, on a machine with 15 cores and nothing else running (`runs/release.rst`):

| stage | wall time |
|---|---|
| synthesis, floorplan, power grid | 1 min 37 s |
| global and detailed placement, picture | 4 min 25 s |
| clock tree with the hold buffer report | 6 min 8 s |
| global route with repairs, congestion picture | 8 min 35 s |
| detailed route, 12 threads | 1 h 12 min 35 s |
| extraction | 40 s |
| round after routing, 12 threads | 21 min 21 s |
| finish, GDS, picture | 32 s |
| ECO: offenders, batch preparation, held wiring | 48 s |
| ECO: five batches, 12 threads | 24 min 36 s |
| ECO: fix, finding the nets and five rounds, 12 threads | 6 min 18 s |
| ECO: repair, 12 threads | 30 min 10 s |
| ECO: polish, 12 threads | 6 min 49 s |
| ECO: apply | 1 min 32 s |
| ECO: final pass, 12 threads | 18 min 48 s |
| ECO: settling round 1 (trunk side, signal side, apply, final pass), 12 threads | 17 min 48 s |
| ECO: settling round 2 (the check), GDS, picture, chains | 25 s |
| views | 6 min 6 s |
| own checks | 9 min 12 s |
| sign-off run, eight threads | 19 min 37 s |
| the whole make | 4 h 17 min 48 s |

RTL freeze is declared: the outline below is fixed, and an RTL change needs a reason from a report, a review or a
failing test.

| outline at RTL freeze | value |
|---|---|
| bounding box | 236.52 µm x 157.68 µm, 37,294 µm² |
| notch (northeast) | 141.912 µm x 78.84 µm, 11,188 µm² |
| core area over the L | 25,259 µm² |

Figures below are release 1.1's, from sign-off run `signoff-10` and the own checks of `build-1`, the make of commit
c7aaf2b that built the release, unless marked. Release 1.0's are in `runs/release.rst`.

| target | limit | measured | source |
|---|---|---|---|
| element checks per cycle | at least 8.0 | 8.000 | bench run `test=workload`, signoff-10 |
| replays per cycle | at least 1.0 | 1.000 | bench run `test=workload`, signoff-10 |
| verdict latency | at most 6 cycles | 5 | bench run `test=latency`, signoff-10 |
| line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, signoff-10 |
| mutants caught, all modules | at least 26 of 30 | 30 of 30 | sign-off `mutants`, signoff-10 |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | same; the survivor cannot be seen at the ports (`doc/verification.rst`) |
| equivalence with the RTL, gate-level bench | pass | pass, every bench run on the final netlist | signoff-10 |
| ECO against release 1.0 | metal only | 0 cells added, removed, resized or moved; 3,779 nets rerouted; supply layers above M7 unchanged | sign-off `frozen`, signoff-10 |
| setup at SS, 5% OCV, extracted | slack at least 0 | +68.0 ps | signoff-10 |
| hold at SS and FF | slack at least 0 | +25.9 ps SS, +8.1 ps FF | signoff-10 |
| slew and clock-pin slew | within the kit's and 60 ps | 299 ps at most (320 ps), 48.9 ps clock pins | signoff-10 |
| core-clock skew | within 80 ps | 64.0 ps SS, 41.3 ps FF | `check_skew`, build-1; sign-off's spread over every flop in shift mode, where the APB registers join `clk`, is 79.9 ps |
| port registers against the mean arrival | within 62.5 ps | 32.9 ps SS, 20.2 ps FF | signoff-10 |
| SLVT share | at most 28% | 0.4% (295 cells) | `check_vt`, build-1 |
| scan chains | 8, within 5% | 8 of 1,234 to 1,235 flops, all shift | `make scan-sim` on the ECO's netlist, build-1 |
| placed instances | about 50,000 (planned) | 68,978 placed, 73,785 after global route, 73,955 after the round after routing | route-6, unchanged by the ECO; the composition is in the specification, section Sizing |
| static IR drop, VDD and VSS | within 2.5% | 1.12% and 1.05% (4.87% and 6.12% with the kit's own register-file power added to release 1.0, a sensitivity) | signoff-10; sensitivity in `runs/route_6.rst` |
| power, sustained workload, TT | reported | 49.18 mW, 22.5 mW of it the register files' estimate | signoff-10 |
| clock trunk on M6 and M7 | no trunk wire below M6, none above M7 | 0.0 µm below M6 and 0.0 µm above M7 outside pin stubs, against 525.4 µm below M6 in release 1.0 | `check_clock_layers`, build-1 and route-6 |
| padding | no violation | none | `check_padding`, build-1 |
| reserved tracks | no block shape on them | none | `check_reserved_tracks`, build-1 |
| DRC | none beyond a stock block's | none | signoff-10 |
| LVS, routing, crossings, a buffer on every port | pass | pass | signoff-10 |

The register files have a typical view only, so every figure that rests on them is an estimate, and their power is
the specification's 2.0 and 0.8 mW each.

Closed: every target above, every check of `signoff` (`signoff-10`) and every own check on release 1.1's database.
`signoff/pending` is empty. Open: nothing that a check judges. Left as they stand: the placed instance count is
above the plan's 50,000 for the reasons in the specification, section Sizing; the register files' figures are
estimates; and the scratch sessions of the ECO read their DEF copies with a reader error on the trunk rule's
missing M8 and M9 entries (`runs/eco_trunk.rst`).

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 and KLayout, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` for the
kit's views. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check, the scan shift simulation on the placed netlist and the four-state reset check, each of the last two also on its bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/vdp/` |
| `make finish` | clock tree with the scan chains restitched by leaf net, global route with slew, setup and hold repair, detailed routing with the clock trunk laid first on M6 and M7 (`flow/route.mk`), the repair round on the routed database, fill, GDS and the routed picture |
| `make views` | the hand-off views of the finished database in `build/vdp/views/`: GDS, LEF abstract with the notch, Liberty at each corner, netlist, SPEF, SDC of both modes, the scan chain order, and the pin order of the three pin edges, checked against the committed order in `constraints/` |
| `make eco-trunk` | release 1.1's clock trunk ECO on the finished database, into `build/vdp/eco/` (`eco/eco.mk`), for a database whose trunk the routing stages could not hold on M6 and M7 |
| `make signoff` | everything from a clean checkout to the finished database, its views, the project's own checks on it and the sign-off run of `signoff/vdp.toml`; not yet run to the end at the head of main (section Release 2.0) |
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
