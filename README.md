# SALEP-ULRX

SALEP-ULRX is the uplink OFDMA receive block of a Wi-Fi 7 access-point SoC. It takes the PSDU words of a trigger-based PPDU from the four decoder clusters of the PHY, steers each user to one of four de-aggregation lanes, splits every A-MPDU into MPDUs, checks delimiters and FCS, parses the MAC header and writes each MPDU into the shared buffer with its descriptors. It keeps the block-ack scoreboards of 64 sessions and the last buffer-status report of each station, and it carries the transmit path's 544-bit read-data bus from its north edge to its south edge. It is written in SystemVerilog and built in ASAP7 for 1.0 GHz at SS, as a top (`ulrx_top`) holding four hardened lanes (`ulrx_lane`) and one hardened merge partition (`ulrx_merge`).

![The routed lane, staging banks on the west edge (run lane-route-2)](doc/images/ulrx_lane_final.png)

The design is **not signed off**. The RTL is frozen at commit 96af347. The lane is routed to GDS and passes every check of its whole sign-off run except port buffers, the mutant bar (met since in run mutants-4) and the run record (run lane-signoff-1). The merge is in detailed route, down to 486 router violations after five passes (run merge-route-2). The top is placed and clock-tree built on early views of the partitions, but its clock tree spreads its registers over 300 ps and its global route did not converge in the west region (run top-route-1). Every miss is listed with its figure in `signoff/pending`.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 | lane +2.7 ps routed and extracted; merge -26.5 ps at global route; top -193.4 ps after its clock tree (308.6 ps of skew) | lane-signoff-1 0dc463c, merge-route-2 5e8caab, top-route-1 e0847b1 |
| hold at FF | >= 0 | lane +5.3 ps routed; merge -61.5 ps at global route (a clock net routed round a detour); top -150.4 ps, not repaired in this pass | lane-signoff-1 0dc463c, merge-route-2 5e8caab, top-route-1 e0847b1 |
| placed timing | WNS >= -50 ps | lane +3.3 ps, merge +20.7 ps, top +1.6 ps | lane-place-1 8f770d9, merge-route-2 5e8caab, top-route-1 e0847b1 |
| register ring | 200 MHz, asynchronous | crossing bounded at one core period in the SDC; the ring runs of the bench pass; not yet timed on a routed top | rtl-freeze-1 96af347 |
| modes | func and 100 MHz shift, full scan, clock gating | lane passes setup and hold in both modes at SS, TT and FF; chains shift clean in simulation at the lane and merge | lane-signoff-1 0dc463c, scan-shift-1 0dc463c and 5e8caab |
| port budgets | PHY 400 ps, write port, page, descriptors 550 ps, block-ack 450 ps, pass-through 450 ps, ring 2.0 ns | lane meets its budgets routed (port skew 16.4 ps); the merge's and the top's SDCs pass the early run on the frozen RTL | lane-signoff-1 0dc463c, early-2 96af347 |
| utilization | lanes 54%, merge 52% | lane 54.1%; merge 53.0% at global route | lane-route-2 0dc463c, merge-route-2 5e8caab |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | lane routed on M2-M6; the top's global route stopped unconverged in the west region | lane-route-2 0dc463c, top-route-1 e0847b1 |
| SLVT share | at most 28% of cells | 0% (LVT only) at every level | lane-route-2 0dc463c, merge-route-2 5e8caab, top-route-1 e0847b1 |
| static IR drop | within 3% per rail, shared 1% a partition and 2% at the top | lane 0.86%; merge and top not measured | lane-signoff-1 0dc463c |
| input rate (workload) | at least 95% | 100% | rtl-freeze-1 96af347 |
| input rate, 78-byte QoS MPDUs | at least 95% | 100%, with the block-ack engine at one update in 3 cycles (was 71%) | rtl-freeze-1 96af347 |
| staging read to write port | at most 8 cycles | 3 cycles | latency-3 96af347 |
| credit loop | at most 8 cycles (7 in the specification) | 5 to 6 cycles | latency-3 96af347 |
| coverage | 90% of lines and branches | top 99.8% and 99.8% on the frozen RTL; lane 95.8% and 92.9%, merge 97.7% and 95.3% on the RTL before it | rtl-freeze-1 96af347, coverage-1 d0ac4bc |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 19, lane 28 and 18, merge 28 and 20 | rtl-freeze-1 96af347, mutants-4 7d03df5 |
| cells | about 120,000 as placed | lane 22,310 routed (x 4), merge 26,874 at global route, top 36,497 after its clock tree with 6,529 taps: about 153,000 | lane-route-2 0dc463c, merge-route-2 5e8caab, top-route-1 e0847b1 |

The lanes hold twelve contexts each (`LANE_CONTEXTS`, set from the first synthesis in run lane-contexts, 1671a17). The die is 428.4 x 202.0 um, derived in the specification from the synthesized areas (section Outline as built; floorplan of run top-route-1, e0847b1). The merge's layout in this record was built from the RTL before the freeze, which differs from the frozen RTL only in the block-ack engine (`rtl/merge/merge_blockack.sv`); `make signoff` rebuilds it from the frozen RTL.

## What is closed and what is open

Closed at this commit:

- interface specification, plan, design-review table and integration notes (`doc/`)
- reference model, directed cases and their generator (`model/`, `tests/cases/`)
- Murphi models of the credit link and of the pipelined block-ack engine, each shown failing on a planted fault (`formal/`, `make model`)
- RTL of all three levels, frozen at 96af347; the sign-off bench, coverage and mutants pass at the top on it, and the partitions' mutant draws pass (their coverage was measured before the freeze)
- latency bench, four-state Icarus run, scan shift simulation, and gate-level runs of the synthesized partitions from random starts
- the lane: clock tree, routing, GDS, views and a whole sign-off run
- own scripts for the targets that the sign-off tool does not measure, flat timing and the bus-plan check, each seen to fail on a bad input (`scripts/`, `tests/faults/`)

Open, each with its figure in `signoff/pending`: port buffers of the partitions, the merge's detailed route and sign-off, a clock tree of the top's own design, the west region's width and congestion, the top's hold repair, routing, GDS and sign-off, flat timing on final netlists, the routed top against the bus plan, and IR drop at the merge and the top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL by level (`top`, `lane`, `merge`), wrappers in `common`, macro models in `models` |
| `tb/` | the sign-off bench (`ulrx_tb.sv`), the latency, four-state and scan shift benches |
| `model/`, `tests/` | reference model, directed cases and their generator, checks that must fail |
| `formal/` | Murphi models |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan and clock scripts |
| `scripts/` | the project's own checks: floorplan, targets, IR share, bus plan, flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, rumur (for `make model`), KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's `signoff` command, which the project needs and does not contain.

## Test command

```
make ci
```

It runs the model's unit tests and the case-generator check, then in parallel `signoff run signoff/ulrx_top.toml --only lock,design,bench,mutants,coverage`, the lane's flow through placement with the floorplan check and its failing-input test and the lane's early sign-off run, and the merge's and top's synthesis with their early runs. `.ci/run` installs what it needs and calls it.

`make signoff` builds every level from a clean checkout to GDS and views, runs the sign-off tool at each level, and then the project's own checks (`flat-timing`, `targets`, `bus-plan`, `scan-shift`, `latency`, `fourstate`, `model`, `check-faults`). It takes hours and runs outside CI.
