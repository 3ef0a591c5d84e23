Top floorplan
=============

The first runs of the top's floorplan, power grid and global placement stopped five times before the top was placed. Each stop and its fix is below.

NoC pins over the north row
---------------------------

The north row of slices reaches the north edge, so the north edge has no free slot on M5::

    [ERROR PPL-0076] Constraint with 102 pins on region 0.00um-51.21um on the TOP edge does not have available slots.

The slices block only M1 to M6, and the NoC nets cross the north row on M7 anyway, so the north pins were moved to M7. The pin placer still found no slot, because it keeps off any stretch of edge that a block touches. The floorplan now places the NoC pins itself with ``place_pin`` on M7 tracks, each port in its own sixth of the edge and its pins in name order. The pin placer places the east and west pins within the spine.

Slices outside the core
-----------------------

``place_macro`` refuses a block outside the core (MPL-0034), and the slices reach the die's edges while the rows stop short of them. The slices are placed by setting their location and orientation in the database. Their origins lie on multiples of 0.432 um, the least common multiple of the site width and the M5 pitch, so that each copy's pins fall on the top's tracks. The channels became 11.664 um wide for that.

Rails on the core's edge
------------------------

With the core equal to the die, the rails of the channel rows lay on the core's edge and pdngen dropped their vias::

    [WARNING PDN-0195] Removing 273 via(s) between M1 and M2 at (73.8180 um, 0.0010 um) for VSS
    [ERROR PSM-0069] Check connectivity failed on VSS.

The core now stops 0.54 um short of the die on every side.

Asynchronous inputs
-------------------

``core_rst_n``, ``reg_rst_n`` and ``mbist_start`` had only a ``set_max_delay``, so their first synchroniser stages were unconstrained endpoints and the flow stopped on ``check_setup``::

    Warning: There are 3 unconstrained endpoints.
      u_clock_reset.u_core_rst_sync.stage[0]$_DFF_P_/D

They now have an input delay of zero on their clock, which the maximum delay of one period overrides, and no hold check. signoff's early run reads them as timed by the maximum delay alone.

Floorplan check
---------------

The floorplan check of the first placed top found supply pins on M8, where pdngen had extended the straps to the die's edge, and one die-to-die pin whose shape reached below the spine. Only the M9 straps reach the edge now, and the pins keep the slice halo of 1.08 um inside the spine.

================  =============  =============
figure            first outline  placed top
================  =============  =============
die (um)          307.3 x 245.7  309.7 x 247.9
slice width (um)  67.824         68.688
channels (um)     11.988         11.664
spine (um)        50.2           52.4
================  =============  =============

The die is four slices and three channels wide, so each 0.432 um step of the slice's width adds 1.7 um to the die's width and 1.4 um to its height, and the spine grows with it.
