# Ajwain-VDP

The vector gather-scatter dependence predictor (VDP) of a wide-vector server core. It takes one vector gather or
scatter per cycle from the address-generation unit, checks every lane against the element addresses of the six
youngest uncommitted scatters, decides from a PC-indexed predictor which lanes must wait, and replays the waiting
lanes to the load-store unit once their scatters commit. The block is flat, on ASAP7 at 800 MHz, with 16
register-file macros, in an L-shaped outline around the core's L1 data-TLB.

![routed layout](doc/images/vdp_route.png)

The picture is release 1.5's finished database, drawn by the make's `route_image` stage in `build-5`
(`flow/scripts/layout_image.tcl`), signal wiring on M2 to M7: predictor banks in the northwest, lane banks under
the notch, the notch itself in purple.

## Release 1.5

Release 1.5 repairs the decay walk's turn-taking with violation reports and is laid out afresh:

- With `TUNE.decay` = 1 and gathers on bank 5 in every cycle, one report with both PCs on bank 5 stopped every
  visit from its 12th cycle of waiting, three visits fell due, and `agu_ready` was low for ten cycles in a row: the
  report cost 15 to 17 AGU cycles in the 100 after it against 6 or 7 without it, where the Interface allows two more
  (section Throughput and latency). Visits now read whenever the report cannot, also between its two reads, and the
  port closes only at 9, 5, 4 or 3 due visits for `N` = 1, 2, 3 or larger (Interface, section Decay).
- A reading of the repair with a scratch bench showed two more faults, repaired before the layout: at `N` = 3 a
  report could still close the port for two cycles, and a visit's wait started again from zero after a stop of the
  walk, so a visit that was late when the walk stopped could be 33 cycles late (design review, rows 22 and 23).

The bench's latency run measures a report's cost against the same stream without it, from its own core reset, at
`N` = 1 to 3, counting every lost AGU cycle. On release 1.4's RTL it fails, for example 15 lost against 6, ten of
them in a row. It also holds the case of a visit's wait across a stop, and its closure cases now reach the new
counts (`doc/verification.rst`).

The release make's first pass ended with `check_skew` at 84.9 ps against 80 ps, because the tree builder's result
moved with the new netlist. A new stage after routing (`clock_skew`, `runs/release_1_5.rst`, section Skew after
routing) gives nine clock buffers above the latest sinks the SLVT master of the same footprint, with no wire moved,
and the skew reads 73.8 ps at SS.

Release 1.5 is the database that `make signoff` built in a fresh clone of commit e1afe19 (run `build-5`), moved to
6b666d4 for the new stage and started again from it, with every stage before it kept (exit status 0). Every own
check passes on the result, and the make's own sign-off run (`signoff-17`, `signoff run signoff/vdp.toml --record`)
ended `SIGNOFF PASS` with 27 checks passed and wrote `runs/signoff.csv` (commit fe4c92d). The release run
`release-8` (`signoff run signoff/vdp.toml --release` at commit fe4c92d, with `signoff/pending` empty) ended
`SIGNOFF PASS` with 28 checks passed and the record within 2% (18 min 53 s). The block is signed off, with the three product rule checks clean: clock trunk layers, reserved
tracks and padding.

| stage of `build-5` | wall time |
|---|---|
| synthesis, floorplan, power grid | 1 min 45 s |
| global and detailed placement, picture | 3 min 36 s |
| clock tree with hold repair | 4 min 45 s |
| global route with repairs, congestion picture | 8 min 49 s |
| trunk preparation and nine batches routed alone, 12 threads | 16 min 55 s |
| trunk fix rounds, 12 threads | 3 min 18 s |
| signal route round the held trunk, apply, 12 threads | 32 min 7 s |
| final pass, 12 threads | 17 min 33 s |
| settling rounds 1 and 2, 12 threads | 27 min 40 s |
| extraction | 31 s |
| round after routing, 12 threads | 19 min 11 s |
| trunk nets after the round (none to route) | 16 s |
| clock skew stage with its extraction | 1 min 48 s |
| finish, GDS, picture | 24 s |
| views | 4 min 44 s |
| own checks and the sign-off run | 30 min |

RTL freeze is declared: the outline below is fixed, and an RTL change needs a reason from a report, a review or a
failing test.

| outline at RTL freeze | value |
|---|---|
| bounding box | 236.52 µm x 157.68 µm, 37,294 µm² |
| notch (northeast) | 141.912 µm x 78.84 µm, 11,188 µm² |
| core area over the L | 25,259 µm² |

Figures below are release 1.5's, from sign-off run `signoff-17` and the own checks of `build-5`, unless marked.
Release 1.4's are in `runs/release_1_4.rst`, and both side by side in `runs/release_1_5.rst`.

| target | limit | measured | source |
|---|---|---|---|
| element checks per cycle | at least 8.0 | 8.000 | bench run `test=workload`, signoff-17 |
| replays per cycle | at least 1.0 | 1.000 | bench run `test=workload`, signoff-17 |
| verdict latency | at most 6 cycles | 5, and 6 for an instruction delayed by a lookup cycle that training or decay takes | bench run `test=latency`, signoff-17 |
| line and branch coverage | at least 90% | 100% (569 of 569) and 100% (296 of 296) | sign-off `coverage`, signoff-17 |
| mutants caught, all modules | at least 26 of 30 | 30 of 30 | sign-off `mutants`, signoff-17 |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | same; the survivor in `doc/verification.rst` |
| equivalence with the RTL, gate-level bench | pass | pass, every bench run on the final netlist | signoff-17 |
| setup at SS, 5% OCV, extracted | slack at least 0 | +70.9 ps | signoff-17 |
| hold at SS and FF, both modes | slack at least 0 | +27.6 ps SS, +8.6 ps FF, at `agu_rob[3]` and a window flop's scan input | signoff-17 |
| reset to the readies, functional path | within one core period with the output budget | 497.3 ps to `lsu_iss_valid` at SS against 690 ps | sign-off `setup.rpt`, signoff-17 |
| slew and clock-pin slew | within the kit's and 60 ps | 284 ps at most (320 ps), 59.0 ps clock pins | signoff-17 |
| core-clock skew | within 80 ps | 73.8 ps SS, 48.5 ps FF | `check_skew`, build-5 |
| port registers against the mean arrival | within 62.5 ps | 39.1 ps SS, 24.0 ps FF | signoff-17 |
| SLVT share | at most 28% | 0.8% (539 cells) | `check_vt`, build-5 |
| scan chains | 8, within 5% | 8 of 1,235 to 1,236 flops, all shift and load | `make scan-sim` on the final netlist, build-5 |
| placed instances | about 50,000 (planned) | 66,615 by `check_vt`, 55,385 synthesised | build-5; the composition is in the specification, section Sizing |
| static IR drop, VDD and VSS | within 2.5% | 0.91% and 0.94% | signoff-17 |
| power, sustained workload, TT | reported | 48.36 mW, 22.4 mW of it the register files' estimate | signoff-17 |
| clock trunk on M6 and M7 | no trunk wire below M6, none above M7 | 0.0 µm below M6 and 0.0 µm above M7 outside pin stubs | `check_clock_layers`, build-5 |
| padding | no violation | none | `check_padding`, build-5 |
| reserved tracks | no block shape on them | none | `check_reserved_tracks`, build-5 |
| DRC | none beyond a stock block's | none | signoff-17 |
| LVS, routing, crossings, a buffer on every port | pass | pass | signoff-17 |

The register files have a typical view only, so every figure that rests on them is an estimate, and their power is
the specification's 2.0 and 0.8 mW each.

Closed: every target above, every check of `signoff` (`signoff-17`, `release-8`) and every own check on release
1.5's database. `signoff/pending` is empty.

Open, and not judged by any check:

- The placed instance count is above the plan's 50,000, for the reasons in the specification, section Sizing.
- `make views-compare` on release 1.5's views fails on two arcs at each corner: the falls of `apb_pready` and
  `apb_pslverr` from `apb_clk` (block 862.7 ps, Liberty 328.8 ps at SS). The block's own timing launches
  `apb_rst_n`'s clear path from `apb_clk` through the port's input budget, where the model gives that path as a
  combinational arc from `apb_rst_n`, which the comparison leaves out. Every other arc of the 3,436 agrees within
  0.01 ps (`runs/release_1_5.rst`).
- Two limits of the decay walk are listed in the verification notes, section Not checked: a `TUNE.decay` write of 0
  in the cycle after a visit asks for its lookup cycle leaves that cycle unused, so the visit takes two, and a
  report's cost against the same traffic without it is bound only with every lookup on one bank.

## Release 1.4

Release 1.4 (commit 2398e00, run `build-4`, sign-off runs `signoff-15` and `release-7`, both `SIGNOFF PASS`,
`runs/release_1_4.rst`) repaired a decay walk that fell behind without bound while violation reports waited for a
busy bank: a due visit read ahead of a report that had not started, the count of due visits lost its limit, and
`agu_ready` was low while three or more visits were due. One report on a busy bank could then close the port for
ten cycles at `N` = 1, which release 1.5 repairs, so release 1.5 replaces it.

## Release 1.3

Release 1.3 (commit 18b9225, run `build-3`, sign-off runs `signoff-14` and `release-6`, both `SIGNOFF PASS`,
`runs/release_1_3.rst`) counted a report's 16-cycle wait for a busy bank once again and set lookup cycles taken by
training at least three cycles apart, repairing a report that took effect 38 cycles after its acceptance. Its
global route repaired hold again after the last slew repair, and a new stage routed again alone a trunk net that
the round after routing had left below M6. Its decay walk still fell behind while reports waited for a busy bank,
which release 1.4 repaired. Release 1.5 replaces both.

## Release 1.2

Release 1.2 (commit dca536e, run `build-2`, sign-off runs `signoff-13` and `release-5`, both `SIGNOFF PASS`,
`runs/release_1_2.rst`) repaired three faults of release 1.1: a training or decay read waited on the bank of the
last instruction while S1 was empty, a flush stopped the decay walk's count for its sweep, and the functional path
from each reset port to the readies and valids that it pulls low was timed in no sign-off mode. It also carried the
area work of release 2.0 that had landed, with release 1.1's clock tree stage, and its routing stages laid the
clock trunk first, so no trunk ECO ran on it. A bench case written after its release runs showed the training fault
that release 1.3 repairs, so release 1.3 replaces it.

## Release 2.0, deferred

Release 2.0 was to recover area and power without changing the function, the ports, the register map, the outline
or the six-scatter window. Its work is deferred. The parts that had landed are in releases 1.2 to 1.5 (`runs/area_power.rst`,
`runs/hold_buffers.rst`):

- Synthesis maps the flattened units, and the RTL keeps S3's lane address and size and the issue and replay
  entries inverted, so that copies between registers need no inverter behind the scan flop's QN. Synthesised
  cells 57,378 to 55,053, inverters 11,173 to 7,143.
- One tie cell per register file and level drives the unused write mask and data bits: 743 tie cells to 31.
- The flow repairs the shift-mode hold of the APB inputs, and gives the readies' gates a reset branch of their own.
- The scan chain order view gives each flop's load polarity and whether its register holds a complement
  (`doc/integration.rst`), and `make scan-sim` checks both for every flop.

The compact gated subtrees of the clock tree (one small buffer per cluster of a gate's registers in place of the
tree builder's BUFx24 subtree, `runs/clock_power.rst`) are not in releases 1.2 to 1.5. In run `area-4` they routed at
102.2 ps of skew against the 80 ps limit, so all of them build release 1.1's tree; the subtrees stand at commit
3d54eae. Run `area-4` (that commit's design through one plain detailed route, the round after routing, finishing and
sign-off's run `signoff-area4`, which passed 28 checks and failed only `record`) gave these figures, which stand as
they were measured:

| figure | release 1.1 | area-4 | release 2.0 target |
|---|---|---|---|
| instances after the round after routing | 73,955 | 70,659 | at most 66,500 |
| cell area (`cell_area_um2`) | 10,378 µm² | 9,892.5 µm² | at most 10,000 µm² |
| power, sustained workload, TT | 49.18 mW | 46.83 mW | at most 48.0 mW |
| power without the register files' estimate | 26.73 mW | 24.36 mW | at most 25.55 mW |
| setup at SS; hold at FF, both modes | +68.0; +8.1 ps | +75.1; +6.1 ps | at least 0 |
| core-clock skew, `check_skew`, SS | 64.0 ps | 102.2 ps | at most 80 ps |
| trunk wire below M6 | 0.0 µm (after the ECO) | 299.6 µm (plain route) | none |

Open for release 2.0: the instance target, missed by about 4,200 after three recorded attempts; a clock tree that
saves power and holds the skew once routed; and its own release make.

## Release 1.1

Release 1.1 is rebuilt by one `make signoff` of commit c7aaf2b from a clean checkout, with the lock that the head
of main uses (run `build-1`, `runs/release.rst`). That make builds release 1.0's finished database (commit 3e881d8,
run `route-6`), moves its clock trunk to M6 and M7 by a metal-only ECO (`make eco-trunk`, `runs/eco_trunk.rst`),
writes the views, runs the own checks and the ECO's sign-off run (`signoff-10`, `SIGNOFF PASS`); the release run
`release-4` (commit b7cd458) ended `SIGNOFF PASS`. The ECO's scripts (`eco/`, `signoff/vdp_eco.toml`) stay in the
tree for that commit. Releases 1.2 to 1.5 lay their trunk first and do not need them, and neither their make nor CI
runs them.

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 and KLayout, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` for the
kit's views. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check, the scan shift simulation on the placed netlist and the four-state reset check, each of the last two also on its bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/vdp/` |
| `make finish` | clock tree with the scan chains restitched by leaf net, global route with slew, setup and hold repair, detailed routing with the clock trunk laid first on M6 and M7 (`flow/route.mk`), the repair round on the routed database, the trunk nets that it leaves below M6 routed again alone, SLVT masters on clock buffers above the latest sinks while the skew is over 74 ps, fill, GDS and the routed picture |
| `make views` | the hand-off views of the finished database in `build/vdp/views/`: GDS, LEF abstract with the notch, Liberty at each corner, netlist, SPEF, SDC of both modes, the scan chain order, and the pin order of the three pin edges, checked against the committed order in `constraints/` |
| `make eco-trunk` | release 1.1's clock trunk ECO (`eco/eco.mk`), which runs at commit c7aaf2b on that commit's finished database; releases 1.2 to 1.5 do not need it, and neither `make signoff` nor CI runs it |
| `make signoff` | everything from a clean checkout to the finished database, its views, the project's own checks on it and the sign-off run of `signoff/vdp.toml` (section Release 1.5) |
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
