Compare points left to random cycles
====================================

The RTL check of the whole sign-off run on the layout of flow run 19 passed, but it proved only part of the design register by register. Its report reads:

.. code-block:: text

   registers: 16603 of 16995 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 392 of 54988 compare points rest on 20000 random cycles
   (g_lane[0].u_lane.base_weight[10], g_lane[0].u_lane.base_weight[11], ...)

The check lists the 392 points in ``points.txt`` in its folder. This record names them, gives their cause, and says what the equivalence checker proves about them.

Points by unit
--------------

Every one of the 392 points is the next state of a register that synthesis kept under its RTL name. Each is a sum, a sum of products or a count of ones over other registers and inputs, and synthesis builds these from adder cells in an arrangement of its own, which shares few inner points with the RTL's operators. The check's own bounded search gives up on those functions, while the bits of the same registers that carry no such sum, such as bit 0 of the lane weights, are proved.

===================  ===========================================  =======  ===============================================
Unit                 Registers                                    Points   Next state
===================  ===========================================  =======  ===============================================
Tester lanes 0 to 3  ``base_weight[12:1]``, ``res_weight[12:1]``  96       base or search weight plus the record's delta,
                                                                           plus twice the shared checks of one sign and
                                                                           less twice those of the other (two counts of
                                                                           ones over 24 bits)
Tester lanes 0 to 3  ``job_ready``                                4        count of ones over the 16 pending banks of the
                                                                           row window, compared with 3
Correlator bank      ``e1``, upper bits of the 8 residuals        41       signed sample of the sample read register plus
                                                                           or minus five taps
Correlator bank      ``low2``, bits 1 to 15 of 8 sums             120      sum of five products of a 10-bit residual and
                                                                           the unsigned low half of a tap
Correlator bank      ``high2``, bits 1 to 13 of 8 sums            104      the same with the signed high half of a tap
Correlator bank      ``sums4``, 19 of 608 bits                    19       sums of two and three 19-bit filter outputs
Decoder receive      ``weight_add[3:0]``                          4        count of ones in a 16-bit syndrome beat
Record builder       ``wr_data[38:35]``                           4        change field, four per flipped bit less two per
                                                                           unsatisfied check (20 terms)
**Total**                                                         **392**
===================  ===========================================  =======  ===============================================

Only ``job_ready`` has a reset. The other registers are data registers without one, and only the sample read register behind ``e1`` takes SRAM data directly. Bit 14 of each ``high2`` sum is not a point at all. Synthesis removed it as unused, because the shift by three moves it above the 17-bit filter output.

Proof with the equivalence checker
----------------------------------

The project's equivalence check in ``tools/`` proves the whole netlist against the RTL, with the synthesis stages as hints. The hints lead the checker through the arithmetic step by step, so the sums that stop the sign-off check are proved there. Both netlists of flow run 19 were checked against the current RTL, which is unchanged since commit 6e68aca:

==============================================  ============  =======  ===========
Netlist                                         Cells         Time     Result
==============================================  ============  =======  ===========
Routed netlist of flow run 19 (``6_final.v``)   112,760       59 s     equivalent
Synthesized netlist (``cooma_eepp.v``)          92,268        52 s     equivalent
==============================================  ============  =======  ===========

Both runs prove that every output but ``scan_out`` and every macro input equals the RTL's for every input sequence, with ``scan_en`` and ``scan_mode`` at 0. The registers are matched freely, so the proof covers every behaviour of the 392 registers that can reach a port or a macro. It does not state that each of them holds exactly what its RTL twin holds, which is the claim the sign-off check counts.

A register-by-register proof, which would make that claim, was tried on both netlists and did not start, because the checker found registers without a partner. The 288 register bits that synthesis removed as unused (for example in ``u_crossbar.bank_read`` and ``u_scheduler.u_best.pair_relation``) have none. The netlist's flops also drive the complement of their RTL registers (from their QN pins), which a register-by-register proof accepts only with a setting of its own. A reference with those 288 bits dropped, and with either polarity allowed, was still refused for the same reason, without naming a register. The log lines are in ``tools/logs/rtl_points_paired.txt``.

A bad input was run to see that the full proof does not pass a fault among these points. ``tests/cases/checks/lane_weight_bits_swapped.py`` writes a copy of the routed netlist with the data nets of ``g_lane[0].u_lane.base_weight[5]`` and ``[6]`` exchanged. The equivalence check failed on it after 1,031 s. It failed because no proof was found within the budget, not with a counterexample, since the swapped bits reach a port only through a loaded prefix and the scheduler.

Sign-off configuration
----------------------

No entry of the sign-off configuration makes the check count these points as proved. ``[[retimed]]`` is meant for registers that synthesis moved. These registers keep their names and places, and listing them would put more of the design on random cycles, not less. The configuration is left as it is. The points stay with the random runs at sign-off, and the proof above is the project's evidence for them.

What was not run
----------------

The sign-off check itself was not run again, and no whole sign-off run was made. The register-by-register proof was not completed, so no figure in this record counts proved registers. The bad input was run once, on the routed netlist only.
