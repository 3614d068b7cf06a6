# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block at 1.41 GHz with 46 SRAM macros, built around a candidate crossbar with a five-cycle read.

![Routed layout of flow run 40](doc/layout.png)

The specification, with the floorplan and clocking, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) with the notch pin table in [doc/notch_pins.rst](doc/notch_pins.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the release notes in [doc/release.rst](doc/release.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.1 is signed off.** `make signoff` from a clean checkout of commit 3967f8a, with the release bars, gave **SIGNOFF PASS: 29 checks passed, none failed**, and every one of the project's own checks passed ([runs/17-release-1-1.rst](runs/17-release-1-1.rst)). The layout is flow run 40's, rebuilt in the clone stage for stage, on the outline fixed at RTL freeze: 393.12 by 244.08 um (95,953 um2, ratio 1.61), with 65.8% of the plan's rows filled at the floorplan. It routes with no router violation. `make handoff` from a clean checkout of the same commit built and read back every view in 26 minutes. The commits after 3967f8a change documents and the layout picture only, and the release is tagged `v1.1`. A second `make signoff` with the release bars, from a clean checkout of commit 06b8d2b, gave SIGNOFF PASS again with the same figures and every own check passing. Every figure below comes from the first run and commit 3967f8a. `signoff/pending` is empty.

Release 1.1 fixes the findings of the review of release 1.0 ([doc/release.rst](doc/release.rst)). The block's static IR drop is 1.43% on VDD and 1.60% on VSS, within its share of 2.0% ([runs/16-grid-strengthening.rst](runs/16-grid-strengthening.rst)). The hand-off `scan_shift` constraints time every register, and elaboration stops for a `LANES` value outside 4 to 8.

Open items:

- Global routing ends with 24 tracks over the adjusted capacity on 24 gcell edges (18 in release 1.0), each with free tracks left, in the correlator's part of the spine and the crossbar's part of the lane strip, none at the new straps. The count moved between 15 and 29 with the placement in three grid variants. Detailed routing ends with no violation.
- One mutant survives the design's own bench: a stuck job-kind bit that only triple jobs read and that changes no port, pin or clock gate ([runs/mutants.rst](runs/mutants.rst)). The watch bench catches the two mutants that change only power, but sign-off counts it only outside a release.
- 390 of 54,988 compare points of sign-off's RTL check rest on random cycles. They are arithmetic next states, and the equivalence checker proves the whole netlists equal to the RTL ([runs/12-rtl-compare-points.rst](runs/12-rtl-compare-points.rst)).
- Sign-off's DRC ran on 200 of the die's 1,000 windows, as the command samples them.
- The hand-off `scan_shift` files hold `scan_en` on 577 named pins of its buffer tree, so they fit only the netlist they were written with, and only OpenROAD has read them.
- At `LANES` = 8 synthesis gives 112,623 cells, above the size at which sign-off fits this machine. Only `LANES` = 4 is laid out and signed off.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Outline, bounding box | at most 96,000 um2, ratio about 1.6 | 393.12 x 244.08 um, 95,953 um2, ratio 1.61 | sign-off `goals`, release run 43, 3967f8a |
| Utilization of the rows left by macros and halos | 62% | 65.8% of the plan's rows at the floorplan, 77.0% of the layout's rows final | `make plan`; `scripts/check_floorplan.py` in release run 43, 3967f8a |
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps | +21.0 ps | sign-off `slack`, `func`, release run 43, 3967f8a |
| Hold at FF | 0 ps | +8.3 ps in `func` and `scan_shift`; removal +5.6 ps (`ring_rst_n`, `scan_shift`) | sign-off `slack`, release run 43, 3967f8a |
| Scan shift at 100 MHz | 10 ns | +404.7 ps setup at SS, +8.3 ps hold at FF | sign-off `slack`, `scan_shift`, release run 43, 3967f8a |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs; worst stage +273.5 ps at SS (lane 3, bank 5, edge 4) | `scripts/count_read_stages.py`, `scripts/read_timing.tcl` in release run 43, 3967f8a; lane assertion in every bench run |
| Flip list latency | 11,000 cycles | 10,256 cycles | sign-off `bench` and `goals`, release run 43, 3967f8a |
| Cells | about 85,000 (planned about 92,300) | 92,268 synthesized | sign-off `size`, release run 43, 3967f8a |
| SLVT share | at most 25% | 21.3% | `scripts/check_vt.py` in release run 43, 3967f8a |
| Static IR drop per rail | 2.5%, of which the block 2.0% | 1.43% VDD, 1.60% VSS (block fed at its M9 straps) | sign-off `ir`, release run 43, 3967f8a |
| Clock-pin slew at TT | 60 ps | 25.2 ps; port register skew at most 10.8 ps in `func` | sign-off `clocks`, release run 43, 3967f8a |
| Notch-edge pins | as the notch pin table gives | 55 of 55, 0.072 um inside the edges | `scripts/check_pin_order.py` in release run 43, 3967f8a |
| Router violations | none | 0; 24 tracks of global-route overflow | flow runs 40 and 43, 3967f8a |
| Scan shift through every chain | 16 chains | 16 pass | scan shift simulation in release run 43, 3967f8a |
| No control output unknown after reset | none | none | four-state reset check in release run 43, 3967f8a |
| Coverage, lines and branches | 90% | 99.4% and 99.1% | sign-off `coverage`, release run 43, 3967f8a |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 (29 of 30 with the watch bench, outside a release) | sign-off `mutants`, release run 43, 3967f8a |
| DRC, LVS, gate-level simulation, equivalence | clean | pass; DRC on 200 of 1,000 windows; 390 of 54,988 compare points on random cycles | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl`, release run 43, 3967f8a |
| Power at the workload | | 269.2 mW (estimate) | sign-off `power`, release run 43, 3967f8a |
| Hand-off views | every view read back; every register clocked in both modes | pass; 16,238 `clk` and 756 `ring_clk` registers and 46 SRAMs clocked at both corners | `make handoff`, run 44, 3967f8a |

Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates, and so do the power and IR-drop figures, which take the SRAMs' power from the specification.

## Rebuild, sign off and hand off

| Command | What it does | Time |
|---|---|---|
| `make final` | synthesis and the layout flow to the routed, extracted layout in `build/` | 6 min |
| `make signoff` | clones the repository, rebuilds the layout in the clone, runs the whole sign-off and the project's own checks | 1 h 20 min on six cores |
| `make handoff` | GDS, LEF abstract, Liberty at each corner, netlist, SPEF and stand-alone constraints in `build/handoff/`, each read back | 30 min with the flow |
| `make ci` | the test command below | 21 min |
| `make ir-probe` | the static drop of a grid variant on the final placement, with a sign-off run's workload power | 3 min |

The release run was `make signoff CHECKOUT=../signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`. Give `CHECKOUT` a folder beside the one that holds the locked limits, or sign-off's `lock` check has nothing to compare. Make `build/` a link to a folder outside the repository before you build.

## RTL freeze

The RTL is frozen at commit 48afec7. From then on an RTL change needs a reason from a report, a review or a failing test. One change has been made since: commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline was fixed from these cells at 96,000 um2 at most, and the macro plan was redrawn for it ([runs/14-fixed-outline.rst](runs/14-fixed-outline.rst)).

## Tools this project needs

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS signs the block off |
| synthesis, place and route, simulation and equivalence tools | see [tools/README.rst](tools/README.rst) |
| OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout | the layout flow, the hand-off read-back and pictures |
| Verilator, Python 3 with NumPy | testbench and reference model |
| ImageMagick | the small layout picture |

## Test command

```
make ci
```

It runs the reference model's own checks and a fresh generation of the bench cases, the lane range check, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design.
