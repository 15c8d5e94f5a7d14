=============================================
04: readout held to the east corridor, failed
=============================================

Run 03's trial global route showed the readout's nets running between the
two channels round the stack, with 0.43 pF on ``sg13g2_o21ai_1`` outputs.
The floorplan puts the readout in the east corridor, so we held its 1,491 cells
there with an inclusive region over the corridor's rows (an odb region and
group after macro placement), in a copy of run 03's build.

The first attempt created the region without a group, and global placement
ignored it: the readout's cells stayed in the channels (``u_readout/_2533_``
at (947, 533)) and a trial global route still showed a 0.56 pF net and
-5.12 ns. With the group, global placement stopped::

   [INFO GPL-0033] ---- Initialize Nesterov Region: readout
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0200.
   ...
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer finds a negative free area in the region, whose 2 x 4 bins of
111 x 219 um border the strips' halos on the west. We did not pursue it
further: the region is not in the flow, and run 03 stands.

Open: the readout needs either a region that the placer accepts (a box
clear of the halos by a bin, or a smaller box in the upper corridor) or an
RTL change in which each channel's east end registers the readout word of
its own SRAMs, so that only one 32-bit word per channel reaches the
corridor. The second also shortens the lanes' nets and is the one we
propose to the RTL owners.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - global placement without pins (3_1), failed
     -
     -
     -
     -
     -
     -
