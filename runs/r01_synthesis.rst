First synthesis
===============

The first synthesis of the full RTL, with MULTIPLIERS at 8 and all three
threshold voltages available, gave 29,169 cells and 6,805.7 um2, with 5,416
registers. The specification's estimate is about 50,000 cells, so the planned
eight multipliers stay. The measured count replaces the plan's estimate in the specification. The
areas include the ten macros (2,341 um2).

That run took 74.9% of its cells from RVT, because the cost function
preferred the lower leakage where the estimate showed slack. The plan keeps
LVT as the base library, with RVT only as a late swap on paths with slack
after routing, so the next run (r02) offered LVT and SLVT only, and bars the
flops that have no scan twin.

=====  ======  ===========  =========  =====  =====  ======
run    cells   area (um2)   registers  LVT    RVT    SLVT
=====  ======  ===========  =========  =====  =====  ======
r01    29,169  6,805.7      5,416      --     74.9%  --
r02    28,993  6,742.5      5,379      97.0%  0.2%   2.8%
=====  ======  ===========  =========  =====  =====  ======

In r02 the RVT cells are the instantiated clock gates. The estimate of
synthesis met the clock by 4 ps with a late derate of 10%, which is kept as
room for what placement loses.
