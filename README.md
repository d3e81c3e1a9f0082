# Roadstead-KSE

The k-mer classification search engine of a sequencing-analysis accelerator. It takes reads as 2-bit bases on a
64-bit AXI4-Stream, cuts them into 16-base k-mers on sixteen lanes, routes each k-mer through a two-stage radix-4
butterfly to one of sixteen sub-banks, looks it up in a hashed table of two 256x64 SRAMs, counts hits per read and
target class in a 128x64 two-port SRAM, and sends each read's sixteen scores out on a second AXI4-Stream. Tables
load over APB. It is built in ASAP7 at 1.1 GHz as a top (`kse_top`), a fabric partition (`kse_fabric`) and four
identical bank partitions (`kse_bank`), with 48 SRAM macros.

![Routed top level: the west strip of intake and lanes, banks N0 and S0 around the fabric with the monitor keep-out, banks N1 and S1 in the east column, and the north strip with the tag tracker and result output](doc/kse_top_routed.png)

The picture is the routed top after its timing ECO (`make routed-pictures-kse_top` in the release run's
clone of commit ff8d01a): the partitions as their abstracts, the keep-out inside the fabric, reads and APB on the
west edge and scores on the north edge. `doc/kse_bank_routed.png` and `doc/kse_fabric_routed.png` show the
partitions from the same run.

## Targets and results

Every routed figure comes from one run of `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
ff8d01a with an empty build folder (run record `runs/signoff_run.rst`, section The release run), unless the
row names another run. It built every level of both revisions, ran one whole sign-off of each level with the
release bars, under which an open item fails and every figure must lie within 2% of `runs/signoff.csv`, and
the project's own checks. Where revision 2 differs, its figure follows the revision-1 figure after a slash.
A later plain `make signoff` on a clean clone of e800622 rebuilt every layout equal to these, netlist for
netlist, and gave the same figures (`runs/signoff_run.rst`, section The clean run of e800622).

| target | specification | measured (revision 1 / revision 2) | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 909 ps, OCV 5%, uncertainty 25 ps | slack at least 0 | bank +28.9 ps; fabric +26.7 / +4.9 ps; top +0.8 / +0.8 ps | sign-off |
| hold at FF, uncertainty 8 ps | slack at least 0 | bank +10.8 ps; fabric +8.9 / +9.7 ps; top +13.8 / +13.4 ps | sign-off |
| shift mode, 10 ns | slack at least 0 | met in every level's sign-off | sign-off |
| flat timing across the hierarchy, SS and FF, both modes | slack at least 0 | SS func setup +0.5 / +0.5 ps, FF hold +9.1 / +9.7 ps, shift +4,105.7 ps setup and +9.1 ps hold | `make check-flat-timing` in the release run; `make check-flat-timing-rev2` on the revision-2 runs of 29c72e1 |
| port budgets | reads 410 ps, scores 365 ps, APB 4 ns | in the SDCs; sign-off's sdc and constrained checks pass at every level | sign-off |
| port-register window at the top | within 45.5 ps of the mean | 40.1 / 40.2 ps at FF (`u_config.cfg_valid[2]`) | sign-off's clocks check |
| throughput | 11 k-mers a cycle sustained | 11.58 / 11.39 in the bench's workload, every read from a target; model 11.60 / 11.57 | sign-off's bench; `make throughput` at db31075 |
| final k-mer beside a hot bank (revision 2) | within the test's bound of 4 cycles | 14 / 2 cycles late at worst | `+test=hot_bank`; revision 1 by hand |
| latency | at most 14 cycles, intake to counter update | 12 cycles in all 16 sub-banks | `make check-latency` |
| SLVT | at most 25% of cells | 0% at every level | `make layout-checks` |
| utilization | bank 52%, fabric 50% of the core less the keep-out | bank 51.6%, fabric 49.4% (47.6% of the whole core); revision-2 fabric 48.0% of the whole core | sign-off's `utilisation_pct`; `make layout-checks` |
| die area | bank at most 20,550 um2, fabric 11,330, top 118,500 | bank 20,458, fabric 11,271, top 117,323 (both revisions) | sign-off's goals |
| channels between partitions | at most 12 um | 3.78 to 11.88 um | `make layout-checks` |
| layers | banks M1-M5, fabric M1-M6, top M7 | every level within its own (routing checks pass) | sign-off |
| static IR drop | 2% per rail, 1% per level | bank 0.32%, fabric 0.30% / 0.30%; top 0.81% VDD and 0.77% VSS by the project's own check (`make check-top-grid-ir`), which puts each partition's current where the partition draws it, and 1.84% and 1.89% as sign-off models it (open, see Status); added per rail 1.13% and 1.08% with the project's figure | sign-off; `make checks` |
| power at TT on the workload | | bank 86.7 mW, fabric 5.40 / 5.44 mW, top 361.4 / 361.3 mW with the partitions | sign-off's power |
| cells | about 116,000 | 118,321 / 118,404 logic cells over all levels (sign-off's `all_levels_cells`); synthesized: top 15,983, fabric 25,235 / 25,318, bank 19,288 | sign-off |
| ECO rule (revision 2) | at most 200 existing cells moved a level | fabric 70 moved, 501 added; top 1 moved, 2 added, 1 resized | sign-off's goals |
| scan | 1,000 flops a chain at most | shift passes through all 5, 8 and 38 chains, longest 862 flops | `make check-scan-LEVEL` |
| four-state reset | no unknown control output | 17 control ports known; every branch of the reset tree 0 before the first clock edge | `make check-reset-x` |
| mutants | 26 of 30, 14 of 20 in control | bank 28 and 19; fabric 30 and 20 / 25 and 20 at the release bars, where only the main bench counts (30 and 20 with the partition bench and its directed last-credit cases, plain run of e800622); top 29 and 20 (one more proved equivalent) / 27 and 19 (one more proved equivalent), 27 and 20 with `drain_timing` in revision 2's runs (clean run of aacbe60) | sign-off |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off |
| DRC and LVS | no class beyond a stock block's | clean at every level (the top's deck on 242 of 1,209 windows); LVS by tracing metal and vias to the cells' pins | sign-off |

## Status

Not signed off at every level. The release run (`make signoff SIGNOFF_FLAGS=--release` on a clean clone of
ff8d01a, 01:45 to 04:39 UTC) gave these verdicts, each a whole run with the release bars:

| level | verdict | failed | setup / hold (ps) | IR drop by sign-off |
|---|---|---|---|---|
| `kse_bank` (both revisions) | SIGNOFF PASS | | +28.9 / +10.8 | 0.32% |
| `kse_fabric` | SIGNOFF PASS | | +26.7 / +8.9 | 0.30% |
| `kse_top` | SIGNOFF FAIL | ir | +0.8 / +13.8 | 1.84% VDD, 1.89% VSS |
| `kse_fabric-rev2` | SIGNOFF FAIL | mutants | +4.9 / +9.7 | 0.30% |
| `kse_top-rev2` | SIGNOFF FAIL | ir, levels | +0.8 / +13.4 | 1.84% VDD, 1.89% VSS |

Every one of the project's own checks passed in the same run (latency 12 cycles, four-state reset, scan shift
through all 5, 8 and 38 chains, flat timing SS setup +0.5 ps and FF hold +9.1 ps, the top grid's IR drop 0.81%
and 0.77% with sums per rail of 1.13% and 1.08%, outlines, utilization, keep-out, pins, channels, SLVT). Every
other check of every level passed, DRC, LVS, equivalence, the frozen tables, crossings, gatesim, clocks,
electrical and record among them; the table names every check that failed. The layouts of revision 1 equal,
netlist for netlist, those of the earlier clean run at 052ccb2 with the top's ECO of 21bd5ca, and the
revision-2 layouts those of 29c72e1.

The latest clean run is a plain `make signoff` of aacbe60 (16:55 to 18:39 UTC on 2026-12-22, run record
`runs/signoff_run.rst`, section The clean run of aacbe60). It rebuilt every level from an empty build folder
and gave the same figures as the release run: `kse_bank`, `kse_fabric` and `kse_fabric-rev2` give SIGNOFF
PASS, and `kse_top` and `kse_top-rev2` SIGNOFF OPEN with only ir open under its `tool:` rows. Every own check
passed there too. The plain runs of e800622 and, on a new machine, 5a43cdf gave the same verdicts, and the
layouts of 5a43cdf and aacbe60 have the same netlists. In the clone of 5a43cdf, `make handoff` built every view
of both revisions again (section The clean run of 5a43cdf).

What fails, and why:

- `kse_top` and `kse_top-rev2`, ir: sign-off reads 1.84% on VDD and 1.89% on VSS against the top's 1%. It
  puts each partition's whole power on one row of nodes through the partition's centre (`runs/top_ir.rst`).
  The project's own analysis of the top's grid, with each partition's current where the partition draws it,
  gives 0.81% and 0.77% (`make check-top-grid-ir`), and that stands in under the `tool:` rows `kse_top*:ir`
  and `ir_sum` in `signoff/pending`. In a plain run these rows leave the top SIGNOFF OPEN (runs of 21bd5ca,
  29c72e1, e800622, 5a43cdf and aacbe60); at a release an open item fails. Tried again with signoff 1.6d,
  last in the clean runs of 5a43cdf and aacbe60: the same figures, and still one node a partition at its
  centre.
- `kse_fabric-rev2`, mutants: at a release only the main bench counts, and it catches 25 of the 30 mutants
  drawn (83.3% against 85%). All five survivors lie in the update of `final_pending` in
  `kse_router_input.sv`, each at one input of one router, and a wrong bit costs a read's result at most one
  cycle at the top's ports, which is all the engine bench sees. Since e800622 the fabric's partition bench
  drives those cases at the fabric's own ports (`+last_credit`) and catches all five, so the plain runs of
  e800622, 5a43cdf and aacbe60 pass with 30 of 30 and 20 of 20. That bench is an extra bench, which a
  release does not count (`runs/signoff_run.rst`, section The revision-2 fabric's survivors). Binding the last-credit
  assertion into the engine bench caught one more (26 of 30), but a bench may not reach inside `dut`, and
  sign-off's design check fails it, so it was taken out again (section The clean run of 5a43cdf).
- `kse_top-rev2`, levels: it needs the revision-2 fabric's run to say PASS, and that run failed on mutants
  at the release bars as above. In the plain run of e800622 levels passes. Every other check of the
  revision-2 top, ir aside, passes.

## Release 1.0

Release 1.0 is commit ff8d01a. Its clean `make signoff SIGNOFF_FLAGS=--release` gives the figures of the
targets table and the verdicts above: `kse_bank` and `kse_fabric` pass the release bars, and the other three
levels fail them for the reasons listed: sign-off's model of the top's IR drop, which the project's own
check answers, and the main bench's reach into revision 2's `final_pending` logic. No check found a timing,
layout or function failure in either revision. Commits after ff8d01a change documents, run records, the
pictures (made from that run's layouts), make's help text and the target `check-flat-timing-rev2`, and
e800622 adds the directed last-credit cases to revision 2's partition bench (`eco/rev2-bench.patch` and one
run of the extra bench in `signoff/kse_fabric-rev2.toml`), and 01caf49 adds the revision-2 levels to `make
ci`. No design, flow or main-bench input of revision 1 changed (f3eca61 changed revision 2's main bench and
5a43cdf restored it), and aacbe60 adds `drain_timing` to revision 2's engine bench. Each bench patch makes
make rebuild the revision-2 layouts, and they came out equal. The hand-off views of both revisions were built from that run's layouts (`make handoff-rev1` and
`make handoff-rev2` in its clone; 33 views each, every SPEF net with its connections).

Closed: the outlines at the specification's utilization with the die-area goals met; the reset crossing;
the top's port-register window (40.1 ps of 45.5 ps at FF); flat timing with sign-off's port reference, in
both revisions; the own IR check of the top's grid; the surviving mutants of revision 1 (better tests, or
proofs in `tests/cases/mutants`); revision 2 as an ECO on the frozen layouts of the fabric and the top, each
within the 200-cell rule, with frozen and equiv passing; the hand-off views of both revisions.

Open:

- The top's IR drop as sign-off models it (above), under its `tool:` rows.
- The revision-2 fabric's mutants at the release bars (above): the tests that catch the five survivors
  drive the fabric's own ports, and only the partition bench does that. The main bench of every level is the
  engine bench, which may not reach inside `dut`.
- Thin margins: the top's setup is +0.8 ps (`u_intake.unit_first` to `u_intake.unit_window[29]`), flat
  SS setup +0.5 ps, and the port-register window 40.1 ps of 45.5 ps at FF. The revision-1 top's timing ECO
  does not apply the flow's list of cells not to use, and put 6,104 HB delay cells into the top, some as slew
  buffers on long wires (`runs/signoff_run.rst`); that layout is left as it was built. The revision-2 fabric's
  timing round, at a hold margin of 0, padded 356 narrow hold endpoints with 104 buffers, one of which cost
  the top 34 ps on a port path that the top's own round then mended.

## Revision 2

Revision 2 reserves the last credit of every stage-one output for a read's final k-mer. It changes only the
four stage-one routers in `kse_fabric`, because the bank's stage-two router counts no credits and so has no
last credit to keep (specification, section Revision 2). `kse_bank` is therefore the same master in both
revisions. The change is two patches in `eco/` on the frozen RTL and bench, and `make eco-rev2-kse_fabric`
brings it into the routed fabric: resynthesis, the changed cones copied into the database, new cells placed
with the others locked, incremental routing, fill, GDS and views. The equivalence checker proves the patched
layout equal to the patched RTL. The patch adds 501 cells (229 of logic, 272 timing buffers), removes 138 and moves 70
existing cells of at most 200.

The revision-2 fabric's views made one path of the revision-1 top miss setup by 12.5 ps (`u_bank1/rev_data[45]`
to `u_fabric/rev_data[109]`, through a hold buffer that the fabric's timing round added on that input), so `make
eco-rev2-kse_top` gives the top the same timing round under the same rules: it sizes one buffer, adds two and
moves one cell. Both revision-2 levels keep their [frozen] tables against revision 1's layouts (clock tree,
placement with the moved cells listed, pins, outline; logic at the top). Revision 2's bench passes with 11.39
k-mers a cycle (at least 11.0) and final k-mers beside a hot bank at most 2 cycles late against a bound of 4
(revision 1: 14). The run records are in `runs/signoff_run.rst`.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs sign-off's design, bench, coverage and mutant checks of every level of both revisions, the bank's flow
through global placement with its equivalence proof and layout checks, and the early constraint checks of every
level.

`make signoff` rebuilds every level of both revisions from a clean checkout: the partitions side by side and
their views, then the top and its timing ECO while the partitions' whole sign-off runs go on, the top's whole
run while the revision-2 fabric is patched and the revision-2 top assembled, the project's own checks (`make
checks layout-checks`), and the whole runs of the two revision-2 levels. It runs outside CI, and took 2 h 54 min
in the release run. `make signoff SIGNOFF_FLAGS=--release` gives every whole run the release bars. `make
check-flat-timing-rev2` times revision 2 flat from its whole runs. `make handoff`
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
