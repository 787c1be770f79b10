# taygete-cta

taygete-cta is the coherence torture agent cluster of a server processor's
validation silicon, in ASAP7 at 900 MHz. Eight instances of one hardened agent
tile (`cta_tile`) issue pseudo-random loads and stores to a hot set of 256
lines through their own mesh stops, and each tile is the home of 32 of those
lines, where a shadow of every byte checks every load. A top level
(`cta_cluster`) carries the issue, commit and check records from tile to home
over a crossbar and holds the AXI4-Lite register block.

![Placed tile](runs/cta_tile_place.png)

The placed tile (run tile-p5): SRAM stacks at the west and east edges with
their pins facing the centre, low-density bands beside the pin faces, mesh-stop
pins on the south edge and all other pins on the north edge.

## Status

The design is not signed off. The RTL, the cluster testbench, the models and
the placement of both levels exist at full size. The top level's placement
meets timing in the flow but overflows in a trial global route, and the
benches catch too few mutants in the all-module draw (see `signoff/pending`).
Clock trees, routing, GDS and a whole `signoff run` of either level have not
been made yet.

Targets against measured results:

| target | specification | measured | commit, run |
|---|---|---|---|
| requests per 1,000 cycles, uniform workload | at least 1,990 | 1,992 | 8325372, bench `+test=workload` |
| tile cells (estimate) | about 25,000 | 40,313 at synthesis, 40,484 placed | 8325372, tile-p5 |
| tile setup WNS at placement, SS | no worse than -55 ps | +25.9 ps | 8325372, tile-p5 |
| tile SRAM to merge and compare slack at placement | at least 120 ps | 162.0 ps (estimate: typical-only SRAM view) | 8325372, tile-p5 |
| tile utilization | 53% at the floorplan | 58.0% placed (170 x 132 um) | 8325372, tile-p5 |
| low-density area beside the SRAM pins | at least 2,000 um2 below 40% | 2,060 um2 at 12.7% and 10.2% | 90f78a9, tile-p3 |
| SLVT share, tile | at most 28% | 0.2% | 8325372, tile-p5 |
| top level setup WNS at placement, SS | no worse than -55 ps | +21.3 ps (cl-p7); global route still overflows | see runs/runs.rst, cl-p7 |
| top level cells | 34,000 planned (limit 1.5 times) | 44,544 at synthesis, 55,868 placed | a463b2f, cl-p3 |
| mesh-stop, AXI, status budgets | 722 ps, 1,000 ps, 556 ps | constrained; timed early only | |
| static IR drop | tile 1%, top 2% | not run | |
| stall-free forwarding change | no stall cycle | not started | |

## Documents

- `doc/spec.rst`: the specification (units, pipelines, ordering, versions,
  resets, floorplans, budgets, size, models).
- `doc/interface.rst`: ports, flits, records and registers.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each decisive one.

## Building

The project needs the machine's tools: `signoff` (the sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, and rumur for the models.

| command | what it does |
|---|---|
| `make ci` | the landing checks (also `.ci/run`): sign-off of function at both levels, home cases, tile placement and its checks, early sign-off at both levels |
| `make tile-place` | tile synthesis, floorplan and placement in `build/cta_tile` |
| `make tile-check`, `make tile-flow-check` | floorplan and scan targets; constraints, macros and supplies of the placed tile |
| `make cluster-place` | top level through placement in `build/cta_cluster` |
| `make test-home` | directed cases of the home pipeline |
| `make model` | the Murphi models (outside CI) |

`signoff run signoff/cta_tile.toml` and `signoff run signoff/cta_cluster.toml`
judge the levels; open items stand in `signoff/pending`.
