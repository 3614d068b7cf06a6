Lane count
==========

``LANES`` was set from the cell count of the first full syntheses, each with every register kept under its RTL name.

===============  ===========  ====================  ====================
Lanes            Cells        Tester lanes          Crossbar
===============  ===========  ====================  ====================
8                111,323      24,090                9,886
4                89,249       11,675                7,072
===============  ===========  ====================  ====================

Four lanes come nearest the plan's 85,000 cells, and eight lanes would have left little room below the 110,000 cells that sign-off fits on this machine. Four lanes halve the window to 18,432 combinations, so the pool reset values are 192 pairs (the best three ranks of every sub-block) and 48 triples. The correlator bank (27,168 cells) and the ranking (23,312) hold over half of the logic, mostly in the 64 metric paths and the eight best-16 lists.
