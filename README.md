# SALEP-ULRX

SALEP-ULRX is the uplink OFDMA receive block of a Wi-Fi 7 access-point SoC. It takes the PSDU words of a trigger-based PPDU from the four decoder clusters of the PHY, steers each user to one of four de-aggregation lanes, splits every A-MPDU into MPDUs, checks delimiters and FCS, parses the MAC header and writes each MPDU into the shared buffer with its descriptors. It keeps the block-ack scoreboards of 64 sessions and the last buffer-status report of each station, and it carries the transmit path's 544-bit read-data bus from its north edge to its south edge. It is written in SystemVerilog and built in ASAP7 for 1.0 GHz at SS, as a top (`ulrx_top`) holding four hardened lanes (`ulrx_lane`) and one hardened merge partition (`ulrx_merge`).

![The routed top after its ECO: the txrd bus on M7 over column A, partitions in black (run top-eco-27 in make-signoff-2, b5bc594)](doc/images/ulrx_top_signoff2.png)

The design is **not signed off**. One `make signoff` run from a clean checkout (make-signoff-2, b5bc594) rebuilt every level to GDS with its ECOs and gives `SIGNOFF PASS` at every level, and flat timing passes in both modes at SS and FF. Every own check passes but one, the bus plan's layer rule, which fails on the lane buses and on 55 of the 547 held txrd nets and stands in `signoff/pending`. The run was made in a fresh clone outside the project folder, where the sign-off tool finds no locked limits to compare, so its lock check was not applicable there. `signoff lock` passes in the project folder.

The RTL is frozen at commit 96af347, with the later changes listed in the specification (section RTL freeze). The last three are the mends of the dispatch order of a user's words over streams and of header fields cut by the end of a short MPDU (6a05345, bench runs stream_change, stream_error and short_fields, which fail before the mends), and a driver of one variable in the dispatch order that Icarus could not compile (ca8440f, the four-state run, which fails to compile before it). The bench's core_reset run sends BSR reports ahead of the core reset and reads all 64 BSR entries after it, which must be zero (dc44ea8 and 72fb085), and every level's gate-level simulations ran on that bench in make-signoff-2.

The top's ECO on its routed database closes setup, hold and slew. Once its repair is done it gives every buffer between the ready and page inputs (`buf_wr_ready`, `desc_ready`, `page_valid`) and the merge its SLVT twin, because the merge's views time those inputs only up to its pins while their flat paths continue to the enables of early clock gates (b5bc594). Its script at this commit differs only by a shared procedure, and running the ECO stage again with it on a copy of make-signoff-2's build gave the same netlist, DEF and GDS (eco-repeat-1, 896a768). Flat setup at SS from these inputs is +10.0 ps (`desc_ready`), +17.2 ps (`buf_wr_ready`) and +14.8 ps (`page_valid`) in flat-probe-2.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 | lane +7.3 ps; merge +16.2 ps; top +5.6 ps; flat +5.6 ps | lane-signoff-22, merge-signoff-26, top-signoff-20, flat timing in make-signoff-2, b5bc594 |
| hold at FF | >= 0 | lane +5.9 ps; merge +8.4 ps; top +8.3 ps (+22.5 ps at SS); flat +4.4 ps at FF and +22.1 ps at SS in the functional mode, +6.2 ps at FF in the shift mode | lane-signoff-22, merge-signoff-26, top-signoff-20, flat timing in make-signoff-2, b5bc594 |
| placed timing | WNS >= -50 ps | lane +3.3 ps, merge -15.8 ps, top +1.6 ps | lane-place-1 8f770d9, merge-route-3 bbf4305, top-route-27 b5bc594 |
| register ring | 200 MHz, asynchronous | ring_clk paths of the routed top meet with over 560 ps to spare at SS (flow report); the crossing entries of the top's sign-off configuration were missing in its first run and are now written | top-route-4 ff4ee0f |
| modes | func and 100 MHz shift, full scan, clock gating | every level passes setup and hold in both modes at SS, TT and FF, and so does flat timing at SS and FF; every chain of the three levels shifts clean | lane-signoff-22, merge-signoff-26, top-signoff-20, flat timing and scan shift in make-signoff-2, b5bc594 |
| port budgets | PHY 400 ps, write port, page, descriptors 550 ps, block-ack 450 ps, pass-through 450 ps, ring 2.0 ns | lane and merge pass their port-register skew and budgets, the merge with 615 ps of its inputs' cycle on the ready and page inputs; the top's port registers lie within 40.0 ps of its mean and its port budgets pass; flat timing meets setup and hold on every port, with +10.0, +17.2 and +14.8 ps of setup at SS from `desc_ready`, `buf_wr_ready` and `page_valid` | lane-signoff-22, merge-signoff-26, top-signoff-20, flat timing in make-signoff-2, flat-probe-2, b5bc594 |
| utilization | lanes 54%, merge 52% | lane 54.5%; merge 51.1% | lane-signoff-22, merge-signoff-26, b5bc594 |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | lane and merge routed on M2-M6 with no router marker; top routed on M2-M7 with no router marker; the bus plan's layer rule fails on every lane bus and on 55 of 547 held txrd nets | lane-signoff-22, merge-signoff-26, top-signoff-20, bus plan in make-signoff-2, b5bc594 |
| SLVT share | at most 28% of cells | lane 0%, merge 0%, top 0.4% (150 of 33,582 cells, from its ECO) | targets in make-signoff-2, b5bc594 |
| static IR drop | within 3% per rail, shared 1% a partition and 2% at the top | lane 0.48% (VDD) and 0.81% (VSS) with 3.03 mW for each 256x128; merge 0.57% and 0.45% with 3.02 mW for each 256x128 and the Liberty figures of the other macros (2.82 and 5.51 mW); top 1.16% (VDD) and 0.98% (VSS) within its 2.0% share, with the partitions' power of their own runs; top plus the worse partition 1.73% (VDD) and 1.79% (VSS) against 3% | lane-signoff-22, merge-signoff-26, top-signoff-20, targets in make-signoff-2, b5bc594 |
| input rate (workload) | at least 95% | 100% | top-signoff-20 b5bc594 |
| input rate, 78-byte QoS MPDUs | at least 95% | 98%, a first word waiting one cycle at lookup for the order hold (100% before it, bench-mend-1) | top-signoff-20 b5bc594 |
| staging read to write port | at most 8 cycles | 3 cycles | latency in make-signoff-2 b5bc594 |
| credit loop | at most 8 cycles (7 in the specification) | 5 to 6 cycles | latency in make-signoff-2 b5bc594 |
| coverage | 90% of lines and branches | top bench 99.8% and 99.8%; lane 100% and 100%; merge 99.6% and 99.4%, the two lines and the branch left in the block-ack engine | top-signoff-20, lane-signoff-22, merge-signoff-26, b5bc594 |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 20; lane 28 and 18; merge 28 and 20 | top-signoff-20, lane-signoff-22, merge-signoff-26, b5bc594 |
| cells | about 120,000 as placed | lane 22,947 (x 4), merge 25,432, top 33,582 with its 6,529 taps, as routed: about 151,000 | targets in make-signoff-2 b5bc594 |

The lanes hold twelve contexts each (`LANE_CONTEXTS`, set from the first synthesis in run lane-contexts, 1671a17). The specification derives a die of 433.2 x 202.0 um from the synthesized areas of the frozen RTL and the merge's 20% allowance (section Outline as built; merge floorplan of run merge-route-10, 4948e6b). The top's floorplan script sizes the west region from the synthesized area of the top's own logic, which grew with the order hold, so the final top is 435.9 x 202.0 um, with a west region of 41.0 um in place of 38.2 (top-signoff-16).

## What is closed and what is open

Closed at this commit:

- interface specification, plan, design-review table and integration notes (`doc/`)
- reference model, directed cases and their generator (`model/`, `tests/cases/`)
- Murphi models of the credit link and of the pipelined block-ack engine, each shown failing on a planted fault (`formal/`, `make model`)
- RTL of all three levels, frozen at 96af347, with three later changes in the merge for setup misses in its reports (specification, section RTL freeze); the sign-off bench, coverage and mutants pass at every level on it (runs lane-signoff-12, merge-signoff-15, top-signoff-9)
- latency bench and Murphi models on the final RTL, scan shift simulation through every chain of the final databases, flat through the top, and each own check failing on its faulty inputs (all in make-signoff-2, b5bc594), and gate-level runs of the synthesized partitions from random starts
- the lane: port buffers, clock tree, routing, GDS, views and a whole sign-off run that passes (`SIGNOFF PASS`, runs lane-signoff-10, 8acb840, from an empty build folder, and lane-signoff-13, c0b1c6e, at this RTL)
- the merge: a whole sign-off run that passes (`SIGNOFF PASS`, run merge-signoff-17 on merge-route-15, f4adf18)
- the top's ECO with every net routed again from its guides, which converges where the partial reroute stalled (runs top-eco-18 and top-route-18)
- the top of the final RTL: its ECO on the routed database closes setup, hold and slew, and flat timing with it, and its whole sign-off run passes (`SIGNOFF PASS`, runs top-eco-27 and top-signoff-20 in make-signoff-2, b5bc594)
- the four-state Icarus run on the final RTL (run fourstate-1, ca8440f, and again in make-signoff-2)
- GDS and a whole sign-off run at every level; the merge and the top route with no router violation and no antenna violation (runs merge-route-4, 7aa4d52, and top-route-4, ff4ee0f)
- the top's global route without overflow, with the txrd wires routed apart on straight M7 guides (runs top-route-3, 7aa4d52, and top-route-4, ff4ee0f)
- flat timing of the three levels on their final netlists and parasitics in the functional mode (run flat-timing-1, ff4ee0f), and in the shift mode (run flat-timing-3, 2710747)
- the top on the partitions' final views: LVS, the macro check, DRC, the netlist checks and IR drop pass (runs top-signoff-3, f08379e, and top-signoff-4, 4c235c4)
- the ECO stage on the routed merge, which reroutes its repair with no router violation in 33.5 minutes and closes its hold (runs merge-eco-6 and merge-signoff-6, 1db0573)
- own scripts for the targets that the sign-off tool does not measure, flat timing and the bus-plan check, each seen to fail on a bad input (`scripts/`, `tests/faults/`)

Open, the first with its figure in `signoff/pending`, the rest listed as weaknesses:

- the bus plan's layer rule (make-signoff-2, b5bc594, as in make-signoff-1, bus-plan-11 and bus-plan-6): the router takes M2 and M3 for the lane buses and M5 across the lane 2 and 3 channel. Lanes 2 and 3 out and lanes 0 and 1 in need vertical legs of 11 to 59 um, which the plan's layer list leaves out, and guides on the plan's layers left short M2 and M3 jogs on the other buses (trial top-route-buses)
- the top's repair times the ready and page inputs only up to the merge's pins, by the merge's views, which show more slack there than the flat paths to the merge's clock gates have. The SLVT buffers that the ECO gives these inputs after its repair leave 10.0 to 17.2 ps of flat setup on this layout (flat-probe-2), but they set no bound that the repair sees. A later repair that spends more than that on these chains would miss again, and only flat timing would show it
- the top's hold at FF in sign-off moved from +8.9 ps (top-signoff-19) to +8.3 ps (top-signoff-20) on `phy0_data[7]`, a west input that the ECO's swap does not touch, after the ECO's reroute of every net. Its cause was not traced
- the txrd bits 538 to 543 lie on adjacent M7 tracks east of the last narrow strap pair, so their loads change whenever the router moves them. The ECO closed their hold (top-eco-27, b5bc594), and the strap pattern was not carried over them
- the four checks added with the order and field mends (short_fields, stream_change, stream_error, ingress_order) run inside the interleave and cases runs, to keep the twelve runs that sign-off allows. The first three were shown to fail on the old RTL only as runs of their own, and ingress_order (28ccec4) only on the dispatch order with its held-entry count released a cycle early, not on the RTL before the mends
- the top's clock skew of 156.9 ps over its own registers at SS (targets in make-signoff-2, b5bc594), with the stations early by design, and the branches of the west group apart, against which the ECO's SLVT cells closed setup
- the top's tree is balanced 33 ps after the partitions' registers by a figure measured on one build (`partition_clock_allowance`, flat-timing-9, 2decb82), not from the routed clock: the partitions' insertion is measured with the pin driven ideally and the top's clock wires are estimated on M5, and both moved after routing
- the faults of design review rows R4-2, R4-4 and R4-6, and the top's FF timing model, whose minimum clock tree path lies above its maximum (Integration notes, section Hand-off views)
- no run aims a user's first BSR report at a status line that another lane closes in the next cycle, the second way in which the fault of run bsr-mutant-1 shows at the ports. The core_reset run catches that fault by the first way
- the order hold has no model check, and the bench's reference parser does not follow words of a context with no open PSDU, which no run sends to a judged user
- lane mutant 109 (the reset of `request_valid` in `lane_registers`) survives: the lane and the register block leave reset on the same edge, and a sweep of a core reset over a lane register access gave identical port traces with and without it
- mutant survivors with no test: top 11 and 21 of the last draw (11 and 20 of run mutants-5, 5f33198), merge 28 and 6, lane 4, 25 and 91, each of which either reaches no port, changes only what the Interface specification leaves free, or needs a ring access slower than the 200 MHz clock allows (run mutants-5)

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

`make signoff` builds every level from a clean checkout to GDS and views, the ECO stages of the merge and the top included (`ECO_BLOCKS`, default `merge ulrx_top`), runs the sign-off tool at each level, and then the project's own checks (`flat-timing`, `targets`, `bus-plan`, `scan-shift`, `latency`, `fourstate`, `model`, `check-faults`). It takes hours and runs outside CI.
