# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block with 46 SRAM macros, built around a candidate crossbar with a five-cycle read. One layout serves two speed grades, 1.41 GHz and 1.5 GHz.

![Routed layout of release 1.7, flow run 97, which release run 99 rebuilt byte for byte](doc/layout.png)

The specification, with the floorplan, the spare cells, the clocking and the power budget, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) with the notch pin table in [doc/notch_pins.rst](doc/notch_pins.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the metal-only ECO of release 1.3 in [doc/eco.rst](doc/eco.rst) and the release notes in [doc/release.rst](doc/release.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.7 is signed off at both grades.** `make signoff` from one clean checkout of commit d6b142e, with the release bars, laid out the block at 666 ps and signed that one layout off under both grades' configurations: `signoff/cooma_eepp.toml` gave **SIGNOFF PASS** with setup +57.4 ps and 125.8 mW against the budget of 160 mW, and `signoff/cooma_eepp_1g5.toml` gave **SIGNOFF PASS** with setup +14.4 ps and 133.4 mW against 170 mW, 29 checks passed and none failed under each. Every one of the project's own checks passed ([runs/29-latency-limit.rst](runs/29-latency-limit.rst), release run 99). The figures below come from release run 99 on commit d6b142e unless a row names another run. `tb/pending` is empty. Hand-off run 100, `make handoff` on the same layout in the development build at commit d6b142e, wrote every view with each grade's constraints and read each back, and its LEF abstract equals that of releases 1.3 to 1.6 byte for byte.

Release 1.7 mends two faults of release 1.6's RTL and lays the block out again on the same floorplan, flow and constraints ([doc/release.rst](doc/release.rst)). The record writes of the next report take lane turns that the search window does not count, so a report that waited for such a search and then ran its own under the following report's writes could answer after 11,000 cycles (11,016 at `LANES` = 8 in the new `back_to_back_8` run). Every search now stops 5,440 cycles after its start, which bounds every latency at 10,915 cycles, and a search without record writes never comes near that limit. Beat 2,557 of a transfer that runs on past its decisions was refused for one cycle and is now taken at once. Each fault has a testbench run that failed on release 1.6's RTL and passes now.

Open items:

- The macros' full-rate power from the specification, 99.2 mW at 1.41 GHz and 105.7 mW at 1.5 GHz, is 79% of the block's power and cannot be moved by the design. The power and IR-drop figures rest on it and are estimates. The candidate banks stay clocked throughout every report (4.3 mW of internal power at 1.41 GHz), and the clock tree, Vt and sizing were not tuned for power, because the budgets are met without it.
- Global routing ends with 10 tracks over the adjusted capacity. Detailed routing ends with no violation.
- No ECO has been run on release 1.7's spares, which follow the rule alone with a reach of 32.6 um from 15% of the 666 ps cycle. A register with less setup slack than that share may need spares from more than one cluster. Release 1.3's metal-only ECO rested on a cluster placed with its change in view ([runs/21-spare-cells.rst](runs/21-spare-cells.rst), [runs/22-metal-eco.rst](runs/22-metal-eco.rst)), so it shows what such spares can do, not what the rule gives an unforeseen change.
- Release run 99 caught 28 of 30 mutants over all modules and 18 of 20 in the control logic. Mutants 19 and 23 change only power and are caught only by the watch bench, which sign-off does not count at a release. Control mutant 94 holds the new branch of the decoder input's ready prediction at the value it always has, and control mutant 99 forces the correlator's overtake watch on in cycles where no port can see it. [runs/mutants.rst](runs/mutants.rst) gives the argument for each, and no bench catches them.
- 382 of 17,192 register next states in sign-off's RTL check rest on random cycles. They are arithmetic next states, and the project's equivalence checker proves the whole layout equal to the RTL ([runs/12-rtl-compare-points.rst](runs/12-rtl-compare-points.rst)).
- Sign-off's DRC runs on 200 of the die's 1,000 windows, as the command samples them.
- The hand-off `scan_shift` files cut the paths from `scan_en` to `ring_clk` registers, with a reason, and their port delays hold for this layout only. Only OpenROAD has read them.
- At `LANES` = 8 synthesis gives more cells than sign-off fits on this machine. Only `LANES` = 4 is laid out and signed off. The testbench runs at `LANES` = 8 on `long_jobs_8` and `back_to_back_8` and in `make latency-scan`.
- The search time limit is reached only under the record writes of an overlapping report, and no run at `LANES` = 4 reaches it (the scan's longest latency there, 10,833 cycles, had no search at the limit). So the sign-off bench cannot see a scheduler that ignores the limit. `back_to_back_8` and the scan at eight lanes, where both searches of the worst run end at the limit (10,911 cycles), can.
- A search that reaches the limit has tested a set that depends on the timing of the record writes. The testbench checks such a list only where the best combination of the whole window is a single, which every cut keeps, and does not predict `LAST_TESTED` after it. The reference model's lane schedule is an upper bound of the RTL's, compared with it on two write-free full windows only.
- The testbench's decoder-input rate check cannot mark a header that cuts a report or a beat that ends a report early, and the pace of dropped beats outside a transfer is neither documented nor checked. It accepts kind 0 on a list without gain whose weight equals `W`, the answer to a window without a valid combination, which no run produces. With any other weight it fails such a list, as it did on a copy of the RTL that sends kind 0 on every list without gain (`back_to_back`, `no-gain header 100d4131 has kind 0 and a weight other than W`).
- Sign-off's gate-level simulation runs without assertions, so on a netlist the stuck record write of release 1.5 shows only through the 4 of 6 stops in `back_to_back` that changed a list.
- The integration notes' clock arrivals, register counts, scan chains and model comparison come from hand-off run 100 on release 1.7's layout. Their figures of release 1.1's layout (flow run 40) were not measured again.
- `dec_in_valid` and `dec_out_ready` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an `OVERLAP` layer.

| Target | Limit | 1.41 GHz grade | 1.5 GHz grade | Run |
|---|---|---|---|---|
| Power at the workload, SS | 160 mW and 170 mW | 125.8 mW (release 1.4: 269.0 mW) | 133.4 mW (release 1.4: 285.9 mW) | sign-off `power` and `goals`, run 99; release 1.4 in run 75 |
| Outline, bounding box | at most 96,000 um2, ratio about 1.6 | 393.12 x 244.08 um, 95,953 um2, ratio 1.61 | the same layout | sign-off `goals`, run 99 |
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps and 666 ps | +57.4 ps | +14.4 ps | sign-off `slack`, `func`, run 99 |
| Hold at FF | 0 ps, and the flow's 10 ps | +11.9 ps in both modes, at a correlator register; removal +14.2 ps (`ring_rst_n`); flow +12.4 ps | the same | sign-off `slack`, run 99; flow run 97 |
| SRAM inputs and clock skew, FF | | least hold +13.8 ps (256x64), +15.3 ps (256x128), +18.8 ps (128x64); skew at most +20.3 ps, mean +3.4, +1.9 and +8.4 ps; least hold elsewhere +11.9 ps in this script's timing | the same layout | `make sram-hold`, run 99 |
| Scan shift at 100 MHz | 10 ns | +433.6 ps setup at SS | +390.6 ps setup at SS | sign-off `slack`, `scan_shift`, run 99 |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs; worst stage +258.5 ps at SS | 5 on all 32 pairs; worst stage +215.5 ps at SS | `scripts/count_read_stages.py`, `scripts/read_timing.tcl` in run 99 |
| Flip list latency | 11,000 cycles | at most 10,915 cycles for every legal input, by the search time limit; 10,532 on the bench runs; 10,911 in `make latency-scan` (`LANES` = 8) and 11,016 on release 1.6's RTL in `back_to_back_8` | the same | sign-off `bench` and `goals`, run 99; `make latency-scan`; run record 29 |
| Utilization | 62% of the rows left by macros and halos | 76.9% of the layout's rows final | the same layout | `scripts/check_floorplan.py` in run 99 |
| Spare cells | about 1%, every register of the named units within reach of each type | 54 clusters, 1,296 cells; farthest register 27.3 um from a type, reach 32.6 um | the same layout | `flow/spares.tcl`; `scripts/spare_reach.py` in run 99 |
| Cells | about 85,000 | 90,861 synthesized, 114,006 in the layout | the same layout | sign-off `size`, run 99 |
| SLVT share | at most 25% | 21.69% | the same layout | `scripts/check_vt.py` in run 99 |
| Static IR drop per rail | 2.5%, of which the block 2.0% | 0.50% VDD, 0.58% VSS | 0.53% VDD, 0.62% VSS | sign-off `ir`, run 99 |
| Clock-pin slew at TT | 60 ps | 32.0 ps; port register skew at most 11.6 ps in `func` | the same | sign-off `clocks`, run 99 |
| Notch-edge pins | as the notch pin table gives | 55 of 55 | the same layout | `scripts/check_pin_order.py` in run 99 |
| Router violations | none | 0; 10 tracks of global-route overflow | the same layout | sign-off `routing`, run 99; flow run 97 |
| Scan shift through every chain | 16 chains | 16 pass (1,088 to 1,097 flops on each `clk` chain) | the same layout | scan shift simulation in run 99 |
| SRAM clock gates | no enabled cycle dropped | 38 watched, none missed on four tests | the same RTL | `scripts/check_sram_gates.sh` in run 99 |
| No control output unknown after reset | none | none | the same layout | four-state reset check in run 99 |
| Coverage, lines and branches | 90% | 99.5% and 98.1% | the same | sign-off `coverage`, run 99 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30 and 18 of 20 | the same | sign-off `mutants`, run 99 |
| DRC, LVS, gate-level simulation, equivalence | clean | pass; DRC on 200 of 1,000 windows; the project's proof of the layout against the RTL EQUIVALENT | the same | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl` and the project's proof, run 99 |
| Hand-off views | every view read back; constraints for each grade | pass; every register and SRAM clocked; models within 9.7 ps (slow) and 6.8 ps (fast) of the flat layout; LEF abstract equal to release 1.6's | | hand-off run 100 |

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
| 1.6 | none | no tag | 7cff8e0 (run 94) | `git checkout 7cff8e0`, then `make final`, `make signoff`, `make handoff` |
| 1.7 | none | no tag | d6b142e (run 99) | `git checkout d6b142e`, then `make final`, `make signoff`, `make handoff` |

The record of release 1.2 ([runs/19-release-1-2.rst](runs/19-release-1-2.rst)) names b479b4e as `v1.1`. The other tags' commits are inferred as the last commit before the next release's first change, since the records say only that the tagged commit differs from the release run's in documents. For `v1.0` the records leave four commits (cc3360b, 3ceda8f, 709c05d, e259da3), which hold the same sources. Release 1.0 is rebuilt from c36d9ea, from which its second sign-off and hand-off ran (runs 38 and 39), because 28f7bbf predates the LEF abstract of its hand-off. [doc/release.rst](doc/release.rst), Releases and their commits, says how each commit was found.

Beside today's lock, which holds release 1.5's limits with their power goals and no longer the top-level testbench, `signoff lock` passes from checkouts of a4ab04c (release 1.5), 7cff8e0 (release 1.6) and d6b142e (release 1.7), and fails from 1cd5500 (release 1.4) and e7d59e4 (release 1.3) on both limits files. Releases 1.4 and earlier also miss the power goals, so none of their rebuilds can give SIGNOFF PASS beside today's lock.

## Rebuild, sign off and hand off

| Command | What it does | Time |
|---|---|---|
| `make final` | synthesis at 666 ps and the layout flow, spares included, to the routed, extracted and repaired layout in `build/` | 15 min (flow run 97) |
| `make signoff` | clones the repository, rebuilds the layout in the clone, runs the whole sign-off under both grades' configurations and then the project's own checks | 1 h 46 min on six cores, beside `make handoff` and CI (release run 99) |
| `make signoff-checks` | the same on the layout in `build/`, without the clone | |
| `make handoff` | GDS, LEF abstract, Liberty at each corner, netlist, SPEF and each grade's stand-alone constraints of the layout in `build/handoff/`, each read back | 28 min after the flow (hand-off run 100) |
| `make sram-hold` | the least hold into each SRAM and the skew of its clock to the registers that launch into it, with a sign-off run's fast-corner parasitics | 5 min |
| `make paths-STAGE` | the worst path of each endpoint at a stage, sorted into classes by the units of its start and end | 1 min |
| `make spare-picture` | the picture of the spare clusters in `runs/24-spare-cells.png` | 1 min after `make final` |
| `make ci` | the test command below | 14 min |
| `make bench-lanes-8` | the testbench built at `LANES` = 8 on the runs generated for eight lanes | 1 min |
| `make latency-scan` | the search time of every legal pool from the reference model at both lane counts, and three back-to-back reports on the RTL for every pool within 60 cycles of the longest search, each a single error among random checks; prints the longest latency and the searches that ran to the time limit at each lane count; fails on a latency over 11,000 cycles; `LATENCY_SEED` picks the random checks (81 unless set) | 7 min on four cores |
| `make ir-probe` | the static drop of a grid variant on the final placement, with a sign-off run's workload power | 3 min |

The release run was `make signoff CHECKOUT=/work/signoff-v17 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`. Give `CHECKOUT` a folder beside the one that holds the locked limits, or sign-off's `lock` check has nothing to compare. Make `build/` a link to a folder outside the repository before you build. The constraints take the main clock's period from `CLK_PERIOD_PS`, which the Makefile sets to 666 and each sign-off configuration sets for its grade.

## RTL freeze

The RTL is frozen at commit 48afec7. From then on an RTL change needs a reason from a report, a review or a failing test. Six changes have been made to the RTL itself since freeze. Commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). Commit 0155c0a folds release 1.2's ECO, the kind and no-gain header fields, into the RTL, model, bench and cases, because release 1.3 lays the base out again in all layers and release 1.2's patches would otherwise have to be carried on. Commit 8a9d53e folds release 1.3's change, a no-gain list sent as its header alone, into the RTL, model, bench and cases for the same reason: release 1.4's layout is built again in all layers. The metal-only ECO stage stays in `eco/` as it was last run on release 1.3, outside the build and CI, and runs with `make eco` from commit e7d59e4 ([doc/eco.rst](doc/eco.rst)). The 1.5 GHz grade needed no RTL change ([runs/24-speed-grade.rst](runs/24-speed-grade.rst)). Commit 9e7a5d9 gives each sample bank, the shift table and the syndrome map a clock gate of its own in its SRAM wrapper, because sign-off's power on release 1.4's layout put 144 mW in their clock pins and release 1.5 has a power budget ([runs/26-power-recovery.rst](runs/26-power-recovery.rst)). Commit 8a3a55e mends four faults of release 1.5, each shown by a testbench run that failed before it: a record write left on when a report is stopped in its front end during another report's search, searches that ran up to 1,000 cycles past the window with long jobs, decision beats of expired and aborted reports taken one every second cycle, and a first syndrome beat refused after beats dropped without `dec_in_last` ([runs/28-four-faults.rst](runs/28-four-faults.rst)). Commit 27ab2d6 mends two faults of release 1.6, each shown by a testbench run that failed before it: a report that waited for a search slowed by record writes answered after 11,000 cycles, which a search time limit of 5,440 cycles now bounds, and beat 2,557 of a transfer running on past its decisions was refused for a cycle ([runs/29-latency-limit.rst](runs/29-latency-limit.rst)). No ECO stage was needed for release 1.7, which is laid out again in all layers. At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline was fixed from these cells at 96,000 um2 at most, and the macro plan was redrawn for it ([runs/14-fixed-outline.rst](runs/14-fixed-outline.rst)).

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

It runs the reference model's own checks and a fresh generation of the bench cases, the lane range check, the SRAM clock gate check, the testbench at eight lanes, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size, spares included, to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design under both grades' configurations. `.ci/run` passed from a clean clone of commit d6b142e with an empty `HOME` in 13 minutes 36 seconds, beside the release run, of 0d9258f in 11 minutes 42 seconds, alone on the machine, of bcd49bf in 10 minutes 48 seconds, and of 8a74736, with the five row-end singles in `zero_stop`, in 11 minutes 59 seconds. Later commits change documents, run records and bench cases only: commits 06ca9f6 and 44d9534 add five reports to the `zero_stop` run and change no design file, and the sign-off checks `bench`, `coverage` and `mutants` on their cases gave the figures of release run 99 (runs 101 and 102).
