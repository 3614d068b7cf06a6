# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block at 1.41 GHz with 46 SRAM macros, built around a candidate crossbar with a five-cycle read.

![Routed layout](doc/layout.png)

The specification, with the floorplan and clocking, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**The layout of flow run 19 passes the whole sign-off run: SIGNOFF PASS, 28 checks passed, none failed** ([runs/10-second-signoff.rst](runs/10-second-signoff.rst)), with the sources of commit 2911d69 and the layout from the flow of that commit (flow runs in [runs/09-sram-register-tree.rst](runs/09-sram-register-tree.rst)). The figures below come from that run and from the project's own scripts on the same layout. Three items stay open outside sign-off's checks, in [signoff/pending](signoff/pending):

- utilization is 53.3% of the rows in the final layout (45.6% at the floorplan) against 62%: nine macro column pairs set the width, and the specification's aspect ratio of 1.6 the height; a probe at 1.8 reached 60.0% at the floorplan and met setup at global route ([runs/11-aspect-probe.rst](runs/11-aspect-probe.rst)), but the outline is fixed at RTL freeze;
- the router leaves 110 markers between the notch-edge pins and the notch, which sign-off does not count;
- the bounding box of 106,600 um2 exceeds the outline fixed at RTL freeze, at most 96,000 um2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps | +15.8 ps | sign-off `slack`, `func`, flow run 19 |
| Hold at FF | 0 ps | +8.0 ps `func`, +7.8 ps `scan_shift` | sign-off `slack`, flow run 19 |
| Scan shift at 100 MHz | 10 ns | +438 ps setup at SS, +7.8 ps hold at FF | sign-off `slack`, `scan_shift`, flow run 19 |
| Flip list latency | 11,000 cycles | 10,256 cycles | sign-off `bench` and `goals`, longest over all runs |
| Cells | about 85,000 | 92,268 synthesized (sign-off's count; 92,314 in synthesis's unit table) | sign-off `size` |
| Utilization of the area left by macros and halos | 62% | 45.6% at the floorplan, 53.3% in the final layout | `make plan`; `scripts/check_floorplan.py`, flow run 19 |
| SLVT share | at most 25% | 18.5% | `scripts/check_vt.py`, flow run 19 |
| Static IR drop per rail | 2.5% | 1.85% VDD, 1.91% VSS | sign-off `ir`, flow run 19 |
| Clock-pin slew at TT | 60 ps | 29.1 ps; clock skew 34 ps | sign-off `clocks`, flow run 19 |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs, worst stage +99.0 ps at SS | `scripts/count_read_stages.py`, `scripts/read_timing.tcl`, flow run 19; lane assertion in every bench run |
| Notch-edge pin order | as agreed | 55 of 55 pins | `scripts/check_pin_order.py`, flow run 19 |
| Scan shift through every chain | 16 chains | 16 pass | scan shift simulation on the stitched netlist, flow run 19 |
| No control output unknown after reset | none | none | four-state reset check, RTL and the final netlist of flow run 19 |
| Coverage, lines and branches | 90% | 99.4% and 99.1% | sign-off `coverage` |
| DRC, LVS, gate-level simulation, equivalence | clean | pass (DRC on 219 of 1,092 windows) | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl`, flow run 19 |
| Power at the workload | | 268.8 mW, 253.7 mW of it SRAM (estimate) | sign-off `power`, flow run 19 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 and 20 | sign-off `mutants` |

The block is one flat level, so flat timing across a hierarchy does not apply. Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates, and so do the power and IR-drop figures, which take the SRAMs' power from the limits.

## RTL freeze

The RTL is frozen at commit 48afec7, which holds the RTL as frozen. From then on an RTL change needs a reason from a report, a review or a failing test. One change has been made since: commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline is 414.72 by 257.04 um (bounding box 106,600 um2, L 79,950 um2), set by the macro rows. At 62% utilization the same cells would need 22,760 um2 of rows against the 30,938 um2 that the macros leave.

## Tools this project needs

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS signs the block off |
| synthesis, place and route, simulation and equivalence tools | see [tools/README.rst](tools/README.rst) |
| OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout | the layout flow and pictures |
| Verilator, Python 3 with NumPy | testbench and reference model |

## Test command

```
make ci
```

It runs the reference model's own checks and a fresh generation of the bench cases, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design. `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off and the project's own checks. It has not been run end to end: the whole sign-off runs were started by hand on the layouts in the working build, and the own checks were run one by one on them. `make handoff` writes the GDS, netlist, SPEF, constraints, LEF abstract and one Liberty view for each corner, each corner in a session of its own; it was run on flow run 19.
