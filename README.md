# Roadstead-KSE

The k-mer classification search engine of a sequencing-analysis accelerator. It takes reads as 2-bit bases on a
64-bit AXI4-Stream, cuts them into 16-base k-mers on sixteen lanes, routes each k-mer through a two-stage radix-4
butterfly to one of sixteen sub-banks, looks it up in a hashed table of two 256x64 SRAMs, counts hits per read and
target class in a 128x64 two-port SRAM, and sends each read's sixteen scores out on a second AXI4-Stream. Tables
load over APB. It is built in ASAP7 at 1.1 GHz as a top (`kse_top`), a fabric partition (`kse_fabric`) and four
identical bank partitions (`kse_bank`), with 48 SRAM macros.

![Routed top level: the west strip of intake and lanes, banks N0 and S0 around the fabric with the monitor keep-out, banks N1 and S1 in the east column, and the north strip with the tag tracker and result output](doc/kse_top_routed.png)

The picture is the routed top after its timing ECO (`make routed-pictures-kse_top` in the clone of the
release run of release 1.3, commit 79b2415): the partitions as their abstracts, the keep-out inside the fabric,
reads and APB on the west edge and scores on the north edge. `doc/kse_bank_routed.png` and
`doc/kse_fabric_routed.png` show the partitions from the same run.

## Targets and results

Every routed figure comes from one run of `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
79b2415 with an empty build folder and an empty home (run record `runs/signoff_run.rst`, section The release run
of release 1.3), unless the row names another run. It built every level of both revisions, ran one whole
sign-off of each level with the release bars, under which an open item fails and every figure must lie within
2% of `runs/signoff.csv`, and the project's own checks. Where revision 2 differs, its figure follows the
revision-1 figure after a slash. Figures marked *estimate* rest on the SRAMs' typical-only Liberty, which every
corner reads with a 10% derate (`doc/integration.rst`, section Corners and estimates): the banks' slack at the
SRAM pins, and every power and IR figure.

| target | specification | measured (revision 1 / revision 2) | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 909 ps, OCV 5%, uncertainty 25 ps | slack at least 0 | bank +22.0 ps (paths at the SRAM pins: *estimate*); fabric +15.7 / +8.2 ps; top +29.6 / +28.5 ps | sign-off |
| hold at FF, uncertainty 8 ps | slack at least 0 | bank +10.4 ps (SRAM pins: *estimate*); fabric +3.5 / +8.6 ps; top +5.2 / +5.2 ps | sign-off |
| shift mode, 10 ns | slack at least 0 | met in every level's sign-off | sign-off |
| flat timing across the hierarchy, SS and FF, both modes | slack at least 0 | SS func setup +20.1 ps, FF hold +5.3 ps, shift +4,089.0 ps setup and +5.3 ps hold (revision 1) | `make check-flat-timing` in the release run |
| port budgets | reads 410 ps, scores 365 ps, APB 4 ns | in the SDCs; sign-off's sdc and constrained checks pass at every level | sign-off |
| port-register window at the top | within 45.5 ps of the mean | 15.9 ps at SS, 17.2 ps at TT, 21.0 ps at FF (`clk`, functional mode) | sign-off's clocks check |
| throughput | 11 k-mers a cycle sustained | 11.25 / 11.24 in the bench's workload over reads 800 to 2,800 of 3,000, with 31.75 reads in flight on average, every read from a target; model 11.60 / 11.57 | sign-off's bench; `make throughput` at db31075 |
| short reads | four result beats a read, so one read every 4 cycles | 4.00 cycles a read for reads that miss or hold no k-mer, 4.46 for 16-base reads that hit, in both revisions | the bench's `latency` run |
| final k-mer beside a hot bank (revision 2) | within the test's bound of 4 cycles | 14 / 2 cycles late at worst | `+test=hot_bank`; revision 1 by hand |
| latency | at most 14 cycles, intake to counter update | 12 cycles in all 16 sub-banks | `make check-latency` |
| APB accesses under a reset pin | each access ends once, pready only in an access phase, an error ends with no effect, a normal end with its effect or value | 8 sweeps of 30,001 trials, 2 ps steps, no failure | `make check-apb-reset` |
| SLVT | at most 25% of cells | 0% at every level | `make layout-checks` |
| cells of the flow's don't-use list | none added by a layout step | none at any level of either revision | `make layout-checks`, `make layout-checks-rev2` |
| spare cells | clusters beside each unit, within utilization, inputs tied, outputs open | bank 13 clusters, 195 cells, 20.85 um2; fabric 24, 360 cells, 38.49 um2; top 23, 345 cells, 36.89 um2; in place and unconnected at every level of both revisions | `make layout-checks`, `make layout-checks-rev2` (`scripts/check_spares.py`) |
| utilization | bank 52%, fabric 50% of the core less the keep-out | bank 51.7%, fabric 49.1% / 49.5% (47.3% / 47.7% of the whole core), spares included | `make layout-checks`, `make layout-checks-rev2` |
| die area | bank at most 20,550 um2, fabric 11,330, top 118,500 | bank 20,458, fabric 11,271, top 117,323 (both revisions) | sign-off's goals |
| channels between partitions | at most 12 um | 3.78 to 11.88 um | `make layout-checks` |
| layers | banks M1-M5, fabric M1-M6, top M7 | every level within its own (routing checks pass) | sign-off |
| static IR drop | 2% per rail, 1% per level | *estimates*: bank 0.35%, fabric 0.24% / 0.24%; top 0.81% VDD and 0.77% VSS by the project's own check (`make check-top-grid-ir`), which puts each partition's current where the partition draws it, and 1.87% and 1.93% as sign-off models it (open, see Status); added per rail 1.16% and 1.08% with the project's figure | sign-off; `make checks` |
| power at TT | | *estimates*: bank 88.4 mW on the engine bench's workload; fabric 12.22 / 12.20 mW on its partition bench's `seed=1` run; top 376.4 / 376.1 mW with the partitions | sign-off's power |
| cells | about 116,000 | 118,588 / 118,671 logic cells over all levels (sign-off's `all_levels_cells`, no spare counted), and 1,485 spare cells (195 in each bank, 360 in the fabric, 345 at the top); placed, spares included: top 20,039, fabric 33,169 / 33,488, bank 24,306 | sign-off; `make layout-checks` |
| the routed repairs | the last violations only | top: 255 cells added (156 slew buffers, 76 wire repeaters, 21 hold buffers, 2 on long wires), 50 resized; bank: 1 resized | `scripts/eco_cells.py` on the working build's layouts, which equal the release run's netlist for netlist |
| ECO rule (revision 2) | at most 200 existing cells moved a level | fabric 81 moved, 453 added, 134 removed, 1,711 resized; top 0 moved, 0 added (its timing round changed no cell) | sign-off's frozen check and goals; at the top `scripts/check_same_layout.py` (`make layout-checks-rev2`), since sign-off's frozen check stops there (see Status) |
| scan | 1,000 flops a chain at most | shift passes through all 5, 8 and 38 chains, longest 862 flops; the spare flops stand outside them | `make check-scan-LEVEL` |
| four-state reset | no unknown control output | 17 control ports known; every branch of the reset tree 0 before the first clock edge | `make check-reset-x` |
| mutants | 26 of 30, 14 of 20 in control | bank 28 and 19; fabric 30 and 20 / 30 and 20, by its partition bench alone; top 28 and 20 / 26 and 20 (survivors in Status) | sign-off, release bars (the main bench only) |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off |
| DRC and LVS | no class beyond a stock block's | clean at every level (the top's deck on sampled windows); LVS by tracing metal and vias to the cells' pins | sign-off |

## Status

Not signed off at every level. The release run of release 1.3 (`make signoff SIGNOFF_FLAGS=--release` on a
clean clone of 79b2415, 22:34 on 2026-12-23 to 00:12 UTC on 2026-12-24) gave these verdicts, each a whole run with the release bars:

| level | verdict | failed | setup / hold (ps) | IR drop by sign-off (*estimate*) |
|---|---|---|---|---|
| `kse_bank` (both revisions) | SIGNOFF PASS | | +22.0 / +10.4 | 0.35% |
| `kse_fabric` | SIGNOFF PASS | | +15.7 / +3.5 | 0.24% |
| `kse_top` | SIGNOFF FAIL | ir (`tool:` row) | +29.6 / +5.2 | 1.87% VDD, 1.93% VSS |
| `kse_fabric-rev2` | SIGNOFF PASS | | +8.2 / +8.6 | 0.24% |
| `kse_top-rev2` | SIGNOFF FAIL | ir, frozen, goals (`tool:` rows) | +28.5 / +5.2 | 1.87% VDD, 1.93% VSS |

Every other check of every level passed, DRC, LVS, equivalence, crossings, gatesim, clocks, electrical,
mutants, levels and record among them, and the revision-2 fabric passed its frozen check and ECO goals. The
layouts equal, netlist for netlist, those of the record run in the working build, and the fabric's of both
revisions equal release 1.2's. All of the project's own checks passed: latency 12 cycles, four-state reset,
scan shift through all 5, 8 and 38 chains, flat timing SS setup +20.1 ps and FF hold +5.3 ps, the top grid's
IR drop 0.814% and 0.770% with sums per rail of 1.164% and 1.077%, the APB reset sweeps (8 of 30,001 trials
each, no failure), outlines, utilization (bank 51.7%, fabric 49.1% and 49.5% of its core less the keep-out),
keep-outs, pins, channels, SLVT, the don't-use and spare-cell checks at every level of both revisions, the
same-layout check of the revision-2 top, and each bad case, which failed as it must.

What fails, and why:

- `kse_top` and `kse_top-rev2`, ir: sign-off reads 1.87% on VDD and 1.93% on VSS against the top's 1%. It
  puts each partition's whole power on one row of nodes through the partition's centre (`runs/top_ir.rst`).
  The project's own analysis of the top's grid, with each partition's current where the partition draws it,
  gives 0.81% and 0.77% (`make check-top-grid-ir`), and that stands in under the `tool:` rows `kse_top*:ir`
  and `ir_sum` in `signoff/pending`. At a release an open item fails. Tried again with signoff 1.6d in this
  release's record run: the same model, and the figures rose with the power of the longer workload window.
- `kse_top-rev2`, frozen and goals: the revision-2 top's timing round read +27.1 ps at SS and repaired nothing,
  so its DEF equals revision 1's byte for byte, and sign-off stops with "frozen.start is the final layout
  itself" and measures no `cells_moved` or `cells_added` for the goals. `scripts/check_same_layout.py` stands
  in (`make layout-checks-rev2`): die, pins, components and nets of the two DEFs are equal. These are the
  `tool:` rows `kse_top-rev2:frozen` and `kse_top-rev2:goals`, as in release 1.1.

## Release 1.3

Release 1.3 is commit 79b2415. From release 1.2 it changes:

- The bank's result join uses a returned reverse credit in the cycle after it arrives, so each of its four
  credits is away four cycles, not five. Reads that miss or hold no k-mer leave one every 4.00 cycles, against
  5.00 before, and 16-base reads that each hit a counter word one every 4.46 (specification, section
  Throughput; `runs/result_rate.rst`). The engine bench's `latency` run fails unless reads that miss or hold no
  k-mer leave one every 4 cycles.
- The APB side takes the core's reset state through one more `pclk` flop that the `rst_n` pin does not clear,
  and every flop that decides the end of an access reads that flop. `presetn` sets the acknowledge
  synchronizer instead of clearing it, the held request no longer has a reset pin in its load enable, and the
  core's held response has no reset, so an answered read still returns its value when a core reset begins.
  `make check-apb-reset` drops either pin in 2 ps steps across reads and writes on the crossing's gate netlist
  with the SS corner's delays, and its bad case, release 1.2's design, fails it (`runs/apb_reset.rst`).
- The workload run measures the sustained rate over reads 800 to 2,800 of 3,000, once all 32 tags are in use,
  in place of reads 72 to 288 of 360, where the tags in use were still climbing (`runs/throughput.rst`).
- The interface and the specification state what the engine does with a short beat that is not a read's last,
  how long a clear keeps `STATUS.busy`, how a core reset meets an access already answered, stopping `pclk`, an
  access that starts during an APB reset, the unused bits of a way, which final k-mers the revision-2 bound
  covers, and what the throughput goal is measured on.
- The bank and both revisions of the top were laid out again by the flow from the new RTL, not patched. No ECO
  or metal-change script was retired by it: the routed timing repair and revision 2's patch are the same and
  run in the build.

Open in release 1.3:

- The top's IR drop as sign-off models it, and the revision-2 top's frozen check and ECO goals, under their
  `tool:` rows (Status).
- Thin margins: hold in the fabric +3.5 ps at FF, at the top +5.2 ps, in the flat run +5.3 ps.
- The sustained rate is 11.25 and 11.24 k-mers a cycle, 0.25 above the goal. With 32 reads in flight the
  intake waits for a tag in about a third of the window's cycles (`runs/throughput.rst`).
- The `presetn` part of the crossing's mend rests on reading the RTL: the APB-reset sweeps pass on release
  1.2's design too, so no test shows the fault it removes (`runs/apb_reset.rst`).
- A new surviving mutant at both tops: `u_apb.u_core_state_sync.first_stage` never reset. It only delays the
  end of an access that meets a core reset by one `pclk` cycle, which the interface leaves free, so no test of
  the specification can kill it. Revision 2's top is at 26 of 30, the release bar exactly.
- The top's routed repair added 255 cells, 156 of them slew buffers.
- No metal-only change has been made with the spares yet.

## Release 1.2

Release 1.2 is commit 98eebc6. From release 1.1 it changes:

- Every level holds spare cells for a metal-only change (specification, section ECO provisions): clusters of
  two buffers, two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, an AO22 and a scan flop, all
  RVT, with two ties of their own; 13 in each bank beside each sub-bank's lookup and counter logic and the
  stage-two router, 24 in the fabric beside each stage-one router's allocator and input buffers, and 23 at
  the top beside the intake, lanes, APB side, configuration, tag tracker and result unit. A step after global
  placement puts them in by query (`flow/hooks/spares.tcl`); inputs are tied, outputs open, gates dont_touch
  from the start and flops from the step after the clock tree, whose leaves they are on. The flops stand
  outside the scan chains.
- `make layout-checks` and `make layout-checks-rev2` hold each level's final layout to the plan
  (`scripts/check_spares.py`), and `make check-spares-case`, which `make ci` runs, sees the check fail on every
  item of a bad case (`tests/cases/spares`).
- The top's routed repair aims 25 ps above setup: its session read the paths from `m_axis_tready` into
  `u_result` 23 ps better than a fresh reading of the same layout, and sign-off read -11.8 ps on the first
  top with spares (`runs/spares.rst`).
- Revision 2's patch leaves the spares out of its model and uses none of them. Its timing round at the top now
  runs, changes no cell, and leaves a DEF that differs from revision 1's in the order of pins only, so
  sign-off's frozen check measures the revision-2 top and passes; the `tool:` rows on its frozen check and ECO
  goals are gone, and the same-layout stand-in is no longer run.
- `make layout-checks-rev2` also holds the revision-2 fabric to its floorplan, utilization and scan targets.

Open in release 1.2:

- The top's IR drop as sign-off models it, under its `tool:` rows (above).
- Thin margins: hold in the fabric +3.5 ps at FF, at the top +5.2 ps, in the flat run +5.3 ps; the
  port-register window is 38.7 ps of 45.5 ps at SS.
- The top's routed repair added 340 cells, 252 of them slew buffers, against 139 in release 1.1.
- The top's clock tree follows the partitions' clock paths closely (`runs/bank_area.rst`).
- Slew on the nets that cross a bank: sign-off reads their far pins up to a fifth slower than the repairs,
  through the vias of the router's steps between M6 and M7; placement keeps 30% in hand for them.
- No metal-only change has been made with the spares yet; the plan's mix is chosen from the fixes this design
  has needed, not tried on one.

## Release 1.1

Release 1.1 is commit 97cbdfb. It was first declared at 0c82f95, whose release run left the bank's utilization
at 52.1% against 52% and two mutants of the revision-1 fabric alive; the second release run closes both. From
release 1.0 it changes:

- The fabric's main bench, in both revisions, is its partition bench (specification, section Verification,
  Benches of each level). The engine bench caught 25 of the revision-2 fabric's 30 mutants, where a release
  needs 26. The partition bench now also checks at the ports that each stage-one router grants a maximal
  matching, sends a lone flit on every input and output after reset, and counts the flits each output sends
  on its credits alone, before and after a reset; it catches 30 of 30 and 20 of 20 in both revisions. The
  fabric's power comes from the partition bench's `seed=1` run, which drives the fabric at full rate: 11.88
  mW, against 5.40 mW on the engine bench's workload.
- The flow's don't-use list holds at every layout step: from the floorplan on (`tools/pnr_settings.tcl`;
  the stock floorplan step's repair had put 893 and 903 barred cells into the bank and the fabric) and in the
  routed repairs. `make layout-checks` checks each level's final layout against it.
- The top's routed repair (`tools/eco_timing.tcl`) adds 139 cells, against 5,391 in release 1.0, of which
  5,020 were delay cells on shift paths that needed none. Its hold margin came from the difference between
  the repair's extraction, which gives vias no resistance, and sign-off's, which gives each cut the
  platform's value; the margin (6 ps) now covers that difference on the endpoints that the repair can reach,
  and ends that meet it get no padding (`make triage-kse_top` measures it). Nets that cross a bank are
  buffered for slew at placement, with 30% in hand, where the strips and channels still have rows
  (`runs/top_eco.rst`).
- The bank's setup repair on global routes changes only the cells of failing paths, and the bank takes the
  same routed repair as the top, which adds two hold buffers. Its cells went from 3,677 to 3,603 um2, 51.7%
  of its core, with its placement and clock tree unchanged (`runs/bank_area.rst`).
- The step after the top's clock tree that moves port registers nearer the mean arrival names its nets apart
  from its buffers, which sign-off's netlist reader needs, and may hang a group on the tree net itself. The
  65 output registers behind `u_result`'s clock gate go from 36.4 to 20.5 ps off the mean on this layout.
- The top's worst setup path went from +0.8 ps to +9.9 ps and flat SS setup from +0.5 ps to +9.7 ps. The
  old worst path, `u_intake.unit_first` to `u_intake.unit_window[29]`, carried four delay cells (225 ps) of
  the old hold repair. Hold at the top went from +13.8 ps to +5.1 ps, the margin that the repair now aims
  for less the extraction difference.
- Revision 2 follows: the revision-2 fabric's ECO moves 78 cells of the new fabric (within 200), and its
  frozen except list is generated from the two layouts (`eco/rev2_except.py`, `make rev2-except`).
- `README.md` and `scripts/port_arrivals.tcl` name no installed tool outside `tools/`.

Open in release 1.1:

- The top's IR drop as sign-off models it, under its `tool:` rows, and the revision-2 top's frozen and goals
  rows (above).
- Thin margins: hold at the top +5.1 ps at FF, in the flat run too; the routed repair reads hold up to 4.7 ps
  better than sign-off on shift paths, and the extraction difference cannot be mended in the layout tool. The
  port-register window is 37.5 ps of 45.5 ps at FF.
- The top's clock tree follows the partitions' clock paths closely: a bank whose tree came out 32 ps
  shorter moved the top's port registers out of their window (`runs/bank_area.rst`).
- Slew on the nets that cross a bank: sign-off reads their far pins up to a fifth slower than the repairs,
  through the vias of the router's steps between M6 and M7; placement now keeps 30% in hand for them.

## Release 1.0

Release 1.0 is commit ff8d01a. Its clean `make signoff SIGNOFF_FLAGS=--release` (01:45 to 04:39 UTC on
2026-12-21) gave `kse_bank` and `kse_fabric` SIGNOFF PASS at the release bars; `kse_top` and `kse_top-rev2`
failed on the top's IR drop as sign-off models it, `kse_fabric-rev2` on its mutants (25 of 30 by the engine
bench), and `kse_top-rev2` on levels for that reason. Its figures are in `runs/signoff_run.rst` (section The
release run) and in git history of this file. The later plain clean runs of e800622, 5a43cdf and aacbe60 gave
the same layouts and figures.

## Revision 2

Revision 2 reserves the last credit of every stage-one output for a read's final k-mer. It changes only the
four stage-one routers in `kse_fabric`, because the bank's stage-two router counts no credits and so has no
last credit to keep (specification, section Revision 2). `kse_bank` is therefore the same master in both
revisions. The change is two patches in `eco/` on the frozen RTL and bench, and `make eco-rev2-kse_fabric`
brings it into the routed fabric: resynthesis, the changed cones copied into the database, new cells placed
with the others locked, incremental routing, fill, GDS and views. The equivalence checker proves the patched
layout equal to the patched RTL. On release 1.2's fabric the patch and its timing round add 453 cells, remove
134, resize 1,711 and move 81 existing cells of at most 200 (sign-off's frozen figures in the record run). The
patch leaves the fabric's spare cells out of its model and uses none of them.

`make eco-rev2-kse_top` puts the revision-2 fabric into the revision-1 top and gives the top the same timing
round under the same rules. On release 1.0's layouts it sized one buffer, added two and moved one cell, since
the new fabric's views made one path miss setup by 12.5 ps; on release 1.1's layouts it found nothing to
repair. On release 1.2's layouts it changed no cell and only the order of pins within some nets differed. On
release 1.3's layouts it read +27.1 ps at SS and found nothing to repair, so the top's DEF equals revision 1's,
and sign-off reads +28.5 ps. Both revision-2 levels keep their [frozen] tables against revision 1's layouts
(clock tree, placement with the moved cells listed, pins, outline; logic at the top). The fabric passes its
frozen check; at the top sign-off's check stops on the equal DEF, and the same-layout check stands in (Status).
Revision 2's bench passes with 11.24 k-mers a cycle (at least 11.0) and final k-mers for another sub-bank of a
hot bank at most 2 cycles late against a bound of 4 (revision 1: 14). The run records are in
`runs/signoff_run.rst`.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs sign-off's design, bench, coverage and mutant checks of every level of both revisions, the bank's flow
through global placement with its equivalence proof and layout checks, the early constraint checks of every
level, the don't-use, spare-cell and APB reset checks on their bad cases, and the APB reset sweeps in 100 ps
steps (`make checks` runs them in 2 ps steps).

`make signoff` rebuilds every level of both revisions from a clean checkout: the partitions side by side and
their views, then the top and its timing ECO while the partitions' whole sign-off runs go on, the top's whole
run while the revision-2 fabric is patched and the revision-2 top assembled, the project's own checks (`make
checks layout-checks`), the whole runs of the two revision-2 levels, and `make layout-checks-rev2`. It runs
outside CI, and took 1 h 38 min in the release run of release 1.3. `make signoff SIGNOFF_FLAGS=--release` gives
every whole run the release bars. `make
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
