# Roadstead-KSE

The k-mer classification search engine of a sequencing-analysis accelerator. It takes reads as 2-bit bases on a
64-bit AXI4-Stream, cuts them into 16-base k-mers on sixteen lanes, routes each k-mer through a two-stage radix-4
butterfly to one of sixteen sub-banks, looks it up in a hashed table of two 256x64 SRAMs, counts hits per read and
target class in a 128x64 two-port SRAM, and sends each read's sixteen scores out on a second AXI4-Stream. Tables
load over APB. It is built in ASAP7 at 1.1 GHz as a top (`kse_top`), a fabric partition (`kse_fabric`) and four
identical bank partitions (`kse_bank`), with 48 SRAM macros.

![Placed top level: the west strip of intake and lanes, banks N0 and S0 around the fabric with the monitor keep-out, banks N1 and S1 in the east column, and the north strip](doc/kse_top_placed.png)

The picture is the placed top (`make place-kse_top pictures-kse_top`, commit 4b11fd7): the partitions as their
abstracts, the keep-out inside the fabric, reads and APB on the west edge and scores on the north edge.

## Targets and results

Figures are from the commits named; the run records in `runs/` give the commands. Placement figures are at SS
with ideal clocks after placement; routed figures come from the whole sign-off run of that level.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 909 ps, OCV 5%, uncertainty 25 ps | slack at least 0 | bank routed +24.2 ps; fabric routed +16.4 ps; top placed -260.0 ps | bank and fabric sign-off at 5926511 (`build/signoff/full-kse_bank3`, `full-kse_fabric`); top placement at 4b11fd7 |
| hold at FF, uncertainty 8 ps | slack at least 0 | bank +9.7 ps; fabric +6.4 ps; top not built | bank and fabric sign-off at 5926511 |
| shift mode, 10 ns | slack at least 0 | above +4 ns at every level | sign-off at 5926511; top placement at 4b11fd7 |
| port budgets | reads 410 ps, scores 365 ps, APB 4 ns | in the SDCs; sign-off's sdc check passes at the bank and fabric, its early checks at the top | sign-off at 5926511; `make early-kse_top` at df49c1a |
| throughput | 11 k-mers a cycle sustained | 11.54 in the bench's workload, every read from a target; model 11.60 (revision 1) and 11.57 (revision 2) | `signoff run signoff/kse_top.toml --only design,bench` at commit ffe00e4 with the workload drawing every read from a target; `runs/throughput.rst`; `make throughput` at db31075 |
| latency | at most 14 cycles, intake to counter update | 12 cycles in all 16 sub-banks | `make check-latency` at 4b11fd7 |
| SLVT | at most 25% of cells | 0% at every level | `make layout-checks` at fe91ada |
| utilization | bank 52%, fabric 50% | bank 48.7%, fabric 46.5%, both routed | `make layout-checks` at fe91ada |
| channels between partitions | at most 12 um | 3.68 to 11.88 um | `make layout-checks` on the top placement at fe91ada |
| layers | banks M1-M5, fabric M1-M6, top M7 | bank and fabric routed within theirs; top not routed | sign-off routing check at 5926511 |
| static IR drop | 2% per rail, 1% per level | bank 0.56%, fabric 0.26%; top not run | sign-off at 5926511 |
| cells | about 116,000 | 118,300 synthesized at depth 6 (top 15,951, fabric 25,241, bank 19,277) | `runs/cells_by_depth.rst`, ffa5dcd |
| placed and routed cells | | bank 24,071 and fabric 32,758 routed; top 18,482 placed | sign-off at 5926511; top placement at 4b11fd7 |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 19, bank 27 and 19, fabric 30 and 20 | `signoff run ... --only mutants` at 4b11fd7 |
| coverage | 90% of lines and branches | 100% and 100% at every level | `signoff run ... --only coverage` at 4b11fd7 |
| DRC and LVS | no class beyond a stock block's | bank and fabric clean | sign-off at 5926511 |

## Status

Not signed off. The RTL is not frozen yet.

Closed: the specification, interface and review table in `doc/`; the reference model, its throughput table
and the Murphi models; the full RTL at buffer depth 6; the self-checking bench with its workload figure and
the fabric's partition bench; mutants and coverage at every level; constraints by level and mode; the block
flow with scan to GDS for the bank and the fabric, whose whole sign-off runs fail only on gate-level
simulation (fixed in the bench since, at 56e9f99, where the bank's gate-level runs pass 22 of 22) and on
`record`, which has no recorded row yet.

Open:

- The top is placed but misses setup by 260 ps at SS (intake registers far from the stream pins, see
  `runs/top_placement.rst`), and has no clock tree, routing, GDS or sign-off run yet.
- The partitions' timing views come from their placed databases, not the routed ones.
- The top's IR analysis with each partition's power at its supply pins, flat timing across the
  hierarchy, and the scan shift simulation of the top are not run.
- Revision 2 (the last-credit reservation) exists only in the model.

`signoff/pending` lists each known miss with its figure. Figures in the table above come from the commits
named in its last column.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs sign-off's design and bench checks of every level with mutants, the bank's flow through global placement
with its equivalence proof and layout checks, and the early constraint checks of every level. `make signoff`
rebuilds every level from a clean checkout and runs sign-off and the project's own checks; it runs outside CI.
`make help` lists the other targets (model, throughput, place-LEVEL, the own checks).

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
