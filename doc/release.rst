Release notes
=============

Release 1.0
-----------

Release 1.0 of ``cooma_eepp`` is tagged ``v1.0``. It is the block of commit 28f7bbf laid out on the outline fixed at RTL freeze, 393.12 by 244.08 um, and signed off by ``make signoff`` from a clean checkout with the release bars (``SIGNOFF_FLAGS=--release``). The tagged commit differs from that commit in the hand-off scripts and documents only, so ``make signoff`` and ``make handoff`` from a clean checkout of the tag rebuild the same layout and views.

The release contains:

- the RTL, the reference model, the testbench and its cases;
- the constraints of ``func`` and ``scan_shift``, and the synthesis, floorplan, scan, power grid, placement, clock tree and routing scripts;
- the sign-off configuration and the locked limits;
- the specification, interface, integration notes, notch pin table and design review;
- the run records;
- ``make handoff``, which builds the GDS, the LEF abstract, Liberty models at the slow and fast corners, the netlist with its scan chains, the SPEF and stand-alone constraints of both modes at both corners.

No view is committed. You build them from the tag.

Sign-off figures
----------------

The release run was ``make signoff`` from a clean checkout of commit 28f7bbf with ``SIGNOFF_FLAGS=--release``. It gave SIGNOFF PASS with 29 checks passed, none failed, and every project check passed (run record *Release sign-off from a clean checkout*). ``make signoff`` and ``make handoff`` from clean checkouts of commit c36d9ea, which differs from the tag in documents only, gave the same verdict and views.

=====================================  ===================  ===========================================
Target                                 Limit                Release 1.0
=====================================  ===================  ===========================================
Outline                                96,000 um2, ratio    393.12 x 244.08 um, 95,953 um2, ratio 1.61
                                       about 1.6
Utilization at the floorplan           62%                  65.8%
Setup at SS, ``func``                  709 ps               +20.4 ps
Hold at FF, both modes                 0 ps                 +8.1 ps; removal +5.0 ps
Five-cycle read, worst stage at SS     5 stages             5 on all 32 pairs, +238.7 ps
Flip list latency                      11,000 cycles        10,256 cycles
SLVT share                             25%                  18.1%
Static IR drop, block                  2.5% with the level  2.36% VDD, 2.20% VSS
                                       above
Clock-pin slew at TT                   60 ps                32.5 ps
Router violations                      none                 0
Coverage, lines and branches           90%                  99.4%, 99.1%
Mutants, all and control               26 of 30, 14 of 20   27 of 30, 20 of 20
Power at the workload                                       268.7 mW (estimate)
=====================================  ===================  ===========================================

Open items
----------

- The block's IR drop leaves the level above 0.14% on VDD and 0.30% on VSS, less than the 0.5% that the specification plans for it. The drop is at most 1.37% outside two spots, the corner gap's lowest rows and the shift table and syndrome map column.
- Global routing ends with 18 tracks over the adjusted capacity, each with free tracks left. Detailed routing ends with no violation.
- Mutant 7 (a job-kind bit read only by triple jobs) changes no port, pin or clock gate and survives. Mutants 18 and 22 are caught by the watch bench, which sign-off does not count at a release.
- 391 of 54,988 compare points of the RTL check rest on random cycles. The equivalence checker proves the whole netlists equal to the RTL.
- ``LANES`` above 8 is not stopped at elaboration.
- ``dec_in_valid`` and ``dec_out_ready`` reach logic behind their registers within their input budget.
- A level-above tool sees the notch only if its technology LEF defines an ``OVERLAP`` layer.
