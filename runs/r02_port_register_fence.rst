r02 to r04: port registers fenced along the south edge
======================================================

To keep the port registers beside their pins (r01), every flop that a
port reaches through buffers alone, or that reaches a port so, was put in
an inclusive region along the south edge: 1,137 registers.

In r02 the region stayed empty and the placer kept every other cell out
of it. The scan swap after the floorplan builds each flop anew, and the
new flops had lost their placement group. The swap now adds each scan
flop to its predecessor's group.

With the group kept, a band of 16 um (r03) met the clock after the tree,
+4 ps of setup and +16 ps of hold, but global routing stopped::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing
    can fill, up to 148% near (5.7, 14.8) um. With 4421 tracks over 115%
    and 187 gcell edges short of free tracks ... it is unlikely to close

A band of 30 um (r04) moved the hot spot to the band's top edge, (14.8,
28.5) um, and still stopped. Packing 1,137 flops and their buffers into a
strip crowds the same vertical tracks that all their fan-out then needs
to leave the strip. The fence was dropped (r05).

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Setup after the tree
     - Global routing
   * - r02
     - 16 um, group lost
     - -32 ps
     - stopped, 19% of the die over
   * - r03
     - 16 um
     - +4 ps
     - stopped, 187 edges short
   * - r04
     - 30 um
     - -7 ps
     - stopped, 29 edges short
