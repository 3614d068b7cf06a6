First whole sign-off run
========================

The first whole sign-off run took the routed layout of flow run 15 (runs table) with the RTL, constraints and bench then current (made before the history of this repository starts, whose commits were not kept), four cores and both modes at SS, TT and FF. The run was started on a copy of that layout, so that later flow runs could not change its inputs.

.. code-block:: text

   signoff run signoff/cooma_eepp.toml -D results=build/snap15 --out build/signoff/full1 -j 4

Results
-------

The routed layout of run 16 is pictured in ``doc/layout.png``; run 15 differs from it only in the wires beside the notch.


============  ========  ==================================================================
Check         Verdict   Figures and notes
============  ========  ==================================================================
lock          pass
design        pass
bench         pass      11 runs on the RTL; longest flip latency 10,254 cycles
coverage      pass      98.8% of lines, 98.6% of branches
size          pass      92,615 synthesized cells against 1.5 times the locked 170,000
structure     pass
equiv         pass      final netlist against the synthesized one, scan held off
rtl           pass      394 of 53,227 compare points rest on 20,000 random cycles
crossings     pass      9 of 9; the reset assertion is listed as "other" and not verified
placement     pass
macros        pass
grid          pass
parasitics    pass
corners       pass
slack         pass      func: setup +15.3 ps at SS, hold +6.6 ps at FF; scan_shift: setup
                        +455 ps at SS, hold +6.6 ps at FF; clock skew 38 ps
electrical    pass
sdc           pass
constrained   pass
exceptions    pass
power         pass      267.9 mW, of which 253.7 mW is the SRAM power that the limits state
ir            pass      1.85% on VDD and 1.91% on VSS, fed over the 26 M9 pin straps
lvs           pass      the SRAMs are black boxes; ASAP7 has no LVS deck, so metal and vias
                        were traced to the cells' pins
clocks        fail      clock-pin slew at TT 60.246 ps against 60 ps, on
                        ``u_rx.syn_wr_data[62]``, 1 of 16,407 pins, in both modes
routing       fail      15 wires within the spacing of the notch (10 on M4, 5 on M5)
drc           pass      219 of the die's 1,092 windows; 130,185 markers in 17 rules that
                        stock blocks break too are not judged
gatesim       pass      every run on the synthesized and the final netlist, from three
                        random starts and from all ones
mutants       pass      27 of 30 over all modules and 20 of 20 in control logic
goals         pass      longest flip latency 10,254 against 11,000
record        error     ``runs/signoff.csv`` has no row yet
============  ========  ==================================================================

The verdict was SIGNOFF FAIL: 26 checks passed, routing, clocks and record failed, and frozen, antenna, rebuilt, levels and faults had nothing to judge. The run took 2 hours on four cores.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3493 s
           fail slew/func/TT: 60.246 ps (at most 60), u_rx.syn_wr_data[62]$_DFF_P_/CLK; 1 of 16407 pins over
   PASS  ir           2 of 2 items passed, 3660 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M9; VSS over its 26 pin shapes on M9
   FAIL  routing      5 of 7 items passed, 3947 s
           fail rules/Metal_Spacing/M4: 10 in .../routing/violations.txt: dec_out_data[28] and obstruction ...

Diagnosis
---------

The routing faults lie where wires to the notch-edge pins run along the notch. Run 15 had the notch obstruction taken off M4 and M5, so the router let wires approach the notch closer than the metal spacing, which sign-off counts against the die's edge. The committed flow keeps the obstruction, and the router then leaves its own 110 markers between each notch pin and the notch, which no wire can mend. The pins must touch the notch edge to be reached from the notch's macros. Sign-off's routing check does not count a pin against the notch, only wires, so the layout of the committed flow (run 16) was checked again on its own:

.. code-block:: text

   signoff run signoff/cooma_eepp.toml -D results=build/snap16 --only routing,clocks --out build/signoff/final16 -j 4
   FAIL  routing      6 of 7 items passed, 1271 s
           fail pending/rules/Metal_Spacing/*: nothing fails under the pending row cooma_eepp:routing:rules/Metal_Spacing/*: remove the row

Every routing rule passes there, and the pending row was removed. The router's own 110 markers stay listed as ``flow_drc``. The same run found the clock-pin slew of run 16 at 60.058 ps on the same pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2586 s
           fail slew/func/TT: 60.058 ps (at most 60), u_rx.syn_wr_data[62]$_DFF_P_/CLK; 1 of 16407 pins over

The slew miss is one leaf of the ``clk`` tree in the decoder input, 0.25 ps over the limit at the typical corner. A scripted ECO that upsizes that leaf's driver on the routed database, or a tighter slew target for the tree builder, would clear it.

The flow's own drop analysis had read 12% with its own activity estimate of 0.5 W. Sign-off's figure rests on the workload's activity and the stated SRAM power, so it is the one that counts, and it is an estimate because the SRAM power comes only from the limits.

Five-cycle read in timing
-------------------------

``scripts/read_timing.tcl`` reads the final layout of run 16 with its extracted parasitics at the slow corner and the functional constraints, and reports the worst setup slack of each of the five stages for every lane and bank pair. No exception applies to these stages. The worst stage is the crossbar return (edge 4) from bank 5 to lane 3, at +72.1 ps, and every one of the 160 stages has a path with positive slack. The SRAM views are typical only and this script applies no extra derate to them, so the SRAM stages are estimates. Its first version matched no register by name and failed all 160 stages, which is how it fails on a bad input.

.. code-block:: text

   lane  bank     edge1    edge2    edge3    edge4    edge5
   3     5        362.5    349.5    219.9     72.1    166.3
   PASS: every stage of every lane and bank pair meets the slow corner
