# Roadstead-KSE

The k-mer classification search engine of a sequencing-analysis accelerator. It takes reads as 2-bit bases on a
64-bit AXI4-Stream, cuts them into 16-base k-mers on sixteen lanes, routes each k-mer through a two-stage radix-4
butterfly to one of sixteen sub-banks, looks it up in a hashed table of two 256x64 SRAMs, counts hits per read and
target class in a 128x64 two-port SRAM, and sends each read's sixteen scores out on a second AXI4-Stream. Tables
load over APB. It is built in ASAP7 at 1.1 GHz as a top (`kse_top`), a fabric partition (`kse_fabric`) and four
identical bank partitions (`kse_bank`), with 48 SRAM macros.

![Routed top level: the west strip of intake and lanes, banks N0 and S0 around the fabric with the monitor keep-out, banks N1 and S1 in the east column, and the north strip with the tag tracker and result output](doc/kse_top_routed.png)

The picture is the routed top after its timing ECO (`make routed-pictures-kse_top`, commit 0aec2fc): the
partitions as their abstracts, the keep-out inside the fabric, reads and APB on the west edge and scores on the
north edge.

## Targets and results

The layouts were built by the flow at commit 0aec2fc (the top with its timing ECO), and every routed figure
comes from the whole sign-off run of that level with the configuration at commit 1d5121b (`signoff run
signoff/LEVEL.toml --record`, as `make signoff` runs it), unless the row names another run. Placement figures
are at SS with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 909 ps, OCV 5%, uncertainty 25 ps | slack at least 0 | bank +38.9 ps, fabric +24.6 ps, top +5.2 ps | sign-off |
| hold at FF, uncertainty 8 ps | slack at least 0 | bank +9.8 ps, fabric +3.4 ps, top +8.7 ps | sign-off |
| shift mode, 10 ns | slack at least 0 | met in every level's sign-off; placed bank +4,583.7 ps, fabric +4,313.1 ps, top +4,282.8 ps | sign-off; `make place-LEVEL` reports on the placements of 0aec2fc |
| placed setup at SS, func mode, every level | at least -45 ps | bank -14.7 ps, fabric -15.3 ps, top +74.0 ps | `make place-LEVEL` reports on the placements of 0aec2fc |
| flat timing across the hierarchy, SS and FF, both modes | slack at least 0 | fails on top ports only: SS setup -32.1 ps, FF hold -15.2 ps, because a flat read counts port budgets from the mean clock arrival over every level's registers; between registers +16.0 ps setup and +6.9 ps hold | `make check-flat-timing` on the sign-off runs |
| port budgets | reads 410 ps, scores 365 ps, APB 4 ns | in the SDCs; sign-off's sdc and constrained checks pass at every level | sign-off |
| throughput | 11 k-mers a cycle sustained | 11.54 in the bench's workload, every read from a target; model 11.60 (revision 1) and 11.57 (revision 2) | `make bench` at 653c0b6; `runs/throughput.rst`; `make throughput` at db31075 |
| latency | at most 14 cycles, intake to counter update | 12 cycles in all 16 sub-banks | `make check-latency` at 0aec2fc |
| SLVT | at most 25% of cells | 0% at every level | `make layout-checks` at 0aec2fc |
| utilization | bank 52%, fabric 50% | bank 49.0%, fabric 47.8% | `make layout-checks` at 0aec2fc |
| channels between partitions | at most 12 um | 3.68 to 11.88 um | `make layout-checks` at 0aec2fc |
| layers | banks M1-M5, fabric M1-M6, top M7 | every level within its own (routing checks pass) | sign-off |
| static IR drop | 2% per rail, 1% per level | bank 0.43%, fabric 0.24%, top 2.34% VDD and 2.49% VSS as sign-off models the partitions' power (open, see Status); added per rail 2.77% and 2.85% | sign-off; `make check-ir-sum` |
| cells | about 116,000 | 118,386 synthesized (top 16,048, fabric 25,235, bank 19,288) | sign-off's `synth_cells` and `all_levels_cells` |
| placed and routed cells | | placed: bank 21,245, fabric 29,435, top 18,343; routed: bank 24,682, fabric 34,520, top 23,985 | `make place-LEVEL` reports at 0aec2fc; sign-off's `placed_cells` |
| scan | 1,000 flops a chain at most | shift passes through all 5, 8 and 38 chains, longest 862 | `make check-scan-LEVEL` at 0aec2fc |
| four-state reset | no unknown control output | 17 control ports known | `make check-reset-x` at 0aec2fc |
| mutants | 26 of 30, 14 of 20 in control | bank 27 and 19, fabric 30 and 20, top 29 and 19 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off |
| DRC and LVS | no class beyond a stock block's | clean at every level (the top's deck on 256 of 1,280 windows) | sign-off |

## Status

Not signed off. The bank and the fabric each end their whole sign-off run with SIGNOFF PASS. The top's whole
run ends with SIGNOFF OPEN: 26 checks pass (DRC, LVS, slack, electrical, levels and the throughput goal among
them), and crossings, ir and clocks fail only on the items that `signoff/pending` lists. Two of the project's
own checks fail (below).

RTL freeze is declared at commit 9c03658, the last RTL change, with the partition outlines, pins and die
outline frozen. Each level's outline (`die_area_um2` in sign-off) and the utilization of its core (cells, taps and macros):

| level | outline | die_area_um2 | utilization |
|---|---|---|---|
| `kse_bank` | 179.280 x 120.960 um | 21,686 | 49.0% |
| `kse_fabric` | 179.280 x 63.180 um | 11,327 | 47.8% |
| `kse_top` | 390.960 x 313.740 um | 122,660 | 83.5% with the partitions as macros |

After freeze an RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, interface and review table in `doc/`; the reference model, its throughput table
and the Murphi models; the full RTL at buffer depth 6; the self-checking bench with its workload figure and
the fabric's partition bench; mutants and coverage at every level; constraints by level and mode; every level
routed to GDS with scan, clock trees and the top assembled from the partitions' GDS and abstracts; the
partitions' views from their routed databases, one session a corner; the top's timing ECO as a scripted stage;
the project's own checks (flat timing, scan shift at every level, four-state reset, latency, utilization,
channels, SLVT, IR drop added per rail), each seen to fail on a bad input.

Open:

- The top is not signed off. Its whole run fails on the items in `signoff/pending`: the six copies of the
  core reset synchronizer's third stage (crossings), port skew of two configuration registers at FF (49.0 ps
  against 45.5 ps), and its IR drop (2.34% and 2.49% against 1%), where the check puts each partition's power
  on one line through the partition's centre. No own check of the top's grid with the partitions' current
  spread over their supply pins stands in for that yet.
- The project's flat timing fails on top ports only, since a flat read counts port budgets from the mean
  clock arrival over every level's registers; the IR drop added per rail fails with the top's figure above.
- The layouts were built at 0aec2fc. The scan hook's supply connection (3dd83da) came after them and was run
  only through the bank's global placement in CI, where it passes; the routed layouts were not rebuilt with
  it. `make signoff` has not yet run end to end in one go: its stages were run one at a time, the partitions
  in a second checkout of the same commit.
- Revision 2 (the last-credit reservation) exists only in the model, and its trial ECO on a routed database
  is not done.
- Mutants that survive in every run (listed by sign-off's mutants check) are not yet met by a better test.

`signoff/pending` lists each known miss with its figure and cause.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs sign-off's design, bench, coverage and mutant checks of every level, the bank's flow through global
placement with its equivalence proof and layout checks, and the early constraint checks of every level.
`make signoff` rebuilds every level from a clean checkout to GDS (the partitions, their views, the top and the
top's timing ECO), runs one whole sign-off of each level in turn and then the project's own checks (`make checks
layout-checks`); it runs outside CI and takes about an hour and a half on 15 cores. `make help` lists the other
targets (model, throughput, place-LEVEL, final-LEVEL, eco-LEVEL, views-LEVEL, the own checks).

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
| `doc/` | specification, interface, design review table |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings by level, floorplan generator, hooks and scripts |
| `tools/` | make rules and scripts of the synthesis, layout, simulation and equivalence tools |
| `scripts/`, `tests/` | the project's own layout and simulation checks |
| `signoff/` | sign-off configuration per level, with the locked limits |
| `runs/` | run table and records |
