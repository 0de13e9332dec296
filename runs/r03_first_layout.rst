First layout
============

The first placement of the full netlist (r03) met setup at SS with +42.1 ps
and no failing endpoint, on ideal clocks and estimated wires. The worst path
runs inside the MAC slot from a product register to the accumulator-overflow
flag, 14 cells and 900 ps of arrival. The bypass compare registers follow at
50 to 62 ps. Hold at FF was -7.4 ps before the clock tree, as expected.

The first clock tree (r04) had no skew bound, and the tree builder spent skew
on timing: register clock arrivals spread over about 240 ps, far outside the
30 ps window that sign-off allows at port registers. The bound of 25 ps went
into the tool layer's options, and the next tree gave 224 to 239 ps of
insertion delay with 15.3 ps of skew over the ungated registers.

With that bound the flow reached GDS (r05): +47.9 ps of setup slack at SS and
+6.5 ps of hold slack at FF, both on extracted wires, and no router DRC
marker. Two faults were seen and carried to the next runs. Registers behind
clock gates arrived about 130 ps after the others, and the macros'
write-mask pins, held high, were driven through 746 buffers behind two tie
cells. The placed netlist also came out mostly RVT, against the plan's LVT
base. None of these runs was judged by the whole sign-off.
