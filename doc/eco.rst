Cooma-EEPP ECO of release 1.3
=============================

This ECO was last run on release 1.3. Release 1.4 folds its change into the RTL, model, bench and cases and lays the block out again in all layers, so the patches are no longer kept on main, and the make targets that applied them and ran the stage are gone with them. You rebuild and rerun it from commit e7d59e4, where ``make eco`` applies the patches to a copy of the sources and runs ``eco/eco.tcl`` on that commit's base. The stage's scripts, ``eco/eco.tcl``, ``eco/change.txt`` and ``eco/edit_netlist.py``, stay on main as they were run.

Release 1.3 sends a best-effort list whose no-gain flag is 1 as its header alone (*Cooma-EEPP specification*, Flip list). The change goes into the metal layers of release 1.3's routed base, where it rewires spare gates and their tie cells. No cell is added, removed, moved or resized, and fill and taps stay. The base itself, with its spare cells, is described in the specification's floorplan section (Spare cells).

At release 1.3 the RTL, model, bench and cases described the base, whose netlist still sent the data beats of a no-gain list, and release 1.2's ECO, which added the kind and no-gain fields, was folded into them.

The patch
---------

The change is kept in ``eco/`` as three patches, which ``make eco-src`` applies in order to a copy of the sources in ``build/eco/src``. The model came first, and the testbench change was written from the specification's new rows, apart from the RTL change.

====================  ===============================================================================
Patch                 Contents
====================  ===============================================================================
``1-model.patch``     Reference model and case generator
``2-rtl.patch``       ``flip_tx``: the flip count of the header, the last flag and the beat count come
                      from ``flips_sent``, which is 0 for a no-gain list
``3-bench.patch``     Testbench checks of the new rows, four reports added to the run ``header_flags``,
                      and the case files that the change alters
====================  ===============================================================================

The new checks are seen to fail on the base. With the model and bench patches but without ``2-rtl.patch``, the run ``header_flags`` fails with 17 errors, and ``model/check_model.py --fault alone`` puts the base behaviour back into the model and fails its checks.

``scripts/eco_design.py`` then writes ``build/eco/design.json`` and a synthesis file list, with every path led by the copy's folder, so that synthesis and sign-off read the patched copy from the top of the repository.

The gate-level change
---------------------

No tool computes a patch onto spare cells, so the change is written by hand in ``eco/change.txt`` against the base netlist, in terms of register pins and ports that keep their names through the layout flow. The patched RTL changes the next state of eight registers, and only while a header is loaded:

===============================  ==========================================================
Register                         Next state after the change
===============================  ==========================================================
``dec_out_data[13:10]``          the old next state, cleared while a no-gain header loads
``beats_left[2:0]``              the old next state, cleared while a no-gain header loads
``dec_out_last``                 the old next state, set while a no-gain header loads out of reset
===============================  ==========================================================

A no-gain header loads when the output can advance (``dec_out_valid`` low or ``dec_out_ready`` high), nothing is being sent, the context to send is held and its no-gain flop is set. The scan flops have inverted outputs only, so the context select is built as an AOI22 on the inverted outputs with one inverter for the select. ``dec_out_last`` has a synchronous reset, and the valid flop's old next state stands in for ``rst_n``, because it is high at a header load exactly when reset is off. The whole change is 16 gates:

=========  =====  =========================================================================
Type       Count  Use
=========  =====  =========================================================================
INV        2      context select, and the set term of ``dec_out_last``
AOI22      2      no-gain flag and held flag of the context to send
AND2       10     the load condition (2), clearing the eight bits (7), the reset term (1)
OAI21      1      the advance term, giving the active-low clear
OR2        1      setting ``dec_out_last``
=========  =====  =========================================================================

``eco/edit_netlist.py`` writes the base's synthesized netlist with the same 16 gates, and the equivalence checker proves that netlist equal to the patched RTL. On the base netlist itself the proof ends without an answer after 880 s, which counts as a failure.

The ECO stage
-------------

``eco/eco.tcl`` runs in the router's shell through the flow's ``run`` target on the base's final database and prints each step:

#. Read the change and find the nets that carry its signals: a register's inverted output, its old data net, or an input port behind its buffer.
#. Find the free spares, whose inputs are all on their cluster's tie nets and whose output drives nothing.
#. Time the changed registers on the placement estimate. Pick for each condition gate, in the order of the change, the nearest free spare of its type to the centre of the pins that it joins. Then pick for each gate in front of a register, the register with the least setup slack first, the nearest free spare to that register and its old driver, because the gate lengthens their path, which is the late one.
#. Take the spare's inputs off the tie nets onto the change's nets, give its output a net of its own, and move each changed register's data input onto its gate.
#. Time the changed registers on the placement estimate again, and report any miss. The estimate gave 7 to 21 ps less slack than the extracted layout on a trial run, so the extracted timing decides.
#. Route the layout globally, remove the wires of every net whose pins changed, tie nets included, and route those nets globally and in detail.
#. Check that no cell was added, removed, moved, resized or swapped, and write the database.

The flow's own final stage then extracts the layout and writes the GDS, and ``make eco`` times both modes at both corners and fails if either misses, so that other spares can be chosen. ``scripts/eco_slack.tcl`` reports the slack of the changed registers alone.

Sign-off
--------

The ECO has its own configuration, ``signoff/cooma_eepp_eco.toml``. It includes the same locked limits and takes the patched copy as its design, so that the RTL check proves the ECO's layout against the patched RTL. Its ``files.synth`` is the edited netlist above. Its ``[frozen]`` table starts from the base's final DEF and keeps the ports, pins, pin order, outline, clock tree, the placement of every cell and the base layers. The goals were committed before the first ECO run.

==================  =====  ===========================================================================
Figure              Bound  Derivation
==================  =====  ===========================================================================
``cells_added``     0      A metal-only change
``cells_removed``   0      A metal-only change
``cells_moved``     0      A metal-only change
``cells_resized``   0      A metal-only change
``nets_rerouted``   130    The 16 gate outputs, the 9 nets that the gates read, the 8 old data nets and
                           two tie nets for each gate's cluster give at most 65 nets of the ECO's own.
                           The router may move one neighbouring net for each.
==================  =====  ===========================================================================

``make eco-signoff-checks`` also runs the project's own checks on the ECO's layout: the full equivalence proof against the patched RTL, the scan shift simulation through every chain, the four-state reset check on the patched RTL and the final netlist, the five-cycle read count and timing, and the Vt, floorplan and pin-order checks.
