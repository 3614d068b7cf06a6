Search latency
==============

The first bench runs of the whole design, with eight lanes and a window counted in combinations alone, answered the first report of the ``workload`` run after 11,569 cycles, over the limit of 11,000. A monitor on the report control signals split the time:

================================  ===========
Step                              Cycles
================================  ===========
header to record builder done     4,953
search (36,881 combinations)      6,610
================================  ===========

The report searched triples with a pool of 64. Each triple job streams about 20 records after two prefix loads that wait for their banks, so a lane spent 8 to 14 cycles of each job on loads and partial rows, and waited 440 cycles in all for its next job.

The window now charges a pair or triple job 12 cycles beyond its combinations, so that the window bounds the search time and the tested set still depends only on the configuration. With four lanes, set from the cell count (see the lane count record), the lanes were then made to issue from two rows at once and to take their next job up to three tests before the current one ends.

=======================================  ==========  ==========
Search                                   Before      After
=======================================  ==========  ==========
``workload`` report 1 (pairs, W = 16)    4,537       4,155
``back_to_back`` report 1, overlapped    5,527       5,271
by 1,024 record writes
longest latency of the bench             10,485      10,229
three reports back to back (scratch      11,082      10,246
case with a pair pool of 300)
=======================================  ==========  ==========

Every flip list stayed the same. Record writes still cost an overlapped search about 650 cycles, because a job cannot end before the bank that lost its slot comes round again. The three-report case is not one of the bench runs.
