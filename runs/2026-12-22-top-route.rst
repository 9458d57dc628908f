Global routing of the top
=========================

The top's first global route, on the placed top with the partition's final
views, failed with congestion::

    Metal2   92333   37891   41.04%   1 /  2 / 192
    Metal3  157464   68491   43.50%   2 /  1 / 287
    Metal4  226819   34381   15.16%   1 /  2 / 88
    Metal5  260249   57144   21.96%   1 /  0 / 13
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 556 congested tiles lay within 300 um of the north-east corner
of ``u_ch0``, and most of the nets were the deskew wires (``dsk_live_q[2]``,
``deskew_aligned[1]``) and the clock of the top's registers placed there. The
deskew wires of all four partitions turn from the strip into the east channel
at that corner, beside ``u_ch0``'s own deskew pins. Placement had put 105 cells
of ``u_deskew`` and 144 buffers there as well. The usage over the whole block
was well under half, so the shortage was local.

Reserving less of Metal2 and Metal3 (0.5 and 0.3 in place of 0.65 and 0.5)
brought the overflow down to 111, all in the same corner. A placement blockage
in the east channel from just above ``u_ch0``'s east ports to the strip then
cleared it. No block port needs that stretch. The next run routed globally
with no overflow (Metal2 38%, Metal3 38%) and detailed routing ended with no
violations in about 14 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - Top global route
     - overflow
   * - reserve 0.65 / 0.5 on Metal2 / Metal3
     - 580
   * - reserve 0.5 / 0.3
     - 111
   * - reserve 0.5 / 0.3, east channel corner kept free of cells
     - 0

These runs read the partition's final views from its first route. The top was
built again on the views of the partition's second route.
