# SALEP-ULRX

SALEP-ULRX is the uplink OFDMA receive block of a Wi-Fi 7 access-point SoC. It takes the PSDU words of a trigger-based PPDU from the four decoder clusters of the PHY, steers each user to one of four de-aggregation lanes, splits every A-MPDU into MPDUs, checks delimiters and FCS, parses the MAC header and writes each MPDU into the shared buffer with its descriptors. It keeps the block-ack scoreboards of 64 sessions and the last buffer-status report of each station, and it carries the transmit path's 544-bit read-data bus from its north edge to its south edge. It is written in SystemVerilog and built in ASAP7 for 1.0 GHz at SS, as a top (`ulrx_top`) holding four hardened lanes (`ulrx_lane`) and one hardened merge partition (`ulrx_merge`).

![The routed top: the txrd bus on M7 over column A, partitions in black (run top-route-17, c4cab35)](doc/images/ulrx_top_route17.png)

The design is **not signed off**. The RTL is frozen at commit 96af347. Every level has been routed to GDS and has had a whole sign-off run. The lane passes in a build from an empty folder at 8acb840 (runs lane-route-10 and lane-signoff-10, again as lane-signoff-11 at d26544e), with its mean clock insertion at 309.1 ps against the common 310 ps. The merge was rebuilt with copies of lane 0's landing gates beside their band and a tree without non-default rules (runs merge-route-12, b014c07, and merge-signoff-13, 3a0f923, with the ECO that splits an over-loaded scan-enable net). Its clocks and electrical checks now pass, and it misses only setup, by 2.6 ps on `page_valid`. The top was last built on the views of lane-route-10 and merge-route-12 and had a whole sign-off run (runs top-route-17 and top-signoff-6, c4cab35). Its ECO's reroute stalled at about 1,450 markers, so it was finished from the routed database, and it misses setup by 27.2 ps in the dispatch table, hold by 5.6 ps on `buf_wr_ready`, the slew limit on 239 pins and the routing check on one router marker. Its build before that, with its ECO, missed setup by 29.0 ps on the east inputs and hold by 7.6 ps on one txrd bit, with clocks and electrical passing (runs top-route-15 and top-signoff-5, 8d5b587). Every miss is listed with its figure in `signoff/pending`.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 | lane +16.7 ps; merge -2.6 ps on `page_valid` (-114.6 ps in merge-signoff-10, before its gate copies); top -27.2 ps in the dispatch table without its ECO (-29.0 ps on the east inputs after the ECO of top-route-15); flat -38.7 ps on `page_valid` and `ba_req_valid` into the merge | lane-signoff-10 8acb840, merge-signoff-13 3a0f923, top-signoff-6 c4cab35, top-signoff-5 8d5b587, flat-timing-7 c4cab35 |
| hold at FF | >= 0 | lane +6.6 ps; merge +7.5 ps after its ECO; top -5.6 ps at FF on `buf_wr_ready` into the merge; flat -7.1 ps at FF on the 544 `txrd_out` ports | lane-signoff-10 8acb840, merge-signoff-13 3a0f923, top-signoff-6 c4cab35, flat-timing-7 c4cab35 |
| placed timing | WNS >= -50 ps | lane +3.3 ps, merge -15.8 ps, top +5.4 ps | lane-place-1 8f770d9, merge-route-3 bbf4305, top-route-2 5000a1a |
| register ring | 200 MHz, asynchronous | ring_clk paths of the routed top meet with over 560 ps to spare at SS (flow report); the crossing entries of the top's sign-off configuration were missing in its first run and are now written | top-route-4 ff4ee0f |
| modes | func and 100 MHz shift, full scan, clock gating | lane passes setup and hold in both modes at SS, TT and FF; the merge meets hold in both modes after its ECO; the top misses hold by 5.6 ps at FF in both modes on `buf_wr_ready`; all 13 chains of the top and the partitions' chains shift clean through the three final databases | lane-signoff-10 8acb840, merge-signoff-13 3a0f923, top-signoff-6 c4cab35, scan-shift-8 fccca3f |
| port budgets | PHY 400 ps, write port, page, descriptors 550 ps, block-ack 450 ps, pass-through 450 ps, ring 2.0 ns | lane meets its budgets routed (lane-signoff-10 passes its port-register skew); the merge's port registers lie within 35.2 ps of its mean at SS (merge-signoff-12, b014c07); the top's port registers lie within 32.7 ps of its mean at SS, and its SDC checks pass | lane-signoff-2 fe4ec94, merge-signoff-12 b014c07, top-signoff-6 c4cab35 |
| utilization | lanes 54%, merge 52% | lane 54.4%; merge 51.1% | targets-10b 4948e6b, targets-12 b014c07 |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | lane and merge routed on M2-M6; top routed on M2-M7 with one M4 router marker at lane 0's west edge; the bus plan's layer rule fails on every lane bus | lane-route-3 fe4ec94, merge-route-12 b014c07, top-route-17 c4cab35 |
| SLVT share | at most 28% of cells | 0% (LVT only) at every level | lane-route-3 fe4ec94, merge-route-4 7aa4d52, top-route-4 ff4ee0f |
| static IR drop | within 3% per rail, shared 1% a partition and 2% at the top | lane 0.86%; merge 0.57% (VDD) and 0.45% (VSS) within its 1.0% share (merge-signoff-12); top 1.16% (VDD) and 0.92% (VSS) within its 2.0% share (top-signoff-6), 7.27% (VSS) on the grid before the change; top plus the merge 2.29% (VDD) and 1.97% (VSS) against 3%; OpenROAD's own analysis of the top's cells alone at SS reads 12.6 mV (VDD) and 10.5 mV (VSS) on the changed grid against 28.5 and 57.7 mV on the old one, an estimate that leaves out the partitions' current | lane-signoff-5 0761943, merge-signoff-4 0761943, top-signoff-2 602e5e5, top-signoff-4 4c235c4, targets-7 4c235c4, ir-grid-trials 0761943 |
| input rate (workload) | at least 95% | 100% | rtl-freeze-1 96af347 |
| input rate, 78-byte QoS MPDUs | at least 95% | 100%, with the block-ack engine at one update in 3 cycles (was 71%) | rtl-freeze-1 96af347 |
| staging read to write port | at most 8 cycles | 3 cycles | latency-3 96af347 |
| credit loop | at most 8 cycles (7 in the specification) | 5 to 6 cycles | latency-3 96af347 |
| coverage | 90% of lines and branches | top 99.8% and 99.8% on the frozen RTL; lane configuration 100% and 100%; merge 97.7% and 95.3% on the RTL before the freeze | rtl-freeze-1 96af347, lane-signoff-2 fe4ec94, coverage-1 d0ac4bc |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 and 19, lane 28 and 18, merge 28 and 20 | rtl-freeze-1 96af347, lane-signoff-2 fe4ec94, mutants-4 7d03df5 |
| cells | about 120,000 as placed | lane 22,660 routed (x 4), merge 26,303 routed, top 37,874 at global route with 6,529 taps: about 154,000 | lane-route-3 fe4ec94, merge-route-4 7aa4d52, top-route-6 f08379e |

The lanes hold twelve contexts each (`LANE_CONTEXTS`, set from the first synthesis in run lane-contexts, 1671a17). The die is 433.2 x 202.0 um, derived in the specification from the synthesized areas of the frozen RTL and the merge's 20% allowance (section Outline as built; merge floorplan of run merge-route-10, 4948e6b). The top was last built at 429.3 um wide (run top-route-6), before the merge's outline grew.

## What is closed and what is open

Closed at this commit:

- interface specification, plan, design-review table and integration notes (`doc/`)
- reference model, directed cases and their generator (`model/`, `tests/cases/`)
- Murphi models of the credit link and of the pipelined block-ack engine, each shown failing on a planted fault (`formal/`, `make model`)
- RTL of all three levels, frozen at 96af347; the sign-off bench, coverage and mutants pass at the top on it, and the partitions' mutant draws pass
- latency bench, four-state Icarus run, scan shift simulation through every chain of the final databases, flat through the top (run scan-shift-8, fccca3f), and gate-level runs of the synthesized partitions from random starts
- the lane: port buffers, clock tree, routing, GDS, views and a whole sign-off run that passes (`SIGNOFF PASS`, runs lane-signoff-2, fe4ec94, lane-signoff-5, 0761943, and lane-signoff-10, 8acb840, from an empty build folder)
- GDS and a whole sign-off run at every level; the merge and the top route with no router violation and no antenna violation (runs merge-route-4, 7aa4d52, and top-route-4, ff4ee0f)
- the top's global route without overflow, with the txrd wires routed apart on straight M7 guides (runs top-route-3, 7aa4d52, and top-route-4, ff4ee0f)
- flat timing of the three levels on their final netlists and parasitics in the functional mode (run flat-timing-1, ff4ee0f), and in the shift mode (run flat-timing-3, 2710747)
- the top on the partitions' final views: LVS, the macro check, DRC, the netlist checks and IR drop pass (runs top-signoff-3, f08379e, and top-signoff-4, 4c235c4)
- the ECO stage on the routed merge, which reroutes its repair with no router violation in 33.5 minutes and closes its hold (runs merge-eco-6 and merge-signoff-6, 1db0573)
- own scripts for the targets that the sign-off tool does not measure, flat timing and the bus-plan check, each seen to fail on a bad input (`scripts/`, `tests/faults/`)

Open, each with its figure in `signoff/pending`:

- the merge (runs merge-route-12 and merge-signoff-13, 3a0f923): setup -2.6 ps at SS on `page_valid` into the page queue (4 endpoints); every other check passes
- the top (runs top-route-17 and top-signoff-6, c4cab35): setup -27.2 ps on 390 dispatch table endpoints and 239 slew pins, both left because the ECO's reroute stalled at about 1,450 markers after DRT-1231 and the block was finished without it (cause not found); hold -5.6 ps at FF on `buf_wr_ready`; one M4 router marker at lane 0's west edge; the levels check while the merge's own run fails. The top's balance counts the merge at the midpoint of its view's clock tree paths (273.6 ps), 43 ps before its registers' mean
- flat timing (run flat-timing-7, c4cab35): setup -38.7 ps at SS on the east inputs into the merge and on the dispatch table (467 endpoints), hold -7.1 ps at FF on the 544 `txrd_out` ports
- the bus plan's layer rule: the router takes M2 and M3 for the lane buses and M5 across the lane 2 and 3 channel, since the flow gives no bus a layer range, and 60 txrd wires step to M5 and M6 beside the M7 column straps (run bus-plan-5, c4cab35)
- the top's clock skew of 174.8 ps over its own registers, with the stations early by design (run targets-11); the common insertion delay holds at both partitions (lane 309.1 ps, merge 316.6 ps against 310 ps +- 10, run targets-12, b014c07)
- the faults of design review rows R4-1 to R4-6 other than R4-5: the merge's landing bands, the common insertion delay, the lane's reset budget against the top's reset groups, and `txrd_out` hold
- the top's own FF timing model gives a minimum clock tree path above its maximum (269.4 against 179.2 ps), not traced (Integration notes, section Hand-off views)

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
