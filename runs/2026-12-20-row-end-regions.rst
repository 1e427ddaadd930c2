Fabric port and BIST controller held to the row ends
====================================================

The plan puts ``u_fab`` in the north-east row end under the fabric pins and
``u_mbist`` in the south-east row end next to the south pins. Unguided, the
placer spread both towards the middle. To see whether the placer needed
guidance there, both units were held to their row ends by inclusive regions
(15.3 x 42.0 um each) on the same floorplan, with everything else unchanged. Both runs had the keep-out
as a soft blockage (see the placement record).

=================================== ========== ==============
Figure                              unguided   row-end regions
=================================== ========== ==============
setup WNS (func, SS, ideal clocks)  +48.2 ps   +44.3 ps
hold WNS (ideal clocks)             -3.4 ps    -3.3 ps
cells placed                        36,391     37,765
band density, fullest 10 um bin     61.8%      68.8%
band density, average               56.7%      60.4%
=================================== ========== ==============

The 1,664 fabric cells and 281 BIST cells pushed other logic into the band,
whose fullest bin then broke the 65% limit:

.. code-block:: text

   FAIL  band density 60.4% over the band, 68.8% in the fullest 10 um bin at (22, 64), limit 65%

Repair also added 1,374 cells. The regions were not adopted. With the smaller
outline the row ends are half as wide as planned, and the BIST controller
placed near the middle also shortens the BIST select, which fans out to all 14
wrappers.
