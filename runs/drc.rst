DRC coverage
============

The sign-off's ``drc`` check runs the flow's KLayout deck on 36 of the die's
153 windows (a grid of 17 x 9 windows of 9.93 x 9.66 um), and ``--seed``
draws another 36. The draw depends on the seed alone, so a seed draws the
same windows of the base and of the ECO revision. Each further draw ran as
``signoff run CONFIG --only drc --seed N -j 4 --out build/signoff-drc-sN``
(``build/signoff-eco-drc-sN`` for the ECO), on the layouts of r16 and e4.

The windows of a draw were read from the clipped GDS files that the check
leaves in its ``drc`` folder, by the centre of the box that all layers of a
file share. A short KLayout script run by hand did this, and it is not kept
in the project.

Results
-------

==============  ==============================  ===============  ================================
layout          draws (seed)                    violations       markers of the stock classes
==============  ==============================  ===============  ================================
base            default (r16), 1 to 12          0 in each draw   29,566 to 35,417 a draw
ECO revision    default (e4), 1, 2, 3, 5, 8, 9  0 in each draw   29,582 to 33,861 a draw
==============  ==============================  ===============  ================================

No marker outside the stock classes was found, so nothing needed a fix in
the flow and no further sign-off run followed.

The thirteen base draws reached 120 of the 153 windows, and the seven ECO
draws 108. In the map below, row 8 is the north edge and column 0 the west
edge. A ``#`` marks a window that some base draw checked, and a ``.`` one
that none did.

::

    8  .....##########..
    7  .###############.
    6  #################
    5  ###############.#
    4  ###############.#
    3  #################
    2  ##.######.#######
    1  #...###.#..##...#
    0  ..#.#...##....##.
       01234567890123456

The draws favour the rows of standard cells: the macro row (rows 0 and 1,
below 19.3 um) is where most unchecked windows lie. Those windows hold the
ten macros, which the check takes as black boxes from their LEF pins, the
channels between the pairs and their tap cells.

The ECO's new cells lie in ten windows (0,5 1,4 1,7 2,7 14,6 14,7 15,7
16,4 16,5 16,6, as column,row). The ECO draws reached all ten: the
default draw three of them, and the seeds 1, 2, 3, 5, 8 and 9 the other
seven. Those seeds were chosen because the base draws with them had held
those windows. The 33 windows of the base that no draw reached were not
checked by the deck.
