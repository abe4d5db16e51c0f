# Ajwain-VDP

The vector gather-scatter dependence predictor (VDP) of a wide-vector server core. It takes one vector gather or
scatter per cycle from the address-generation unit, checks every lane against the element addresses of the six
youngest uncommitted scatters, decides from a PC-indexed predictor which lanes must wait, and replays the waiting
lanes to the load-store unit once their scatters commit. The block is flat, on ASAP7 at 800 MHz, with 16
register-file macros, in an L-shaped outline around the core's L1 data-TLB.

![routed layout](doc/images/vdp_route.png)

The picture is the finished database of run `route-5` (commit 8d4f43c), signal wiring on M2 to M7: predictor banks
in the northwest, lane banks under the notch, the notch itself in purple.

## Status

The design is not signed off, and there is no release 1.0 yet. Run `route-5`, one `make signoff` from a clean
checkout of commit 8d4f43c, finished with its views and the whole sign-off run `signoff-3` (`runs/release.rst`).
Every timing, clock, slew, IR-drop, DRC and LVS target passed there, but sign-off's equivalence check found the
routed netlist different from the RTL: the scan restitch after the clock tree had rewired one bit of the replay
sequencer's age matrix, which the gate-level bench caught as well. The restitch is fixed (commit 715ef4c), every
signal port now gets a buffer at placement (commit 402c1f6) and `apb_clk` one in the round after routing (commit
0f138bb). Run `route-6` rebuilds the block from global placement with these fixes. It is detailed-routed without
violations, and its tree is equivalent to the RTL. Its round after routing stopped on a pin without an access
point (DRT-1231), and now lists such a pin and runs again in a new OpenROAD process. The round has not finished,
and no sign-off run has been made on route-6 (`runs/route_6.rst`). Until route-6 is signed off, route-5's database and
views must not be handed over.
RTL freeze is declared: the outline below is fixed, and an RTL change needs a reason from a report, a review or a
failing test.

| outline at RTL freeze | value |
|---|---|
| bounding box | 236.52 µm x 157.68 µm, 37,294 µm² |
| notch (northeast) | 141.912 µm x 78.84 µm, 11,188 µm² |
| core area over the L | 25,259 µm² |

Figures below are from sign-off run `signoff-3` on route-5's finished database (commit 8d4f43c) unless marked.

| target | limit | measured | source |
|---|---|---|---|
| element checks per cycle | at least 8.0 | 8.000 | bench run `test=workload`, signoff-3 |
| replays per cycle | at least 1.0 | 1.000 | bench run `test=workload`, signoff-3 |
| verdict latency | at most 6 cycles | 5 | bench run `test=latency`, signoff-3 |
| line and branch coverage | at least 90% | 100% and 100% | sign-off `coverage`, signoff-3 |
| mutants caught, all modules | at least 26 of 30 | 30 of 30 | sign-off `mutants`, signoff-3 |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | same; the survivor cannot be seen at the ports (`doc/verification.rst`) |
| setup at SS, 5% OCV, extracted | slack at least 0 | +87.5 ps | signoff-3 |
| hold at SS and FF | slack at least 0 | +25.4 ps SS, +6.0 ps FF | signoff-3 |
| slew and clock-pin slew | within the kit's and 60 ps | 302 ps at most (320 ps), 49.3 ps clock pins | signoff-3 |
| core-clock skew | within 80 ps | 68.8 ps SS, 47.5 ps FF | `check_skew` on route-5's finished database; sign-off reads 68.8 ps |
| SLVT share | at most 28% | 0.4% (301 cells) | `check_vt`, route-5 |
| scan chains | 8, within 5% | 8 of 1,234 to 1,235 flops, all shift | `restitch.tcl` and `make scan-sim`, route-5 |
| placed instances | about 50,000 (planned) | 72,953 after the round after routing (68,115 without taps and fill, sign-off) | route-5; 68,978 placed and 73,785 after global route with the port buffers in route-6; the composition is in the specification, section Sizing |
| static IR drop, VDD and VSS | within 2.5% | 1.11% and 1.06% | signoff-3 |
| clock trunk on M6 and M7 | no trunk wire below M6 | 441.4 µm below M6 (open) | `check_clock_layers`, route-5 |
| padding | no violation | none | `check_padding`, route-5 |
| reserved tracks | no block shape on them | none | `check_reserved_tracks`, route-5 |
| DRC | none beyond a stock block's | none | signoff-3 |
| LVS, routing, crossings | pass | pass | signoff-3 |
| equivalence and gate-level bench | pass | fail (open), fixed in 715ef4c, not rerouted | signoff-3 |
| a buffer on every port | every signal port | 506 without (open), fixed in 402c1f6 and 0f138bb, route-6 not yet judged | signoff-3 |

The register files have a typical view only, so every figure that rests on them is an estimate, and their power is
the specification's 2.0 and 0.8 mW each. Each open item stands in `signoff/pending` with its figure and cause.

## Tools

The project needs the machine's `signoff` command, which is the sign-off, and Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 and KLayout, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` for the
kit's views. `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, beside the flow through detailed placement, `signoff run --early` on the placed database, the floorplan check, the scan shift simulation on the placed netlist and the four-state reset check, each of the last two also on its bad input |
| `make place` | synthesis, floorplan, power grid and placement into `build/vdp/` |
| `make finish` | clock tree with the scan chains restitched by leaf net, global route with slew, setup and hold repair, detailed routing, the repair round on the routed database, fill, GDS and the routed picture |
| `make views` | the hand-off views in `build/vdp/views/`: GDS, LEF abstract with the notch, Liberty at each corner, netlist, SPEF, SDC of both modes, and the pin order of the three pin edges, checked against the committed order in `constraints/` |
| `make signoff` | everything from a clean checkout to GDS and the views, the project's own checks, and the full sign-off run (about ten hours at eight threads in route-5) |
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
