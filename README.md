# Cooma-EEPP

Cooma-EEPP is the error-event post-processor of a hard-disk read channel. When the LDPC decoder fails a sector, the block correlates the error signal with eight programmable error events, keeps the best 16 events of each of the 64 sub-blocks, and tests singles, pairs and triples of them against the unsatisfied checks. It returns the flip list of the first combination that clears the syndrome, or else of the best one found. It is one flat ASAP7 block at 1.41 GHz with 46 SRAM macros, built around a candidate crossbar with a five-cycle read.

![Routed layout of the ECO of release 1.2, release run 47](doc/layout.png)

The specification, with the floorplan and clocking, is in [doc/specification.rst](doc/specification.rst). The behaviour at the ports and registers is in [doc/interface.rst](doc/interface.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst) with the notch pin table in [doc/notch_pins.rst](doc/notch_pins.rst), the review of the plan in [doc/design_review.rst](doc/design_review.rst), the ECO of release 1.2 in [doc/eco.rst](doc/eco.rst) and the release notes in [doc/release.rst](doc/release.rst). The runs that decided the design are recorded in [runs/](runs/). Notes on the tools, with their versions and which one runs each step, are in [tools/README.rst](tools/README.rst).

## Status

**Release 1.2 is signed off.** `make signoff` from one clean checkout of commit c0b9e36, with the release bars, rebuilt release 1.1's routed layout and ran the ECO of release 1.2 on it. It gave **SIGNOFF PASS on both levels**: `cooma_eepp_eco`, the ECO's layout under its own configuration with `[frozen]` and its goals, 30 checks passed, none failed; and `cooma_eepp`, release 1.1's layout, 29 passed, none failed. Every one of the project's own checks passed on both ([runs/19-release-1-2.rst](runs/19-release-1-2.rst)). `make handoff` from a second clean checkout of c0b9e36 wrote every view from the ECO's database and read it back in 19 minutes; its LEF abstract equals release 1.1's byte for byte. The commits after c0b9e36 change documents, run records and the layout picture only, and the release is tagged `v1.2`. Every figure in the table below comes from release run 47 or hand-off run 48 on commit c0b9e36. `signoff/pending` is empty.

Release 1.2 adds the kind and no-gain fields to bits 28 to 26 of the flip list header, as an ECO on release 1.1's routed database ([doc/eco.rst](doc/eco.rst), [runs/18-eco.rst](runs/18-eco.rst)). The ECO adds 108 cells, removes 3, moves none and reroutes 184 nets; no port, pin, clock or memory changes, and the worst slacks, IR drop and power are those of release 1.1. Release 1.1 is still built as before: its RTL, scripts and constraints are unchanged, `make final` rebuilds its routed layout and `make signoff-checks` signs it off; `make eco` applies the patches in `eco/` to a copy of the sources and runs the ECO stage on that layout.

Open items:

- Global routing of the layout ends with 24 tracks over the adjusted capacity on 24 gcell edges, each with free tracks left, in the correlator's part of the spine and the crossbar's part of the lane strip. The ECO's incremental route added none. Detailed routing ends with no violation.
- One mutant survives the design's own bench: a stuck job-kind bit that only triple jobs read and that changes no port, pin or clock gate ([runs/mutants.rst](runs/mutants.rst)). The watch bench catches the two mutants that change only power, but sign-off counts it only outside a release.
- 396 of 54,994 compare points of sign-off's RTL check on the ECO's layout (390 of 54,988 on release 1.1's) rest on random cycles. They are arithmetic next states, and the project's equivalence checker proves the whole ECO layout equal to the patched RTL ([runs/12-rtl-compare-points.rst](runs/12-rtl-compare-points.rst)).
- The ECO configuration's `files.synth` is release 1.1's synthesized netlist with the ECO's edits, which the cone script simulates equal to the patched RTL's own synthesis on 256 random patterns. With that resynthesized netlist itself, sign-off's `equiv` left 31 correlator registers undecided.
- The ECO's goals were written after its first trial runs, not before them.
- Sign-off's DRC ran on 200 of the die's 1,000 windows, as the command samples them.
- The hand-off `scan_shift` files cut the paths from `scan_en` to `ring_clk` registers, with a reason, and their port delays hold for this layout only. Only OpenROAD has read them.
- At `LANES` = 8 synthesis gives 112,623 cells, above the size at which sign-off fits this machine. Only `LANES` = 4 is laid out and signed off.
- `dec_in_valid` and `dec_out_ready` reach logic behind their registers within their input budget, and a level-above tool sees the notch only if its technology LEF defines an `OVERLAP` layer.

| Target | Limit | Measured (ECO's layout, release 1.2) | Run and commit |
|---|---|---|---|
| Outline, bounding box | at most 96,000 um2, ratio about 1.6 | 393.12 x 244.08 um, 95,953 um2, ratio 1.61 | sign-off `goals`, release run 47, c0b9e36 |
| Utilization of the rows left by macros and halos | 62% | 65.8% of the plan's rows at the floorplan, 77.1% of the layout's rows final | `make plan`; `scripts/check_floorplan.py` in release run 47, c0b9e36 |
| Main clock at SS, 0.63 V, 100 C, setup | 709 ps | +21.0 ps | sign-off `slack`, `func`, release run 47, c0b9e36 |
| Hold at FF | 0 ps | +8.3 ps in `func` and `scan_shift`; removal +5.6 ps (`ring_rst_n`, `scan_shift`) | sign-off `slack`, release run 47, c0b9e36 |
| Scan shift at 100 MHz | 10 ns | +404.7 ps setup at SS, +8.3 ps hold at FF | sign-off `slack`, `scan_shift`, release run 47, c0b9e36 |
| Five-cycle candidate read | 5 stages, every lane and bank | 5 on all 32 pairs; worst stage +273.5 ps at SS (lane 3, bank 5, edge 4) | `scripts/count_read_stages.py`, `scripts/read_timing.tcl` in release run 47, c0b9e36; lane assertion in every bench run |
| Flip list latency | 11,000 cycles | 10,256 cycles | sign-off `bench` and `goals`, release run 47, c0b9e36 |
| Header kind and no-gain fields | every status, kind and no-gain value | seen and checked in bench run `header_flags` | sign-off `bench` and `gatesim`, release run 47, c0b9e36 |
| Cells | about 85,000 (planned about 92,300) | 92,373 synthesized from the patched RTL | sign-off `size`, release run 47, c0b9e36 |
| ECO size | at most 120 added, 6 removed, 0 moved, 328 nets rerouted | 108 added, 3 removed, 0 moved, 184 nets rerouted | sign-off `frozen` and `goals`, release run 47, c0b9e36 |
| Frozen ports, pins, pin order, outline, clock tree, placement | unchanged but for the listed exceptions | 0 changes | sign-off `frozen`, release run 47, c0b9e36 |
| SLVT share | at most 25% | 21.34% | `scripts/check_vt.py` in release run 47, c0b9e36 |
| Static IR drop per rail | 2.5%, of which the block 2.0% | 1.43% VDD, 1.60% VSS (block fed at its M9 straps) | sign-off `ir`, release run 47, c0b9e36 |
| Clock-pin slew at TT | 60 ps | 25.2 ps; port register skew at most 10.6 ps in `func` | sign-off `clocks`, release run 47, c0b9e36 |
| Notch-edge pins | as the notch pin table gives | 55 of 55, 0.072 um inside the edges | `scripts/check_pin_order.py` in release run 47, c0b9e36 |
| Router violations | none | 0 (none left by the ECO's route); 24 tracks of global-route overflow | sign-off `routing` and the ECO's router, release run 47, c0b9e36 |
| Scan shift through every chain | 16 chains | 16 pass (chain 9 has 1,085 flops) | scan shift simulation in release run 47, c0b9e36 |
| No control output unknown after reset | none | none | four-state reset check in release run 47, c0b9e36 |
| Coverage, lines and branches | 90% | 99.4% and 99.1% | sign-off `coverage`, release run 47, c0b9e36 |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 of 30 and 20 of 20 | sign-off `mutants`, release run 47, c0b9e36 |
| DRC, LVS, gate-level simulation, equivalence | clean | pass; DRC on 200 of 1,000 windows; the project's proof of the ECO's layout against the patched RTL EQUIVALENT in 47 s | sign-off `drc`, `lvs`, `gatesim`, `equiv`, `rtl` and `tools/eqcheck.sh`, release run 47, c0b9e36 |
| Power at the workload | | 269.2 mW (estimate) | sign-off `power`, release run 47, c0b9e36 |
| Hand-off views | every view read back; every register clocked in both modes; LEF abstract unchanged | pass; 16,240 `clk` and 756 `ring_clk` registers and 46 SRAMs clocked at both corners; LEF abstract equal to release 1.1's | `make handoff`, run 48, c0b9e36 |

Figures of paths through the SRAMs rest on the kit's typical-only SRAM views and are estimates, and so do the power and IR-drop figures, which take the SRAMs' power from the specification. Release 1.1's own figures are in [doc/release.rst](doc/release.rst); on its rebuilt layout release run 47 gave them again.

## Rebuild, sign off and hand off

| Command | What it does | Time |
|---|---|---|
| `make final` | synthesis and the layout flow to the routed, extracted layout in `build/` | 6 min |
| `make signoff` | clones the repository, rebuilds release 1.1's layout and the ECO in the clone, and runs the whole sign-off and the project's own checks on both | 1 h 26 min on six cores |
| `make eco` | applies the patches in `eco/` to a copy of the sources, synthesizes it and runs the ECO stage on release 1.1's routed layout, to GDS and SPEF | 2 min after `make final` |
| `make eco-signoff-checks` | sign-off under `signoff/cooma_eepp_eco.toml` and the project's own checks on the ECO's layout | 40 min on six cores |
| `make handoff` | GDS, LEF abstract, Liberty at each corner, netlist, SPEF and stand-alone constraints of the ECO's layout in `build/handoff/`, each read back, and the LEF abstract compared with release 1.1's | 20 min with the flow |
| `make ci` | the test command below | 8 to 16 min |
| `make ir-probe` | the static drop of a grid variant on the final placement, with a sign-off run's workload power | 3 min |

The release run was `make signoff CHECKOUT=../signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`. Give `CHECKOUT` a folder beside the one that holds the locked limits, or sign-off's `lock` check has nothing to compare. Make `build/` a link to a folder outside the repository before you build.

## RTL freeze

The RTL is frozen at commit 48afec7. From then on an RTL change needs a reason from a report, a review or a failing test. Release 1.2's change stands apart from the frozen RTL, as a patch in `eco/` that reaches the layout as an ECO ([doc/eco.rst](doc/eco.rst)). One change has been made to the RTL itself since freeze: commit 6e68aca selects the sample read word in two register stages, so that the sample banks can join the register tree (the 204 ps miss in the record of the clock tree and routing). At freeze the synthesized cells took 12,144 um2 and, counted at the size of their scan twins, 14,113 um2. The outline was fixed from these cells at 96,000 um2 at most, and the macro plan was redrawn for it ([runs/14-fixed-outline.rst](runs/14-fixed-outline.rst)).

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

It runs the reference model's own checks and a fresh generation of the bench cases, the lane range check, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis with the Vt, read-stage and reset checks, the layout flow at full size to the final stage with the floorplan, pin-order, flow, scan-shift and equivalence checks, and the early sign-off of the placed design. For the ECO of release 1.2 it runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` under `signoff/cooma_eepp_eco.toml` on the patched copy of the sources, and the ECO stage itself on the CI flow's final layout, followed by sign-off's `bench`, `frozen`, `placement` and `goals`. `.ci/run` passed from a clean clone of commit c0b9e36 with an empty environment in 8 minutes 13 seconds.
