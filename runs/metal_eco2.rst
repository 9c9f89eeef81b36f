Metal revision, ECO trial 2: a frozen wire and three slew misses
=================================================================

The second run of ``eco/metal.tcl``, in a scratch folder, with care sets for
the terms. It completed: 9 spares used, 22 nets routed again, no cell added,
removed or moved, no routing violation, and timing unchanged in all four
scenes (+25.4 ps setup at SS, +8.8 ps hold at FF, router's extraction). Two
faults remained:

.. code-block:: text

   METAL candidate net32346 for $a3: 3.3 um, wire from M4 up 1
   METAL candidate net3394 for $a3: 8.7 um, wire from M4 up 1
   ...
   METAL term $a3: net32346
   METAL frozen layers changed on net32346
   METAL slew miss at _072403_/Y
   METAL slew miss at _088572_/B
   METAL slew miss at spare_25_5/B

- Every net that carries a3 beside the error register reaches M5, so the
  one taken lost its M5 wire when it was routed again on M4 and below.
- ``not a3`` for the ``ID`` term came from ``_020287_``, an INVx1 at
  (160.8, 30.2) um. The new branch to group 25 at (162, 60) um added about
  30 um of wire, and the net passed 75 ps at its driver and its loads.

Fix for trial 3:

- Where no net of a term stays below M5, the complement is taken from one
  that does and turned by a spare inverter: a3 from ``net3393`` (not a3),
  through ``spare_2_1``.
- A net whose nearest pin is more than 20 um (``METAL_TAP_UM``) from the cut
  point is reached through a spare buffer beside that pin, so the decode's own
  driver sees only a short stub: ``spare_15_2`` for not a3 and ``spare_15_3``
  for a4 + a5, both in group 15.
