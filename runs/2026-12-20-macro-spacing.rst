Spacing between back-to-back macro pairs
========================================

The signed-off layout (run 8) leaves four router markers on M4 between the
back-to-back 256x64 macros of neighbouring pairs, 0.020 um apart against the
0.024 um M4 spacing. The sign-off router check counts none of them, since it
leaves the macros' own obstructions to the macros. The pair pitch in
``flow/floorplan.tcl`` was rounded up to the 0.054 um site after adding the
M4 spacing, which moves each pair by one site (0.074 um apart).

The rebuilt layout kept one marker, between the cache data macro and PM bank
3 above it (0.032 um on M4). Taking the minimum M4 spacing off the cache
macros' height before snapping to the 0.048 um track did not move them, since
the snap already left 0.032 um. A trial route in a separate folder showed the
same marker.

Setup at the flow's extraction fell from +61.0 to +39.4 ps, and hold at FF was
+20.2 ps. The whole sign-off run failed electrical, a failure that run 8 had
already cured:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst rebuffer122/A 0.3869 ns (at most 0.32)

The over-long slew lies on a net that the flow's timer sees as constant, fed
by an INVx1 that repair sized for four loads, as in run 5. The run was stopped
after electrical, slack (54 of 54), rtl and equivalence had reported, and the
floorplan change was taken back, so the committed flow rebuilds run 8, which
signed off. The four markers stay open.

=================================== ============ ==========================
Figure                              run 8        pair spacing
=================================== ============ ==========================
router markers                      4            1
func setup at SS, flow extraction   +61.0 ps     +39.4 ps
func hold at FF, flow extraction    +21.1 ps     +20.2 ps
sign-off electrical                 pass         fail, 5 pins
=================================== ============ ==========================

Next: snap the cache macros a whole track below the north row, and give the
constant nets' rebuffers a slew repair of their own before the spacing change
lands.
