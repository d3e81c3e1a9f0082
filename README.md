# Roadstead-KSE

The k-mer classification search engine of a sequencing-analysis accelerator. It takes reads as 2-bit bases on a
64-bit AXI4-Stream, cuts them into 16-base k-mers on sixteen lanes, routes each k-mer through a two-stage radix-4
butterfly to one of sixteen sub-banks, looks it up in a hashed table of two 256x64 SRAMs, counts hits per read and
target class in a 128x64 two-port SRAM, and sends each read's sixteen scores out on a second AXI4-Stream. Tables
load over APB. It is built in ASAP7 at 1.1 GHz as a top (`kse_top`), a fabric partition (`kse_fabric`) and four
identical bank partitions (`kse_bank`), with 48 SRAM macros.

![Routed top level: the west strip of intake and lanes, banks N0 and S0 around the fabric with the monitor keep-out, banks N1 and S1 in the east column, and the north strip with the tag tracker and result output](doc/kse_top_routed.png)

The picture is the routed top after its timing ECO (`make routed-pictures-kse_top`, commit 052ccb2): the
partitions as their abstracts, the keep-out inside the fabric, reads and APB on the west edge and scores on the
north edge. `doc/kse_bank_routed.png` and `doc/kse_fabric_routed.png` show the partitions.

## Targets and results

Every routed figure comes from one run of `make signoff` on a clean clone of commit 052ccb2 with an empty build
folder (run record `runs/signoff_run.rst`), unless the row names another run. It built every level, ran one
whole sign-off of each revision-1 level and then the project's own checks. Revision 2 has its own section
below.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 909 ps, OCV 5%, uncertainty 25 ps | slack at least 0 | bank +28.9 ps, fabric +26.7 ps, top +0.7 ps (+0.8 ps after the ECO fix) | sign-off |
| hold at FF, uncertainty 8 ps | slack at least 0 | bank +10.8 ps, fabric +8.9 ps, top +12.7 ps (+13.8 ps after the ECO fix) | sign-off |
| shift mode, 10 ns | slack at least 0 | met in every level's sign-off | sign-off |
| flat timing across the hierarchy, SS and FF, both modes | slack at least 0 | met: SS func setup +0.5 ps, FF hold +9.1 ps, shift +4,105.7 ps setup and +9.1 ps hold (on the mended top; +0.4 ps setup before the fix) | `make check-flat-timing` on the sign-off runs |
| port budgets | reads 410 ps, scores 365 ps, APB 4 ns | in the SDCs; sign-off's sdc and constrained checks pass at every level | sign-off |
| port-register window at the top | within 45.5 ps of the mean | 44.3 ps at FF (`u_config.cfg_valid[2]`), 36.5 ps at TT, 23.1 ps at SS, in the clean run; 40.1 ps at FF after the ECO fix | sign-off's clocks check |
| throughput | 11 k-mers a cycle sustained | 11.58 in the bench's workload, every read from a target; model 11.60 (revision 1) and 11.57 (revision 2) | sign-off's bench; `make throughput` at db31075 |
| latency | at most 14 cycles, intake to counter update | 12 cycles in all 16 sub-banks | `make check-latency` |
| SLVT | at most 25% of cells | 0% at every level | `make layout-checks` |
| utilization | bank 52%, fabric 50% of the core less the keep-out | bank 51.6%, fabric 49.4% (47.6% of the whole core) | sign-off's `utilisation_pct`; `make layout-checks` |
| die area | bank at most 20,550 um2, fabric 11,330, top 118,500 | bank 20,458, fabric 11,271, top 117,323 | sign-off's goals |
| channels between partitions | at most 12 um | 3.78 to 11.88 um | `make layout-checks` |
| layers | banks M1-M5, fabric M1-M6, top M7 | every level within its own (routing checks pass) | sign-off |
| static IR drop | 2% per rail, 1% per level | bank 0.32%, fabric 0.30%; top 0.81% VDD and 0.77% VSS by the project's own check (`make check-top-grid-ir`), which puts each partition's current where the partition draws it, and 1.84% and 1.89% as sign-off models it (open, see Status); added per rail 1.13% and 1.08% with the project's figure (2.16% and 2.20% with sign-off's) | sign-off; `make checks` |
| power at TT on the workload | | bank 86.7 mW, fabric 5.4 mW, top 361.4 mW with the partitions | sign-off's power |
| cells | about 116,000 | 118,321 synthesized (top 15,983, fabric 25,235, bank 19,288) | sign-off's `synth_cells` |
| scan | 1,000 flops a chain at most | shift passes through all 5, 8 and 38 chains, longest 862 flops | `make check-scan-LEVEL` |
| four-state reset | no unknown control output | 17 control ports known; every branch of the reset tree 0 before the first clock edge | `make check-reset-x` |
| mutants | 26 of 30, 14 of 20 in control | bank 28 and 19, fabric 30 and 20, top 29 and 20 (one more proved equivalent) | sign-off |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off |
| DRC and LVS | no class beyond a stock block's | clean at every level (the top's deck on 242 of 1,209 windows); LVS by tracing metal and vias to the cells' pins | sign-off |

## Status

Not signed off at every level: `kse_bank` and `kse_fabric` are SIGNOFF PASS, `kse_top` is SIGNOFF OPEN. In the clean run of `make signoff` at commit 052ccb2, `kse_bank` and
`kse_fabric` end their whole runs with SIGNOFF PASS, and every one of the project's own checks passes
(latency, four-state reset, scan shift through every chain, flat timing, the top grid's IR drop and its sum per
rail, outlines, utilization, keep-out, channels, SLVT). `kse_top` ended with SIGNOFF FAIL on two checks:
electrical (the `test_mode` net 0.341 ns of slew against 0.32 ns, because the timing ECO's case analysis hid
it from repair) and record (its recorded figures came from the layout before the last grid change). Commit
21bd5ca mends the ECO, and the top's stage and whole run were repeated in the same clone (`runs/signoff_run.rst`):
its whole run (`signoff run signoff/kse_top.toml --record`) ends with SIGNOFF OPEN, 27 checks passing (DRC,
LVS, electrical, slack, clocks, levels and goals among them) and only ir open under its `tool:` row, with setup
+0.8 ps, hold +13.8 ps and the port-register window at 40.1 ps of 45.5 ps at FF. `make checks layout-checks` on the
mended top, in the same clone at bf3b3dd, passes every check (flat timing SS setup +0.5 ps, FF hold +9.1 ps;
top grid IR 0.81% and 0.77%, sums 1.13% and 1.08%).

The top's IR drop as sign-off models it, 1.84% and 1.89% against 1%, stays open under a `tool:` row: the
command puts each partition's power on one row of nodes through the partition's centre (`runs/top_ir.rst`). The
project's own analysis of the top's grid, with each partition's current where the partition draws it, stands
in (0.81% and 0.77%), and the top's M6 straps were made denser (2.88 um) to meet it.

RTL freeze stands at commit 9c03658, with one change after it, in commits b1c7813 and ea16172 with their reports: the core reset
synchronizer is now one three-stage synchronizer with six distribution flops behind it, all cleared by the
pin (review row K in `doc/design_review.rst`). The outlines, channels, keep-out and pins were set again from
the routed areas at the specification's utilization and frozen (specification, section Floorplan).

Closed this round: the outlines at 52% and 50% with the die-area goals met, the reset crossing, the top's
port-register window (the east-channel branch of the clock tree, with a post-CTS step that moves late port
registers to an earlier leaf), flat timing with sign-off's port reference, the own IR check of the top's grid,
better tests for the surviving mutants (or their proofs in `tests/cases/mutants`), and the hand-off views
(`make handoff`).

Open:

- `kse_top:ir` and `ir_sum` in `signoff/pending`, as above.
- The top's port-register window is met with little to spare at FF (44.3 ps of 45.5 ps, `u_config.cfg_valid[2]`
  in the clean run): the post-CTS step judges the tree's estimate against 35 ps, and the estimate read this
  branch about 10 ps early.
- The top's setup slack is +0.7 ps in the clean run and +0.8 ps after the ECO fix, and flat timing's SS setup
  +0.4 ps. The flow's partition views come from its own extraction, which reads about 8% more wire capacitance
  than sign-off's, so the top's setup is a little pessimistic there and its hold a few ps optimistic.
- No level has had a `--release` run yet, and release 1.0 is therefore not declared. A clean `make signoff
  SIGNOFF_FLAGS=--release` of both revisions is under way at the time of this commit.

## Revision 2

Revision 2 reserves the last credit of every stage-one output for a read's final k-mer. It changes only the
four stage-one routers in `kse_fabric`, because the bank's stage-two router counts no credits and so has no
last credit to keep (specification, section Revision 2). `kse_bank` is therefore the same master in both
revisions. The change is two patches in `eco/` on the frozen RTL and bench, and `make eco-rev2-kse_fabric`
brings it into the routed fabric: resynthesis, the changed cones copied into the database, new cells placed
with the others locked, incremental routing, fill, GDS and views. `make eco-rev2-kse_top` builds the
revision-2 top from the frozen top layout and the new fabric, with a timing round of its own.

On the revision-1 fabric of the clean run's inputs, the patch added 501 cells (229 of logic, 272 timing
buffers), removed 138 and moved 70 existing cells (at most 200 allowed), and eqcheck proves the patched layout
equal to the patched RTL. In the clean clone at bf3b3dd, the whole run `signoff run
signoff/kse_fabric-rev2.toml --record` ends with SIGNOFF PASS for `kse_fabric-rev2`: 27 checks pass (frozen,
equiv, DRC, LVS, slack with setup +4.9 ps and hold +9.7 ps, IR 0.30%, mutants 26 of 30 and 20 of 20, the goals
cells_moved 70 of at most 200 and the die area).

The revision-2 fabric's views made one path of the mended top miss setup by 12.5 ps (`u_bank1/rev_data[45]` to
`u_fabric/rev_data[109]`, through a hold buffer that the fabric's timing round added on that input). `make
eco-rev2-kse_top` therefore gives the top the same timing round under the same rules (commit dde9531): it sized
one buffer, added two and moved one cell. The whole run `signoff run signoff/kse_top-rev2.toml --record`, in
the clean clone at 29c72e1, ends with SIGNOFF OPEN for `kse_top-rev2`: 28 checks pass (frozen, equiv, DRC,
LVS, slack with setup +0.8 ps and hold +13.4 ps, clocks, levels, goals), and only ir is open, under the same
`tool:` row as revision 1's top (1.84% and 1.89%). Revision 2's bench passes with 11.39 k-mers a cycle (at
least 11.0), final k-mers beside a hot bank at most 2 cycles late against a bound of 4 (revision 1: 14),
coverage 100%, and mutants 27 of 30 at the top and 26 of 30 at the fabric (run record `runs/signoff_run.rst`).

`make handoff-rev2` built all 33 views of revision 2 on those layouts (working build at dde9531, whose
revision-2 netlists and DEFs equal the clone's), and `make handoff-rev1` all 33 of revision 1 at 21bd5ca.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs sign-off's design, bench, coverage and mutant checks of every level, the bank's flow through global
placement with its equivalence proof and layout checks, and the early constraint checks of every level.

`make signoff` rebuilds every level of both revisions from a clean checkout: the partitions side by side and
their views, then the top and its timing ECO while the partitions' whole sign-off runs go on, the top's whole
run while the revision-2 fabric is patched and the revision-2 top assembled, the project's own checks (`make
checks layout-checks`), and the whole runs of the two revision-2 levels. It runs outside CI. `make handoff`
writes the views that chip integration takes for both revisions (`doc/integration.rst`). `make help` lists the
other targets (model, throughput, place-LEVEL, final-LEVEL, eco-LEVEL, views-LEVEL, eco-rev2-kse_fabric,
eco-rev2-kse_top, the own checks).

Required tools: the installed `signoff` command, which is the project's sign-off; OpenROAD-flow-scripts with
OpenROAD and the ASAP7 platform; Verilator 5; Yosys; Python 3; rumur for `make model`. Synthesis, placement and
routing, simulation and equivalence run on the installed tools that `tools/README.rst` lists with their
versions and steps.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds simulation models of the two SRAM macros |
| `tb/` | self-checking top-level testbench and the fabric's partition bench |
| `model/` | reference model, throughput table and Murphi models |
| `doc/` | specification, interface, integration guide, design review table, layout pictures |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings by level, floorplan generator, hooks and scripts |
| `tools/` | make rules and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/` | the project's own layout and simulation checks |
| `signoff/` | sign-off configuration per level, with the locked limits |
| `runs/` | run table, run records and `signoff.csv`, the recorded sign-off figures |
| `eco/` | revision 2: the RTL and bench patches and the layout ECO of the fabric |
