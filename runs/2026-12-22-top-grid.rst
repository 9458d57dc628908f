Top power grid
==============

With 880 um partitions the top's grid failed in ``pdngen``::

    [WARNING PDN-0178] Remaining channel (4.8000, 1814.1800) - (1854.7200, 1829.7400) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The rows in the 30 um channels between partitions lie under TopMetal1 straps cut
to 30 um stubs by the partitions' TopMetal1 blockages, and the grid cannot feed
them. Keeping those rows only where they cross the west and east channels
removed the error, but ``check_power_grid`` then found every VDD shape above the
lowest partition unconnected (``PSM-0069``). The channel repair had moved the VDD
TopMetal1 strap of the west channel sideways in each horizontal channel, so the
strap came apart into one piece per partition.

The grid is now laid out from the floorplan (``flow/brodnica_alc/pdn.tcl``):

* TopMetal1 in VDD and VSS pairs 4 um apart, at a pitch of a 24th of the
  distance between the middles of the west and east channels, so that one pair
  runs the whole height of each side channel;
* TopMetal2 in pairs at a twelfth of the partition pitch, so that one pair lies
  in the middle of every channel between partitions; these are the block's
  supply pins;
* no rows in the channels between partitions except where they cross the side
  channels, as those channels carry only the chain hops.

``check_power_grid`` then reported both nets connected, at the floorplan with
``-floorplanning`` and after detailed placement. IR drop has not been analysed.
