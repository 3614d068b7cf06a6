# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block with 46 SRAM macros, built around a candidate crossbar with a five-cycle read. One layout serves two speed grades, 1.41 GHz and 1.5 GHz.

![Routed layout of release 1.5, flow run 85, which release run 87 rebuilt byte for byte](doc/layout.png)

The specification, with the floorplan, the spare cells, the clocking and the power budget, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) with the notch pin table in [doc/notch_pins.rst](doc/notch_pins.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the metal-only ECO of release 1.3 in [doc/eco.rst](doc/eco.rst) and the release notes in [doc/release.rst](doc/release.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.5 is signed off at both grades, its power budgets included.** `make signoff` from one clean checkout of commit a4ab04c, with the release bars, laid out the block at 666 ps and signed that one layout off under both grades' configurations: `signoff/cooma_eepp.toml` gave **SIGNOFF PASS** with 125.4 mW against the budget of 160 mW, and `signoff/cooma_eepp_1g5.toml` gave **SIGNOFF PASS** with 133.0 mW against 170 mW, 29 checks passed and none failed under each. Every one of the project's own checks passed ([runs/27-release-1-5.rst](runs/27-release-1-5.rst), release run 87). The figures below come from release run 87 on commit a4ab04c unless a row names another run. `tb/pending` is empty. Hand-off run 90, `make handoff` in the clean checkout of hand-off run 88 updated to commit ff9407d, which changes only the hand-off read-back, wrote every view of that layout with each grade's constraints and read each back, and its LEF abstract equals release 1.4's and 1.3's byte for byte.

Release 1.5 cuts the block's power on the sustained workload to the specification's budgets, 160 mW at 1.41 GHz and 170 mW at 1.5 GHz, on release 1.4's footprint ([doc/release.rst](doc/release.rst)). Sign-off's power on release 1.4's layout put 144 mW of its 269 mW into the clock pins of the 36 sample banks, the shift table and the syndrome map, which drew the same energy on every edge whether enabled or not. Each of these 38 macros now has a clock gate of its own in its SRAM wrapper, open only in the cycles that enable it, and a testbench check fails on any enabled cycle that gives its macro no edge. The layout clocks each SRAM from a cell at its clock pin and repairs hold again on the extracted routed layout, so that the flow's 10 ps of hold margin holds in the extracted layout (*Cooma-EEPP design review*, case 35). How the layout was reached is recorded in [runs/26-power-recovery.rst](runs/26-power-recovery.rst).

Open items:

- The macros' full-rate power from the specification, 99.2 mW at 1.41 GHz and 105.7 mW at 1.5 GHz, is 79% of the block's power and cannot be moved by the design. The power and IR-drop figures rest on it and are estimates. The candidate banks stay clocked throughout every report (4.3 mW of internal power at 1.41 GHz), and the clock tree, Vt and sizing were not tuned for power, because the budgets are met without it.
- Global routing ends with 5 tracks over the adjusted capacity on 5 gcell edges, each with free tracks left. Detailed routing ends with no violation.
- No ECO has been run on release 1.5's spares, which follow the rule alone with a reach of 32.6 um from 15% of the 666 ps cycle. A register with less setup slack than that share may need spares from more than one cluster. Release 1.3's metal-only ECO rested on a cluster placed with its change in view ([runs/21-spare-cells.rst](runs/21-spare-cells.rst), [runs/22-metal-eco.rst](runs/22-metal-eco.rst)), so it shows what such spares can do, not what the rule gives an unforeseen change.
- Mutant 7, a stuck job-kind bit that only triple jobs read and that changes no port, pin or clock gate, survives every bench. Mutants 18 and 22 are caught only by the watch bench, which sign-off does not count at a release, so the design's own bench catches 27 of 30 ([runs/mutants.rst](runs/mutants.rst)).
- 399 of 17,123 register next states in sign-off's RTL check rest on random cycles. They are arithmetic next states, and the project's equivalence checker proves the whole layout equal to the RTL ([runs/12-rtl-compare-points.rst](runs/12-rtl-compare-points.rst)).
- Sign-off's DRC runs on 200 of the die's 1,000 windows, as the command samples them.
- The hand-off `scan_shift` files cut the paths from `scan_en` to `ring_clk` registers, with a reason, and their port delays hold for this layout only. Only OpenROAD has read them.
- At `LANES` = 8 synthesis gives more cells than sign-off fits on this machine. Only `LANES` = 4 is laid out and signed off.
- `dec_in_valid` and `dec_out_ready` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an `OVERLAP` layer.

| Target | Limit | 1.41 GHz grade | 1.5 GHz grade | Run |
|---|---|---|---|---|
| Power at the workload, SS | 160 mW and 170 mW | 125.4 mW (release 1.4: 269.0 mW) | 133.0 mW (release 1.4: 285.9 mW) | sign-off `power` and `goals`, run 87; release 1.4 in run 75 |
| Outline, bounding box | at most 96,000 um2, ratio about 1.6 | 393.12 x 244.08 um, 95,953 um2, ratio 1.61 | the same layout | sign-off `goals`, run 87 |
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps and 666 ps | +53.6 ps | +10.6 ps | sign-off `slack`, `func`, run 87 |
| Hold at FF | 0 ps, and the flow's 10 ps | +11.8 ps in both modes (a correlator scan input), +12.0 ps into the SRAMs; removal +16.3 ps (`ring_rst_n`); flow +12.2 ps | the same | sign-off `slack` and `make sram-hold`, run 87; flow run 85 |
| SRAM clock skew to launching registers, FF | | -5.7 to +15.2 ps, mean +3.4 ps (256x64), +4.5 ps (256x128), +5.4 ps (128x64) | the same layout | `make sram-hold`, run 87 |
| Scan shift at 100 MHz | 10 ns | +429.6 ps setup at SS | +386.6 ps setup at SS | sign-off `slack`, `scan_shift`, run 87 |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs; worst stage +287.8 ps at SS | 5 on all 32 pairs; worst stage +244.8 ps at SS | `scripts/count_read_stages.py`, `scripts/read_timing.tcl` in run 87 |
| Flip list latency | 11,000 cycles | 10,256 cycles | 10,256 cycles | sign-off `bench` and `goals`, run 87 |
| Utilization | 62% of the rows left by macros and halos | 77.3% of the layout's rows final | the same layout | `scripts/check_floorplan.py` in run 87 |
| Spare cells | about 1%, every register of the named units within reach of each type | 44 clusters, 1,144 cells; farthest register 26.1 um from a type, reach 32.6 um | the same layout | `flow/spares.tcl`; `scripts/spare_reach.py` in run 87 |
| Cells | about 85,000 | 91,326 synthesized, 114,485 in the layout | the same layout | sign-off `size`, run 87 |
| SLVT share | at most 25% | 14.22% | the same layout | `scripts/check_vt.py` in run 87 |
| Static IR drop per rail | 2.5%, of which the block 2.0% | 0.78% VDD, 0.68% VSS | 0.83% VDD, 0.72% VSS | sign-off `ir`, run 87 |
| Clock-pin slew at TT | 60 ps | 25.2 ps; port register skew at most 9.0 ps in `func` | the same | sign-off `clocks`, run 87 |
| Notch-edge pins | as the notch pin table gives | 55 of 55 | the same layout | `scripts/check_pin_order.py` in run 87 |
| Router violations | none | 0; 5 tracks of global-route overflow | the same layout | sign-off `routing`, run 87 |
| Scan shift through every chain | 16 chains | 16 pass (1,090 or 1,091 flops on each `clk` chain) | the same layout | scan shift simulation in run 87 |
| SRAM clock gates | no enabled cycle dropped | 38 watched, none missed on four tests | the same RTL | `scripts/check_sram_gates.sh` in run 87 |
| No control output unknown after reset | none | none | the same layout | four-state reset check in run 87 |
| Coverage, lines and branches | 90% | 99.4% and 99.1% | the same | sign-off `coverage`, run 87 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 | the same | sign-off `mutants`, run 87 |
| DRC, LVS, gate-level simulation, equivalence | clean | pass; DRC on 200 of 1,000 windows; the project's proof of the layout against the RTL EQUIVALENT | the same | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl` and the project's proof, run 87 |
| Hand-off views | every view read back; constraints for each grade | pass; every register and SRAM clocked; models within 10.0 ps (slow) and 5.5 ps (fast) of the flat layout; LEF abstract equal to release 1.4's | | hand-off run 90 |

Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates, and so do the power and IR-drop figures, which take the SRAMs' power at full rate from the specification. The figures of earlier releases are in [doc/release.rst](doc/release.rst).

## Releases

The repository holds no release tags, and a clone of main has none, so a command such as `git checkout v1.2` fails. Check out a release by its commit. Rebuild it from the commit of its release run, which is the commit that was signed off, and make `build/` a link to a folder outside the repository first.

| Release | Tag | Tag's commit | Release run's commit | Rebuild |
|---|---|---|---|---|
| 1.0 | `v1.0` | e259da3 (inferred) | 28f7bbf (run 36) | `git checkout c36d9ea`, then `make final`, `make signoff`, `make handoff` |
| 1.1 | `v1.1` | b479b4e | 3967f8a (run 43) | `git checkout 3967f8a`, then `make final`, `make signoff`, `make handoff` |
| 1.2 | `v1.2` | 4853abe (inferred) | c0b9e36 (run 47) | `git checkout c0b9e36`, then `make final`, `make eco`, `make signoff`, `make handoff` |
| 1.3 | `v1.3` | f0aa217 (inferred) | e7d59e4 (run 65) | `git checkout e7d59e4`, then `make final`, `make eco`, `make signoff`, `make handoff` |
| 1.4 | none | no tag | 1cd5500 (run 73) | `git checkout 1cd5500`, then `make final`, `make signoff`, `make handoff` |
| 1.5 | none | no tag | a4ab04c (run 87) | `git checkout a4ab04c`, then `make final`, `make signoff`, `make handoff` |

The record of release 1.2 ([runs/19-release-1-2.rst](runs/19-release-1-2.rst)) names b479b4e as `v1.1`. The other tags' commits are inferred as the last commit before the next release's first change, since the records say only that the tagged commit differs from the release run's in documents. For `v1.0` the records leave four commits (cc3360b, 3ceda8f, 709c05d, e259da3), which hold the same sources. Release 1.0 is rebuilt from c36d9ea, from which its second sign-off and hand-off ran (runs 38 and 39), because 28f7bbf predates the LEF abstract of its hand-off. [doc/release.rst](doc/release.rst), Releases and their commits, says how each commit was found.

Beside today's lock, sign-off's `lock` check fails for every release before 1.5, because the lock holds release 1.4's bench and the limits of release 1.5, with their power goals, which releases 1.4 and earlier also miss. `signoff run signoff/cooma_eepp.toml --only lock` failed on that check from checkouts of c36d9ea, 3967f8a, c0b9e36 and e7d59e4, so none of these rebuilds can give SIGNOFF PASS beside it. A checkout of 1cd5500, release 1.4, holds limits files without the power goals, which differ from today's locked copies.

## Rebuild, sign off and hand off

| Command | What it does | Time |
|---|---|---|
| `make final` | synthesis at 666 ps and the layout flow, spares included, to the routed, extracted and repaired layout in `build/` | 10 min |
| `make signoff` | clones the repository, rebuilds the layout in the clone, runs the whole sign-off under both grades' configurations and then the project's own checks | 2 h 15 min on six cores, beside `make handoff` and CI |
| `make signoff-checks` | the same on the layout in `build/`, without the clone | |
| `make handoff` | GDS, LEF abstract, Liberty at each corner, netlist, SPEF and each grade's stand-alone constraints of the layout in `build/handoff/`, each read back | 30 min with the flow with the flow |
| `make sram-hold` | the least hold into each SRAM and the skew of its clock to the registers that launch into it, with a sign-off run's fast-corner parasitics | 5 min |
| `make paths-STAGE` | the worst path of each endpoint at a stage, sorted into classes by the units of its start and end | 1 min |
| `make spare-picture` | the picture of the spare clusters in `runs/24-spare-cells.png` | 1 min after `make final` |
| `make ci` | the test command below | 19 min |
| `make ir-probe` | the static drop of a grid variant on the final placement, with a sign-off run's workload power | 3 min |

The release run was `make signoff CHECKOUT=/work/signoff-v15 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`. Give `CHECKOUT` a folder beside the one that holds the locked limits, or sign-off's `lock` check has nothing to compare. Make `build/` a link to a folder outside the repository before you build. The constraints take the main clock's period from `CLK_PERIOD_PS`, which the Makefile sets to 666 and each sign-off configuration sets for its grade.

## RTL freeze

The RTL is frozen at commit 48afec7. From then on an RTL change needs a reason from a report, a review or a failing test. Four changes have been made to the RTL itself since freeze. Commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). Commit 0155c0a folds release 1.2's ECO, the kind and no-gain header fields, into the RTL, model, bench and cases, because release 1.3 lays the base out again in all layers and release 1.2's patches would otherwise have to be carried on. Commit 8a9d53e folds release 1.3's change, a no-gain list sent as its header alone, into the RTL, model, bench and cases for the same reason: release 1.4's layout is built again in all layers. The metal-only ECO stage stays in `eco/` as it was last run on release 1.3 ([doc/eco.rst](doc/eco.rst)). The 1.5 GHz grade needed no RTL change ([runs/24-speed-grade.rst](runs/24-speed-grade.rst)). Commit 9e7a5d9 gives each sample bank, the shift table and the syndrome map a clock gate of its own in its SRAM wrapper, because sign-off's power on release 1.4's layout put 144 mW in their clock pins and release 1.5 has a power budget ([runs/26-power-recovery.rst](runs/26-power-recovery.rst)). At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline was fixed from these cells at 96,000 um2 at most, and the macro plan was redrawn for it ([runs/14-fixed-outline.rst](runs/14-fixed-outline.rst)).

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

It runs the reference model's own checks and a fresh generation of the bench cases, the lane range check, the SRAM clock gate check, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size, spares included, to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design under both grades' configurations. `.ci/run` passed from a clean clone of commit a4ab04c with an empty `HOME` in 18 minutes 34 seconds, while the release run shared the machine.
