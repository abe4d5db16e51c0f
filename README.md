# Ajwain-VDP

The vector gather-scatter dependence predictor (VDP) of a wide-vector server core. It takes one vector gather or
scatter per cycle from the address-generation unit, checks every lane against the element addresses of the six
youngest uncommitted scatters, decides from a PC-indexed predictor which lanes must wait, and replays the waiting
lanes to the load-store unit once their scatters commit. The block is flat, on ASAP7 at 800 MHz, with 16
register-file macros, in an L-shaped outline around the core's L1 data-TLB.

![routed layout](doc/images/vdp_route.png)

The picture is the routed database of run `route-1` (scripts of commit 30cc2e2), signal wiring on M2 to M7:
predictor banks in the northwest, lane banks under the notch, the notch itself in purple.

## Status

The design is not signed off. The latest sign-off figures are still those of the first routed database (run
`route-1`, scripts of commit 30cc2e2, whole `signoff run` `signoff-2`), and each miss is listed in `signoff/pending`.
The closure flow restitches the scan chains by leaf net after the clock tree, bounds the leaf clusters, repairs hold
with the kit's delay cells, repairs slew, setup and hold at global route with margins measured on route-1, keeps the
tree's cells in place through those repairs, and no longer derates the trunk layers M6 and M7. Run `route-5`, one
`make signoff` from a clean checkout of commit 8d4f43c, routed in detail without violations, with 68.2 ps of skew at
SS on the flow's extraction and 435.7 µm of clock trunk still below M6 (3,175 µm in route-1). Its round after
routing had not finished when this state was written, so it has no finished database, GDS or sign-off run yet
(`runs/route_5.rst`). RTL freeze is declared: the outline below is fixed, and an RTL change now needs a reason from
a report, a review or a failing test.

| outline at RTL freeze | value |
|---|---|
| bounding box | 236.52 µm x 157.68 µm, 37,294 µm² |
| notch (northeast) | 141.912 µm x 78.84 µm, 11,188 µm² |
| core area over the L | 25,259 µm² |

| target | limit | measured | source |
|---|---|---|---|
| element checks per cycle | at least 8.0 | 8.000 | bench run `test=workload`, `make function` on commit 30cc2e2 |
| replays per cycle | at least 1.0 | 1.000 | bench run `test=workload`, same run |
| verdict latency | at most 6 cycles | 5 | bench run `test=latency`, same run |
| line and branch coverage | at least 90% | 100% and 100% (551 lines, 279 branches) | sign-off `coverage` on the current bench |
| mutants caught, all modules | at least 26 of 30 | 30 of 30 | sign-off `mutants`, same run |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | sign-off `mutants`, same run; the survivor cannot be seen at the ports (`doc/verification.rst`) |
| setup at SS, 5% OCV, extracted | slack at least 0 | -49 ps (open) | sign-off run `signoff-2` on run `route-1` |
| hold at SS and FF | slack at least 0 | -59 ps SS, -81 ps FF (open) | same run |
| core-clock skew | within 80 ps | 68.2 ps SS, 47.6 ps FF | `check_skew` on the flow's extraction of run `route-5`, before its round after routing |
| SLVT share | at most 28% | 0.4% (301 cells) | `check_vt`, run `route-5` (`5_route.odb`) |
| scan chains | 8, within 5% | 8 of 1,234 to 1,235 flops, restitched by leaf net | `restitch.tcl`, run `route-2` after the tree |
| placed instances | about 50,000 (planned) | 67,768 placed, 72,195 after the tree, 72,768 after global route | `scripts/report_cells.tcl`, run `route-2`; the instances of `5_1_grt.odb`, run `route-5`; the composition is in the specification, section Sizing |
| scan shift through every chain | every chain | see `runs/route_1.rst` | `make scan-sim`, run `route-1` |
| static IR drop, VDD and VSS | within 2.5% | 1.10% and 1.16% | sign-off run `signoff-2` |
| clock trunk on M6 and M7 | no trunk wire below M6 | 435.7 µm below M6 (open) | `check_clock_layers`, run `route-5` (`5_route.odb`) |
| padding | no violation | none | `check_padding`, run `route-5` (`5_route.odb`) |
| reserved tracks | no block shape on them | none | `check_reserved_tracks`, run `route-5` (`5_route.odb`) |
| DRC | none beyond a stock block's | 13 markers of M8.A.1 (open) | sign-off run `signoff-2` |
| LVS, routing, equivalence, crossings, gate-level bench | pass | pass | sign-off run `signoff-2` |

The register files have a typical view only, so every figure that rests on them is an estimate, and their power is
the specification's 2.0 and 0.8 mW each. Runs `signoff-1` and `signoff-2` were made on the same routed database, the
second with the macros' own Liberty power left out (the first read 4.87% and 6.12% of drop with it). The hold repair
round that `make finish` runs after routing had not converged when these runs were made, so both read the database
before it. The pin order and views of `make views` were written from the same database.

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 and KLayout, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` for the
kit's views. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check, the scan shift simulation on the placed netlist and the four-state reset check, each of the last two also on its bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/vdp/` |
| `make finish` | clock tree with the scan chains restitched by leaf net, global route with slew, setup and hold repair, detailed routing, the repair round on the routed database, fill, GDS and the routed picture |
| `make views` | the hand-off views in `build/vdp/views/`: GDS, LEF abstract with the notch, Liberty at each corner, netlist, SPEF, SDC of both modes, and the pin order of the three pin edges, checked against the committed order in `constraints/` |
| `make signoff` | everything from a clean checkout to GDS and the views, the project's own checks, and the full sign-off run (about three hours) |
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
