Run 37: release run of the second list
======================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 34ac416,
with the second change list (run 36) and the testbench patches in: release
1.3's layout from the sources, its sign-off, the metal-only change on it, its
sign-off and the project checks of the changed layout. It took 60 minutes.

.. code-block:: text

   SIGNOFF PASS murter_rft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS murter_rft-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   11 passed, 0 failed

The clone's release 1.3 DEF had run 34's hash (78200127...), and its changed
DEF equalled the working build's (ea4add9b...). Setup +0.581 ns, hold +0.091
ns, power 118.85 mW, nets_rerouted 71 of at most 71, cells added, removed,
resized and moved 0.

The second review, which ran beside it, found two repeated nets within 30 ps
of the slew limit (0.496 and 0.470 ns at ss by its own timing; sign-off's
electrical group passed them). A change of extraction could tip them over,
so the list was mended once more and this run was not taken as the release.
Run 38 is.
