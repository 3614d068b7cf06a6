# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block at 1.41 GHz with 46 SRAM macros, built around a candidate crossbar with a five-cycle read.

![Routed layout](doc/layout.png)

The specification, with the floorplan and clocking, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the review of the plan in [doc/design_review.rst](doc/design_review.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**The block is not signed off.** The figures below come from the first whole sign-off run, made before the history of this repository starts (those commits were not kept, and the run is being repeated on this history), on the routed layout of flow run 15 ([runs/08-first-signoff.rst](runs/08-first-signoff.rst)). The committed flow differs from run 15 in one setting, the notch obstruction on M4 and M5, and its layout (run 16) passed sign-off's routing check in a run of its own. The open items, with their figures, stand in [signoff/pending](signoff/pending):

- clock-pin slew at TT is 60.246 ps (60.058 ps on the committed flow's layout) on one of 16,407 clock pins, against 60 ps;
- the run's figures are not yet recorded in `runs/signoff.csv`, which the `record` check needs;
- utilization is 45.6% against 62%, because nine macro column pairs set the outline;
- the 36 sample banks are clocked from the tree builder's macro tree, not the register tree;
- the router leaves 110 markers between the notch-edge pins and the notch, which sign-off does not count.

The locked planned size of 170,000 cells is twice the requirements' estimate of about 85,000, so the size check binds nothing; it stands as an open item too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps | +15.3 ps | sign-off `slack`, `func` |
| Hold at FF | 0 ps | +6.6 ps | sign-off `slack`, both modes |
| Scan shift at 100 MHz | 10 ns | +455 ps setup, +6.6 ps hold | sign-off `slack`, `scan_shift` |
| Flip list latency | 11,000 cycles | 10,254 cycles | sign-off `bench` and `goals`, longest over all runs |
| Cells | about 85,000 | 92,615 synthesized | `make synth` on a clean checkout |
| Utilization of the area left by macros and halos | 62% | 45.6% at the floorplan | `make plan` |
| SLVT share | at most 25% | 18.0% | flow run 15, final stage |
| Static IR drop per rail | 2.5% | 1.85% VDD, 1.91% VSS | sign-off `ir` |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs, worst stage +72.1 ps at SS | `scripts/count_read_stages.py`, `scripts/read_timing.tcl`, lane assertion in every bench run |
| Notch-edge pin order | as agreed | 55 of 55 pins | `scripts/check_pin_order.py` |
| Scan shift through every chain | 16 chains | 16 pass | scan shift simulation on the stitched netlist |
| No control output unknown after reset | none | none | four-state reset check, RTL and synthesized netlist |
| Coverage, lines and branches | 90% | 98.8% and 98.6% | sign-off `coverage` |
| DRC, LVS, gate-level simulation, equivalence | clean | pass | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl` |
| Power at the workload | | 267.9 mW, 253.7 mW of it SRAM (estimate) | sign-off `power` |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 and 20 | sign-off `mutants` |

The block is one flat level, so flat timing across a hierarchy does not apply. Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## RTL freeze

The RTL is frozen at commit 48afec7, which holds the RTL as frozen. From then on an RTL change needs a reason from a report, a review or a failing test. At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline is 414.72 by 257.04 um (bounding box 106,600 um2, L 79,950 um2), set by the macro rows. At 62% utilization the same cells would need 22,760 um2 of rows against the 30,938 um2 that the macros leave.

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

It runs the reference model's own checks and a fresh generation of the bench cases, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design. `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off and the project's own checks.
