# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block with 46 SRAM macros, built around a candidate crossbar with a five-cycle read. One layout serves two speed grades, 1.41 GHz and 1.5 GHz.

![Routed layout of release 1.4, flow run 72, which release run 73 rebuilt byte for byte](doc/layout.png)

The specification, with the floorplan, the spare cells and the clocking, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) with the notch pin table in [doc/notch_pins.rst](doc/notch_pins.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the metal-only ECO of release 1.3 in [doc/eco.rst](doc/eco.rst) and the release notes in [doc/release.rst](doc/release.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.4 is signed off at both grades.** `make signoff` from one clean checkout of commit 1cd5500, with the release bars, laid out the block at 666 ps and signed that one layout off under both grades' configurations: `signoff/cooma_eepp.toml` at the 1.41 GHz limits gave **SIGNOFF PASS**, 29 checks passed, none failed, and `signoff/cooma_eepp_1g5.toml` at the 1.5 GHz limits gave **SIGNOFF PASS**, 29 checks passed, none failed. Every one of the project's own checks passed ([runs/25-release-1-4.rst](runs/25-release-1-4.rst)). `make handoff` from a second clean checkout of 1cd5500 wrote every view of that layout, with stand-alone constraints for each grade, and read each back, and its LEF abstract equals release 1.3's byte for byte. The commits after 1cd5500 change documents, run records and pictures, and the default of a script option that the Makefile sets anyway. Every figure in the table below comes from release run 73 or hand-off run 74 on commit 1cd5500. `tb/pending` is empty.

Release 1.4 adds a 1.5 GHz grade on release 1.3's footprint ([doc/release.rst](doc/release.rst)). One layout, synthesized and laid out with the main clock at 666 ps, serves both grades, and its outline, pins, pin order and M9 straps are release 1.3's. Release 1.3's change, a no-gain list sent as its header alone, is folded into the RTL, model, bench and cases. The spares are placed by the rule alone, with a reach taken from the 666 ps cycle. How the layout reached 666 ps within the SLVT share is recorded in [runs/24-speed-grade.rst](runs/24-speed-grade.rst).

Open items:

- Hold inside the block is least at the address inputs of candidate bank 6, +0.9 ps at the fast corner, where the bank's clock arrives 28 ps after its address registers'. The level above should time the block flat there ([doc/integration.rst](doc/integration.rst)). A larger hold margin in the flow would have meant a new layout within this release.
- Global routing ends with 5 tracks over the adjusted capacity on 5 gcell edges, each with free tracks left. Detailed routing ends with no violation.
- Release 1.3's metal-only ECO rests on a spare cluster that was placed with its change in view. The cluster at the centre of the flip output's registers went into the base after ECO attempts of this same change had missed setup, in flow run 60 after a miss of 19.5 ps and moved in flow run 63 after misses of 11.2 and 3.5 ps ([runs/21-spare-cells.rst](runs/21-spare-cells.rst), [runs/22-metal-eco.rst](runs/22-metal-eco.rst)). It was not placed for the flip output's lower slack alone. So that ECO shows what spares placed with the change in view can do, not what the spare rule gives a change that was not foreseen. Release 1.4's spares follow the rule alone, fixed before any change is known, with no cluster for a particular change and a reach of 32.6 um from 15% of the 666 ps cycle. A register with less setup slack than that share may need spares from more than one cluster, and no ECO has been run on release 1.4's spares.
- Mutant 7, a stuck job-kind bit that only triple jobs read and that changes no port, pin or clock gate, survives every bench. Mutants 18 and 22 are caught only by the watch bench, which sign-off does not count at a release, so the design's own bench catches 27 of 30 ([runs/mutants.rst](runs/mutants.rst)).
- 407 of 55,078 compare points of sign-off's RTL check rest on random cycles. They are arithmetic next states, and the project's equivalence checker proves the whole layout equal to the RTL ([runs/12-rtl-compare-points.rst](runs/12-rtl-compare-points.rst)).
- Sign-off's DRC runs on 200 of the die's 1,000 windows, as the command samples them.
- The hand-off `scan_shift` files cut the paths from `scan_en` to `ring_clk` registers, with a reason, and their port delays hold for this layout only. Only OpenROAD has read them.
- At `LANES` = 8 synthesis gives more cells than sign-off fits on this machine. Only `LANES` = 4 is laid out and signed off.
- `dec_in_valid` and `dec_out_ready` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an `OVERLAP` layer.

| Target | Limit | 1.41 GHz grade | 1.5 GHz grade | Run |
|---|---|---|---|---|
| Outline, bounding box | at most 96,000 um2, ratio about 1.6 | 393.12 x 244.08 um, 95,953 um2, ratio 1.61 | the same layout | sign-off `goals`, run 73 |
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps and 666 ps | +58.6 ps | +15.6 ps | sign-off `slack`, `func`, run 73 |
| Hold at FF | 0 ps | +0.9 ps in `func` and `scan_shift` (candidate bank 6 address); removal +9.8 ps (`ring_rst_n`, `scan_shift`) | +0.9 ps, the same path; removal +9.8 ps | sign-off `slack`, run 73 |
| Scan shift at 100 MHz | 10 ns | +417.6 ps setup at SS | +374.6 ps setup at SS (the crossing bound is the grade's clk period) | sign-off `slack`, `scan_shift`, run 73 |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs; worst stage +255.0 ps at SS | 5 on all 32 pairs; worst stage +212.0 ps at SS | `scripts/count_read_stages.py`, `scripts/read_timing.tcl` in run 73; lane assertion in every bench run |
| Flip list latency | 11,000 cycles | 10,256 cycles | 10,256 cycles | sign-off `bench` and `goals`, run 73 |
| Utilization | 62% of the rows left by macros and halos | 67.8% of the plan's rows at the floorplan (65.8% at 709 ps in release 1.3), 77.2% of the layout's rows final (76.6% without the spares) | the same layout | `make plan`; `scripts/check_floorplan.py` in run 73 |
| Spare cells | about 1%, every register of the named units within reach of each type | 42 clusters, 1,092 cells; farthest register 28.2 um from a spare of a type, reach 32.6 um | the same layout | `flow/spares.tcl`; `scripts/spare_reach.py` in run 73 |
| Cells | about 85,000 | 96,517 synthesized, 114,520 in the layout | the same layout | sign-off `size`, run 73 |
| SLVT share | at most 25% | 18.66% | the same layout | `scripts/check_vt.py` in run 73 |
| Static IR drop per rail | 2.5%, of which the block 2.0% | 1.43% VDD, 1.47% VSS (block fed at its M9 straps) | 1.52% VDD, 1.56% VSS with the faster grade's macro power | sign-off `ir`, run 73 |
| Clock-pin slew at TT | 60 ps | 30.4 ps; port register skew at most 7.2 ps in `func` | 30.4 ps; port register skew at most 7.2 ps in `func` | sign-off `clocks`, run 73 |
| Notch-edge pins | as the notch pin table gives | 55 of 55, 0.072 um inside the edges; LEF abstract equal to release 1.3's | the same layout | `scripts/check_pin_order.py` in run 73; `make handoff`, run 74 |
| Router violations | none | 0; 5 tracks of global-route overflow | the same layout | sign-off `routing`, run 73 |
| Scan shift through every chain | 16 chains | 16 pass (the `clk` chains hold 1,084 to 1,093 flops, 84 spare flops among them) | the same layout | scan shift simulation in run 73 |
| No control output unknown after reset | none | none | the same layout | four-state reset check in run 73 |
| Coverage, lines and branches | 90% | 99.4% and 99.1% | 99.4% and 99.1% | sign-off `coverage`, run 73 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants`, run 73 |
| DRC, LVS, gate-level simulation, equivalence | clean | pass; DRC on 200 of 1,000 windows; 407 of 55,078 RTL compare points on random cycles; the project's proof of the layout against the RTL EQUIVALENT | pass, as at 1.41 GHz | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl` and the project's equivalence proof, run 73 |
| Power at the workload | | 269.0 mW at 1.41 GHz (estimate) | 285.9 mW at 1.5 GHz (estimate) | sign-off `power`, run 73 |
| Hand-off views | every view read back; every register clocked in both modes; constraints for each grade | pass; 16,324 `clk` and 756 `ring_clk` registers and 46 SRAMs clocked at both corners; models within 12.3 ps of the flat layout | pass, the same files but the grade's constraints | `make handoff`, run 74 |

Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates, and so do the power and IR-drop figures, which take the SRAMs' power from the specification. The figures of earlier releases are in [doc/release.rst](doc/release.rst).

## Releases

The repository holds no release tags, and a clone of main has none, so a command such as `git checkout v1.2` fails. Check out a release by its commit. Rebuild it from the commit of its release run, which is the commit that was signed off, and make `build/` a link to a folder outside the repository first.

| Release | Tag | Tag's commit | Release run's commit | Rebuild |
|---|---|---|---|---|
| 1.0 | `v1.0` | e259da3 (inferred) | 28f7bbf (run 36) | `git checkout c36d9ea`, then `make final`, `make signoff`, `make handoff` |
| 1.1 | `v1.1` | b479b4e | 3967f8a (run 43) | `git checkout 3967f8a`, then `make final`, `make signoff`, `make handoff` |
| 1.2 | `v1.2` | 4853abe (inferred) | c0b9e36 (run 47) | `git checkout c0b9e36`, then `make final`, `make eco`, `make signoff`, `make handoff` |
| 1.3 | `v1.3` | f0aa217 (inferred) | e7d59e4 (run 65) | `git checkout e7d59e4`, then `make final`, `make eco`, `make signoff`, `make handoff` |
| 1.4 | none | no tag | 1cd5500 (run 73) | `git checkout 1cd5500`, then `make final`, `make signoff`, `make handoff` |

The record of release 1.2 ([runs/19-release-1-2.rst](runs/19-release-1-2.rst)) names b479b4e as `v1.1`. The other tags' commits are inferred as the last commit before the next release's first change, since the records say only that the tagged commit differs from the release run's in documents. For `v1.0` the records leave four commits (cc3360b, 3ceda8f, 709c05d, e259da3), which hold the same sources. Release 1.0 is rebuilt from c36d9ea, from which its second sign-off and hand-off ran (runs 38 and 39), because 28f7bbf predates the LEF abstract of its hand-off. [doc/release.rst](doc/release.rst), Releases and their commits, says how each commit was found.

Beside today's lock, sign-off's `lock` check fails for every release before 1.4, because the lock holds release 1.4's bench and the 1.5 GHz limits. `signoff run signoff/cooma_eepp.toml --only lock` failed on that check from checkouts of c36d9ea, 3967f8a, c0b9e36 and e7d59e4, so none of these rebuilds can give SIGNOFF PASS beside it.

## Rebuild, sign off and hand off

| Command | What it does | Time |
|---|---|---|
| `make final` | synthesis at 666 ps and the layout flow, spares included, to the routed, extracted layout in `build/` | 6 min |
| `make signoff` | clones the repository, rebuilds the layout in the clone, runs the whole sign-off under both grades' configurations and then the project's own checks | 2 h 48 min on six cores, beside `make handoff` |
| `make signoff-checks` | the same on the layout in `build/`, without the clone | |
| `make handoff` | GDS, LEF abstract, Liberty at each corner, netlist, SPEF and each grade's stand-alone constraints of the layout in `build/handoff/`, each read back | 43 min with the flow |
| `make paths-STAGE` | the worst path of each endpoint at a stage, sorted into classes by the units of its start and end | 1 min |
| `make spare-picture` | the picture of the spare clusters in `runs/24-spare-cells.png` | 1 min after `make final` |
| `make ci` | the test command below | 24 min |
| `make ir-probe` | the static drop of a grid variant on the final placement, with a sign-off run's workload power | 3 min |

The release run was `make signoff CHECKOUT=/work/signoff-v14 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`. Give `CHECKOUT` a folder beside the one that holds the locked limits, or sign-off's `lock` check has nothing to compare. Make `build/` a link to a folder outside the repository before you build. The constraints take the main clock's period from `CLK_PERIOD_PS`, which the Makefile sets to 666 and each sign-off configuration sets for its grade.

## RTL freeze

The RTL is frozen at commit 48afec7. From then on an RTL change needs a reason from a report, a review or a failing test. Three changes have been made to the RTL itself since freeze. Commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). Commit 0155c0a folds release 1.2's ECO, the kind and no-gain header fields, into the RTL, model, bench and cases, because release 1.3 lays the base out again in all layers and release 1.2's patches would otherwise have to be carried on. Commit 8a9d53e folds release 1.3's change, a no-gain list sent as its header alone, into the RTL, model, bench and cases for the same reason: release 1.4's layout is built again in all layers. The metal-only ECO stage stays in `eco/` as it was last run on release 1.3 ([doc/eco.rst](doc/eco.rst)). The 1.5 GHz grade needed no RTL change ([runs/24-speed-grade.rst](runs/24-speed-grade.rst)). At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline was fixed from these cells at 96,000 um2 at most, and the macro plan was redrawn for it ([runs/14-fixed-outline.rst](runs/14-fixed-outline.rst)).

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

It runs the reference model's own checks and a fresh generation of the bench cases, the lane range check, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size, spares included, to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design under both grades' configurations. `.ci/run` passed from a clean clone of commit 1cd5500 with an empty environment in 23 minutes 36 seconds, while the release run shared the machine.
