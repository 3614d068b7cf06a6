All SRAMs on the register tree
==============================

Flow run 18 takes the 36 sample banks off the tree builder's macro tree, the last item of the clock plan that the layout had not met, and gives every SRAM clock pin a leaf buffer of its own. It is the first run made on this repository's history: the RTL, constraints and flow are those of commit 2cd92fd.

Cause
-----

Two open items of the first whole sign-off run had one cause, the SRAM clock pins:

- On the register tree the sample read missed by 204 ps after repair (record of the clock tree and routing). Each read selected one of 36 macro outputs by AND-OR across the left arm and registered the word at the spine in the macro's own cycle, and the macro's clock-to-output is 218 ps in its typical-only view, before the flow's 10% derate. The sample banks therefore stayed on the macro tree, whose earlier clock left that path 7 ps of slack.
- The ten SRAM clock pins that did hang on the register tree sat on the leaf net of their nearest register. A pin loads 25 fF, as much as about fifty flops, and the worst such leaf reached 60.246 ps of clock-pin slew at TT (60.058 ps on run 16), against the limit of 60 ps, at the syndrome map's register ``u_rx.syn_wr_data[62]``.

Fix
---

- RTL (``sample_banks``, ``correlator_bank``): the read word is selected in two register stages. The four banks of each column pair are ANDed with their one-hot select and ORed into a 64-bit register that the placer puts at the pair's channel mouth, and the nine pair registers are ORed into the word register at the spine. The correlator's decision delay line is one stage deeper, and its assertion now expects the data four cycles after the grant. The collision rule with the ingest is unchanged, because the macro is read in the same cycle as before. All 11 bench runs pass against the reference model; the longest flip-list latency moved from 10,254 to 10,256 cycles. Synthesis gives 92,314 cells (92,615 before): 906 more in the sample memory, and 1,348 fewer in the correlator from a different mapping of its adders.
- Flow (``clock_prepare.tcl``, ``post_cts.tcl``): all 46 SRAM clock pins are taken off before the tree. After it, each pin gets a copy of the leaf buffer of its nearest register, driven from that buffer's input net and placed halfway between register and pin, so that the macro sees its registers' latency and its own 25 fF stays off their leaf.

Result
------

At the start of the repair after the tree the worst path was the new first select stage, from the macro to ``u_samples.group_word[384]``, at -210.5 ps; the repair closed it with the rest:

=====================================  ==============  ==============
Figure (flow's own, extracted)         Run 16          Run 18
=====================================  ==============  ==============
Setup at SS, ``func``                  +9.7 ps         +20.7 ps
Hold at FF, ``func``                   +5.5 ps         +8.2 ps
Hold at FF, ``scan_shift``             +5.5 ps         +3.9 ps
Setup at SS, ``scan_shift``            +420.9 ps       +436.2 ps
Global-route overflow                  525 tracks      680 tracks
Router markers (notch-edge pins)       110             110
SLVT share                             18.0%           17.4%
Placed cells (with taps: 116,953)      112,908         112,972
Tree skew / worst register slew (SS)   81 ps           12.2 ps / 39.0 ps
Five-cycle read, worst stage at SS     +72.1 ps        +106.0 ps
=====================================  ==============  ==============

The tree figures are the tree builder's; run 16's 81 ps counted the sample banks on their macro tree. The five-cycle read figure comes from ``scripts/read_timing.tcl`` on the final layout; its worst stage is the crossbar return (edge 4) from bank 7 to lane 0. The overflow counts tracks over the adjusted capacity of gcell edges, with no edge short of real tracks, and detailed routing left only the notch-edge markers. The floorplan, pin-order, Vt, read-stage, scan-shift (16 of 16 chains) and four-state reset checks pass on this layout. The flow took 6.5 minutes on 8 threads after synthesis.

The whole sign-off run on this layout is recorded in the runs table and ``runs/signoff.csv``.

Ring reset removal
------------------

The whole sign-off run on run 18 failed one timing item, the removal check of ``ring_rst_n`` at the ring reset synchronizer in ``scan_shift`` at the fast corner:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail removal/scan_shift/FF: -0.000619 ns (at least 0), ring_rst_n to u_ring_reset.first_stage$_DFF_PN0_/RESETN

The port's budget is referred to the ring tree's mean arrival (97.9 ps at FF), and the synchronizer's two flops sit on a leaf of their own that arrives at 111.7 ps, so the two delay buffers put in before global routing (24.6 ps with the input buffer's 12.8 ps) fell 0.6 ps short. The ring synchronizer now gets three buffers and the main one keeps two (its removal slack was +29.3 ps). Flow run 19 is run 18 with that change: its databases are identical up to the clock tree, and global and detailed routing were run again.

=====================================  ==============  ==============
Figure                                 Run 18          Run 19
=====================================  ==============  ==============
Setup at SS, ``func`` (flow)           +20.7 ps        +10.8 ps
Hold at FF, both modes (flow)          +3.9 ps         +8.2 ps
Global-route overflow                  680 tracks      596 tracks
Router markers (notch-edge pins)       110             110
SLVT share                             17.4%           18.5%
Sign-off ``slack``, setup / hold       fail (removal)  +15.8 / +7.8 ps
=====================================  ==============  ==============

The 10 ps of setup between the two runs come from routing alone, since everything up to the tree is the same. Run 18's worst path ran in tester lane 2 (``prefix_a_pos[0]`` to ``base_ok``); run 19's runs in the correlator's matched filter (``high2[75]`` to ``d3[101]``), and its next paths are again in the lanes at +21.0 ps. The sign-off figures of run 19 come from ``signoff run --only slack`` on its layout.
