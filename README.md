# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block at 1.41 GHz with 46 SRAM macros, built around a candidate crossbar with a five-cycle read.

![Routed base of release 1.3, flow run 63, which release run 65 rebuilt byte for byte](doc/layout.png)

The specification, with the floorplan, the spare cells and the clocking, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) with the notch pin table in [doc/notch_pins.rst](doc/notch_pins.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the metal-only ECO of release 1.3 in [doc/eco.rst](doc/eco.rst) and the release notes in [doc/release.rst](doc/release.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.3 is signed off.** `make signoff` from one clean checkout of commit e7d59e4, with the release bars, laid out the base of release 1.3 in all layers with its spare cells, ran the metal-only ECO on its routed database and gave **SIGNOFF PASS on both levels**: `cooma_eepp`, the base, 29 checks passed, none failed; and `cooma_eepp_eco`, the ECO's layout under its own configuration with `[frozen]`, `base_layers` and the zero-cell goals, 30 checks passed, none failed. Every one of the project's own checks passed on both ([runs/23-release-1-3.rst](runs/23-release-1-3.rst)). `make handoff` from a second clean checkout of e7d59e4 wrote every view from the ECO's database and read it back; its LEF abstract equals the base's, and release 1.2's, byte for byte. The commits after e7d59e4 change documents, run records, pictures, the make target that draws them and a by-hand slack script only, and the release is tagged `v1.3`. Every figure in the table below comes from release run 65 or hand-off run 66 on commit e7d59e4. `signoff/pending` is empty.

Release 1.3 has two parts ([doc/release.rst](doc/release.rst)). The base is laid out again in all layers, with release 1.2's ECO folded into the RTL, model, bench and cases, and 40 clusters of spare cells (1,040 cells, 1.04% of the standard cells) spread by the logic. A best-effort list with no gain is then sent as its header alone, by an ECO that rewires 16 spare gates and 4 tie nets in the metal layers of the base's routed database and adds, removes, moves or resizes no cell ([doc/eco.rst](doc/eco.rst), [runs/22-metal-eco.rst](runs/22-metal-eco.rst)). Release 1.2 is still built from its tag: `git checkout v1.2`, then `make handoff` builds its layouts and views, and `make signoff` signs it off.

Open items:

- Global routing of the base ends with 3 tracks over the adjusted capacity on 3 gcell edges, each with free tracks left. The crossbar's band above the candidate banks is held to 70% density during placement, which took the count from 10 to 2 on the same netlist; what is left follows the placement ([runs/20-routing-overflow.rst](runs/20-routing-overflow.rst)). Detailed routing ends with no violation.
- One mutant survives the design's own bench: a stuck job-kind bit that only triple jobs read and that changes no port, pin or clock gate ([runs/mutants.rst](runs/mutants.rst)). The watch bench catches the two mutants that change only power, but sign-off counts it only outside a release.
- 393 of 55,074 compare points of sign-off's RTL check on the base rest on random cycles. They are arithmetic next states, and the project's equivalence checker proves the whole layout equal to the RTL ([runs/12-rtl-compare-points.rst](runs/12-rtl-compare-points.rst)).
- The reach of the spares is set for paths with 106 ps of setup slack. The flip output's registers keep less, so it has a cluster of its own at its centre, and a change elsewhere on such a path may need spares from more than one cluster.
- Sign-off's DRC ran on 200 of the die's 1,000 windows, as the command samples them.
- The hand-off `scan_shift` files cut the paths from `scan_en` to `ring_clk` registers, with a reason, and their port delays hold for this layout only. Only OpenROAD has read them.
- At `LANES` = 8 synthesis gives 112,623 cells, above the size at which sign-off fits this machine. Only `LANES` = 4 is laid out and signed off.
- `dec_in_valid` and `dec_out_ready` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an `OVERLAP` layer.

| Target | Limit | Measured (release 1.3) | Run and commit |
|---|---|---|---|
| Outline, bounding box | at most 96,000 um2, ratio about 1.6 | 393.12 x 244.08 um, 95,953 um2, ratio 1.61 | sign-off `goals`, release run 65, e7d59e4 |
| Utilization of the rows left by macros and halos | 62% | 65.8% of the plan's rows at the floorplan, 76.9% of the layout's rows final (76.3% without the spares) | `make plan`; `scripts/check_floorplan.py` in release run 65, e7d59e4 |
| Spare cells | about 1%, every register of the named units within reach of each type | 40 clusters, 1,040 cells, 119.0 um2; farthest register 26.4 um from a spare of a type, reach 35.6 um | `flow/spares.tcl`; `scripts/spare_reach.py` in release run 65, e7d59e4 |
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps | base +19.3 ps, ECO +18.8 ps (its new path from `dec_out_ready` to `dec_out_last`) | sign-off `slack`, `func`, release run 65, e7d59e4 |
| Hold at FF | 0 ps | base +6.8 ps in `func` and `scan_shift`, removal +4.9 ps (`ring_rst_n`, `scan_shift`); ECO +6.9 ps, removal +4.9 ps | sign-off `slack`, release run 65, e7d59e4 |
| Scan shift at 100 MHz | 10 ns | +413.3 ps setup at SS, +6.8 ps hold at FF | sign-off `slack`, `scan_shift`, release run 65, e7d59e4 |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs; worst stage +240.6 ps at SS (lane 0, bank 0, edge 4) | `scripts/count_read_stages.py`, `scripts/read_timing.tcl` in release run 65, e7d59e4; lane assertion in every bench run |
| Flip list latency | 11,000 cycles | 10,256 cycles | sign-off `bench` and `goals`, release run 65, e7d59e4 |
| No-gain list, header alone | count 0 and `dec_out_last` on the header | seen and checked for each kind, and with `dec_out_ready` low behind it, in bench run `header_flags` on the ECO's patched RTL and its layout | sign-off `bench` and `gatesim` of `cooma_eepp_eco`, release run 65, e7d59e4 |
| Cells | about 85,000 (planned about 92,300) | 92,441 synthesized | sign-off `size`, release run 65, e7d59e4 |
| ECO size | no cell added, removed, moved or resized; at most 130 nets rerouted | 0, 0, 0, 0; 38 nets rerouted (37 of the ECO's own) | sign-off `frozen` and `goals`, release run 65, e7d59e4 |
| Frozen ports, pins, pin order, outline, clock tree, placement, base layers | unchanged | 0 changes | sign-off `frozen`, release run 65, e7d59e4 |
| SLVT share | at most 25% | 20.33% | `scripts/check_vt.py` in release run 65, e7d59e4 |
| Static IR drop per rail | 2.5%, of which the block 2.0% | 1.51% VDD, 1.64% VSS (block fed at its M9 straps) | sign-off `ir`, release run 65, e7d59e4 |
| Clock-pin slew at TT | 60 ps | 28.6 ps; port register skew at most 8.8 ps in `func` | sign-off `clocks`, release run 65, e7d59e4 |
| Notch-edge pins | as the notch pin table gives | 55 of 55, 0.072 um inside the edges | `scripts/check_pin_order.py` in release run 65, e7d59e4 |
| Router violations | none | 0; 3 tracks of global-route overflow on the base | sign-off `routing` and the ECO's router, release run 65, e7d59e4 |
| Scan shift through every chain | 16 chains | 16 pass (the `clk` chains hold 1,084 to 1,092 flops, 80 spare flops among them) | scan shift simulation in release run 65, e7d59e4 |
| No control output unknown after reset | none | none | four-state reset check in release run 65, e7d59e4 |
| Coverage, lines and branches | 90% | 99.4% and 99.1% | sign-off `coverage`, release run 65, e7d59e4 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants`, release run 65, e7d59e4 |
| DRC, LVS, gate-level simulation, equivalence | clean | pass on both levels; DRC on 200 of 1,000 windows; the project's proof of the ECO's layout against the patched RTL EQUIVALENT | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl` and `tools/eqcheck.sh`, release run 65, e7d59e4 |
| Power at the workload | | 269.1 mW (estimate) | sign-off `power`, release run 65, e7d59e4 |
| Hand-off views | every view read back; every register clocked in both modes; LEF abstract equal to the base's | pass; 16,320 `clk` and 756 `ring_clk` registers and 46 SRAMs clocked at both corners; LEF abstract equal to the base's and to release 1.2's | `make handoff`, run 66, e7d59e4 |

Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates, and so do the power and IR-drop figures, which take the SRAMs' power from the specification. Release 1.2's own figures are in [doc/release.rst](doc/release.rst).

## Rebuild, sign off and hand off

| Command | What it does | Time |
|---|---|---|
| `make final` | synthesis and the layout flow, spares included, to the routed, extracted base in `build/` | 8 min |
| `make signoff` | clones the repository, rebuilds the base and the ECO in the clone, and runs the whole sign-off and the project's own checks on both | 2 h 40 min on six cores, beside `make handoff` |
| `make eco` | applies the patches in `eco/` to a copy of the sources and runs the metal-only ECO on the base's routed layout, to GDS and SPEF; fails if the extracted timing misses | 1 min after `make final` |
| `make eco-signoff-checks` | sign-off under `signoff/cooma_eepp_eco.toml` and the project's own checks on the ECO's layout | 1 h 20 min on six cores |
| `make handoff` | GDS, LEF abstract, Liberty at each corner, netlist, SPEF and stand-alone constraints of the ECO's layout in `build/handoff/`, each read back, and the LEF abstract compared with the base's | 27 min with the flow |
| `make spare-picture` | the pictures of the base's spare clusters and of the spares that the ECO used, in `runs/` | 1 min after `make eco` |
| `make ci` | the test command below | 15 min |
| `make ir-probe` | the static drop of a grid variant on the final placement, with a sign-off run's workload power | 3 min |

The release run was `make signoff CHECKOUT=/work/signoff-v13 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`. Give `CHECKOUT` a folder beside the one that holds the locked limits, or sign-off's `lock` check has nothing to compare. Make `build/` a link to a folder outside the repository before you build.

## RTL freeze

The RTL is frozen at commit 48afec7. From then on an RTL change needs a reason from a report, a review or a failing test. Three changes have been made to the RTL itself since freeze. Commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). Commit 0155c0a folds release 1.2's ECO, the kind and no-gain header fields, into the RTL, model, bench and cases, because release 1.3 lays the base out again in all layers and release 1.2's patches would otherwise have to be carried on. Release 1.4 folds release 1.3's change, a no-gain list sent as its header alone, into the RTL, model, bench and cases for the same reason: its layout is built again in all layers, so a patch on a copy of the sources would only have to be carried on. The metal-only ECO stage stays in `eco/` as it was last run on release 1.3 ([doc/eco.rst](doc/eco.rst)). At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline was fixed from these cells at 96,000 um2 at most, and the macro plan was redrawn for it ([runs/14-fixed-outline.rst](runs/14-fixed-outline.rst)).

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

It runs the reference model's own checks and a fresh generation of the bench cases, the lane range check, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size, spares included, to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design. For the ECO of release 1.3 it checks the patched copy's model and regenerates its cases, runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` under `signoff/cooma_eepp_eco.toml` on the patched copy of the sources, and runs the metal-only ECO stage on the CI flow's routed base, followed by sign-off's `bench`, `frozen`, `placement` and `goals`. `.ci/run` passed from a clean clone of commit e7d59e4 with an empty environment in 15 minutes 2 seconds, with 38 nets rerouted and no cell changed.
