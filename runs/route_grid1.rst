Detailed routing and the SRAM supply fault
==========================================

Run ``grid1`` is run ``base`` of ``runs/grt_booth.rst`` (the folder was
renamed once this fault was found), taken on through ``make route`` and
``make gds`` with the hooks of commit ``aafba42`` at 8 threads.

Detailed routing
----------------

The router converged in its first call, with the met1 adjustment of 0.6::

    [INFO DRT-0199]   Number of violations = 48230.
    [INFO DRT-0199]   Number of violations = 20391.
    [INFO DRT-0199]   Number of violations = 17941.
    [INFO DRT-0199]   Number of violations = 1805.
    [INFO DRT-0199]   Number of violations = 161.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:22:13, elapsed time = 00:27:30, memory = 7190.38 (MB), peak = 7581.32 (MB)

The flow's antenna repair after routing then found 177 violations, inserted
390 diodes and routed again, and took three more rounds (2, 1 and 0
violations left, 21 and 6 more diodes), so the stage took 1 h 15 min in all.
It ended with no marker and no antenna violation, 4.75 m of wire and 917,616
vias. The run of ``runs/grt_base_taps2.rst`` had 55,397 markers after two
passes of 13 minutes each.

Supply fault
------------

The final report's drop analysis stopped::

    [WARNING PSM-0039] Unconnected instance u_channel_state/u_macro/vccd1 at location (3211.030um, 291.950um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

All ten SRAMs' ``vccd1`` pins were off the grid, together with the met5
straps over them. ``flow/scripts/pdn.tcl`` had given the SRAM macro grid met5
straps of its own. These straps ran only from ring to ring of each SRAM
(x 164.84 to 838.42 um for VDD over a macro from 160.08 to 843.18 um), at
heights of their own, while the core straps stop at the 2 um halo, so
nothing joined them to the core grid. VSS passed, because the PSM check found
the ``vssd1`` rings connected by other paths. ``make check-floorplan``
checks only that every supply pin is on a net, and had passed.

The fix leaves the macro grid with only its met4 to met5 connection, so the
core's met5 straps cross every SRAM and are joined to its met4 rings. A
grid built that way on this run's floorplan showed no SRAM supply pin
unconnected. The GDS of this run was still streamed (``do-gds``, with the
final report's drop analysis left out) and signed off as it stands, so that
every other check has a figure, while run ``base`` is built again from the
floorplan with the fix.
