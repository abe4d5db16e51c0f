# Ajwain-VDP

The vector gather-scatter dependence predictor (VDP) of a wide-vector server core. It takes one vector gather or
scatter per cycle from the address-generation unit, checks every lane against the element addresses of the six
youngest uncommitted scatters, decides from a PC-indexed predictor which lanes must wait, and replays the waiting
lanes to the load-store unit once their scatters commit. The block is flat, on ASAP7 at 800 MHz, with 16
register-file macros, in an L-shaped outline around the core's L1 data-TLB.

![routed layout](doc/images/vdp_route.png)

The picture is the ECO's finished database of run `trunk-5` (release 1.1), signal wiring on M2 to M7: predictor
banks in the northwest, lane banks under the notch, the notch itself in purple.

## Status

Release 1.1 is commit c51307c with the ECO's database of run `trunk-5` (`runs/release.rst`). It is release 1.0's
finished database (commit 3e881d8, run `route-6`) with the clock trunk moved to M6 and M7 by a metal-only ECO
(`make eco-trunk`, `runs/eco_trunk.rst`). Every check of the `signoff` command passes on it (run `signoff-8`,
`SIGNOFF PASS`, with `frozen`; release run `release-3`, `SIGNOFF PASS` with the record within 2%), and so does
every own check but `check_clock_layers`.

The ECO routes the 245 trunk nets that had wire below M6 again in five batches, with M2 to M5 obstructed outside
a window round each of their pins and every other net's wiring held. The 11 nets that still dropped below M6 where
they cross an M5 supply strap are routed once more in five rounds, with the signal wiring near those crossings
left out. The 352 displaced signal nets are then routed round the held trunk, the one trunk net that a last short
names is routed again alone, and a final pass of the router over the whole block, with every net routed as
itself, clears what the held wiring had hidden. No cell is added, removed, resized or moved, and only wiring on M1
to M7 changes (sign-off's `frozen`). `check_clock_layers` went from 525.4 µm of trunk wire below M6 to
15.2 µm on three trunk nets. The batches and the steps after them reached 0.0 µm (run `trunk-4`),
but every one of them routed round held wiring, and on that database sign-off found 88 routing markers, each
with a trunk net on one side, 22 DRC markers and three LVS shorts, each on a trunk net. The final pass that clears them moves three trunk
nets below M6 again. That rule is therefore still missed on release 1.1, and the block is not signed off.

Since commit c7aaf2b the ECO ends with settling rounds: the trunk nets that a final pass moves below M6 are routed
again alone in their pin windows, then the signal nets that they meet, and the block gets another final pass.
On a copy of trunk-5's database one round (run `trunk-7`) left 0.0 µm of trunk wire below M6 with 0 router
violations. Every own check passes there, and sign-off run `signoff-9` on it ended `SIGNOFF PASS` with 29 checks
passed, `frozen` among them (0 cells changed, 3,779 nets rerouted). That database was made by hand from the
committed scripts, so it is not released. An attempt that routed every trunk net in one session (`trunk-6`) left
more wire below M6 and was dropped (`runs/eco_trunk.rst`).

Release 1.1 was built by make in copies of route-6's clone, stage by stage, with every stage of release 1.0 kept
from route-6 and the ECO's stages run on the commits named in `runs/eco_trunk.rst`. One `make signoff` from a clean
checkout of c7aaf2b, which builds release 1.0's database, the ECO with its settling rounds, the views and the
sign-off run, has been started three times and is not finished. The second start ran into the ECO's final pass:
up to the ECO it rebuilt release 1.0's database byte for byte, and the ECO's stages repeated trunk-2 to trunk-5
(`runs/release.rst`, with the wall time of each stage so far). Its folder was lost with its machine, and the
third start, from a fresh clone on another machine, builds every stage again. It takes about ten hours. The routing
stages run at a fixed twelve threads, and the round after routing now clears every kept net that ends on a cell's
pin exactly on an edge of the router's first-pass tiles, the cause of route-6's pin without an access point
(`runs/route_6.rst`). With both changes the round rebuilt route-6's finished files byte for byte.

Wall time of `make signoff` from a clean checkout, by stage, at twelve routing threads with nothing else running
(`runs/release.rst`). Stages that the make has not yet reached are timed from the runs named.

| stage | wall time | run |
|---|---|---|
| synthesis, floorplan, power grid | 3 min 22 s | second make of c7aaf2b |
| global and detailed placement | 9 min 28 s | second make of c7aaf2b |
| clock tree with the hold buffer report | 16 min | second make of c7aaf2b |
| global route with repairs | 17 min 37 s | second make of c7aaf2b |
| detailed route | 2 h 15 min 56 s | second make of c7aaf2b |
| extraction | 1 min 40 s | second make of c7aaf2b |
| round after routing | 37 min 20 s | second make of c7aaf2b |
| finish, GDS, picture | 1 min 3 s | second make of c7aaf2b |
| ECO: offenders, batch preparation, held wiring | 1 min 42 s | second make of c7aaf2b |
| ECO: five batches | 42 min 49 s | second make of c7aaf2b |
| ECO: fix, five rounds | 10 min 44 s | second make of c7aaf2b |
| ECO: repair | 1 h 3 min 25 s | second make of c7aaf2b |
| ECO: polish | 12 min 30 s | second make of c7aaf2b |
| ECO: apply | 3 min 21 s | second make of c7aaf2b |
| ECO: final pass | about 37 min | trunk-5 |
| ECO: one settling round and its final pass | about 46 min | trunk-7 |
| views and `make views-compare` | 17 min and 9 min | trunk-5 |
| own checks | about 20 min | trunk-3 and trunk-5 |
| sign-off run | 39 min | signoff-8 |

RTL freeze is declared: the outline below is fixed, and an RTL change needs a reason from a report, a review or a
failing test.

| outline at RTL freeze | value |
|---|---|
| bounding box | 236.52 µm x 157.68 µm, 37,294 µm² |
| notch (northeast) | 141.912 µm x 78.84 µm, 11,188 µm² |
| core area over the L | 25,259 µm² |

Figures below are release 1.1's, from sign-off run `signoff-8` on trunk-5's ECO database (commit 4e6e272) unless
marked. Release 1.0's are in `runs/release.rst`.

| target | limit | measured | source |
|---|---|---|---|
| element checks per cycle | at least 8.0 | 8.000 | bench run `test=workload`, signoff-8 |
| replays per cycle | at least 1.0 | 1.000 | bench run `test=workload`, signoff-8 |
| verdict latency | at most 6 cycles | 5 | bench run `test=latency`, signoff-8 |
| line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, signoff-8 |
| mutants caught, all modules | at least 26 of 30 | 30 of 30 | sign-off `mutants`, signoff-8 |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | same; the survivor cannot be seen at the ports (`doc/verification.rst`) |
| equivalence with the RTL, gate-level bench | pass | pass, every bench run on the final netlist | signoff-8 |
| ECO against release 1.0 | metal only | 0 cells added, removed, resized or moved; 3,774 nets rerouted; supply layers above M7 unchanged | sign-off `frozen`, signoff-8 |
| setup at SS, 5% OCV, extracted | slack at least 0 | +68.0 ps | signoff-8 |
| hold at SS and FF | slack at least 0 | +25.9 ps SS, +8.1 ps FF | signoff-8 |
| slew and clock-pin slew | within the kit's and 60 ps | 299 ps at most (320 ps), 48.9 ps clock pins | signoff-8 |
| core-clock skew | within 80 ps | 63.9 ps SS, 42.2 ps FF | `check_skew` on trunk-5's database; sign-off's spread over every flop in shift mode, where the APB registers join `clk`, is 79.8 ps |
| port registers against the mean arrival | within 62.5 ps | 33.0 ps SS, 20.2 ps FF | signoff-8 |
| SLVT share | at most 28% | 0.4% (295 cells) | `check_vt`, trunk-5 |
| scan chains | 8, within 5% | 8 of 1,234 to 1,235 flops, all shift | `make scan-sim` on trunk-5's netlist |
| placed instances | about 50,000 (planned) | 68,978 placed, 73,785 after global route, 73,955 after the round after routing | route-6, unchanged by the ECO; the composition is in the specification, section Sizing |
| static IR drop, VDD and VSS | within 2.5% | 1.12% and 1.05% (4.87% and 6.12% with the kit's own register-file power added to release 1.0, a sensitivity) | signoff-8; sensitivity in `runs/route_6.rst` |
| power, sustained workload, TT | reported | 49.18 mW, 22.5 mW of it the register files' estimate | signoff-8 |
| clock trunk on M6 and M7 | no trunk wire below M6 | 15.2 µm below M6 on 3 trunk nets (open), against 525.4 µm in release 1.0; 0.0 µm after one settling round on a copy (trunk-7, not released) | `check_clock_layers`, trunk-5, route-6 and trunk-7 |
| padding | no violation | none | `check_padding`, trunk-5 |
| reserved tracks | no block shape on them | none | `check_reserved_tracks`, trunk-5 |
| DRC | none beyond a stock block's | none | signoff-8 |
| LVS, routing, crossings, a buffer on every port | pass | pass | signoff-8 |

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
| `make eco-trunk` | release 1.1: the clock trunk ECO on the finished database, into `build/vdp/eco/`, one stage a step (`eco/eco.mk`): batches, fix rounds, repair, polish, apply, final pass, settling rounds, GDS and picture |
| `make signoff` | everything from a clean checkout to release 1.0's database, the ECO on it, the views of the ECO's database, the project's own checks (those of the routed database on the ECO's) and the ECO's sign-off run (`signoff/vdp_eco.toml`); about ten hours at twelve routing threads, most of it in detailed routing and the ECO's routing stages; `runs/release.rst` gives each stage |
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
