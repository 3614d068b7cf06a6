Mutants
=======

The first mutant run of sign-off caught 20 of 30 mutants drawn over all modules (the bar is 26) and passed the control-logic draw. The survivors changed metrics, ranking bookkeeping, overlap detection in the lanes, the status transfer, a metric's sign in the comparison tree and the pre-announced bank of record writes. The cases of that time decided their answers by clear margins, so none of those changes reached a port.

New reports were shaped so that each change shows: a singles-only report whose answer turns on a metric difference of one, a sub-block whose real error ranks tenth behind decoys in one interleaved list, reports with every metric negative, triples whose events flip a shared check on each lane, a dense context whose records stay in memory under a later overlapped search, status reads after a ring reset, and read-backs of every ring register.

============================  ===========  ===========
Draw                          Before       After
============================  ===========  ===========
all modules (bar 26 of 30)    20           27
control logic (bar 14 of 20)  18 or more   20
============================  ===========  ===========

Three survivors remain. A stuck job-kind bit in the pair branch of the job order is read only by triple jobs. A candidate bank enable stuck at 1 adds reads that no lane takes. The record builder's clock gate forced on runs an idle unit. The proofs that would set them aside did not finish on this design.
