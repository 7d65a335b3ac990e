=====================================================
CE-1: global-route capacitance and the router's usage
=====================================================

Release 1.5's global-route capacitance misses extraction by 10.2% (partition) and 11.8% (top) on the nets over
20 um (run SO-12), against the specification's 5%. The split in doc/correlation.rst puts most of that on each net's
capacitance per micron, which follows the coupling to its neighbours. The estimate already multiplies each layer's
capacitance by an allowance for crowded gcells. This study asked whether the global router's own usage along a
net's guides explains the rest, and whether a per-layer term on that usage, fitted on one level, holds on the other
level and on another build.

Method
======

``make fit-coupling`` runs two scripts.

* ``tests/route_usage.tcl`` runs in the router on a level's final database. It reads the gcell grid that the global
  router leaves in the database (``dbGCellGrid``, capacity and usage for each layer and gcell, 0.57 um gcells) and
  each net's guides. For every net and layer it writes the gcells that the guides cross and, over them, the sums of
  usage over capacity, free tracks, other nets' guides over capacity, and the usage of the layers below and above.
  The grid's usage counts blocked tracks as well as routes. A dump of the grid from ``final.odb`` and from
  ``grt.odb`` of both SO-12 levels was identical, so the final database gives the grid as the global router left it.
  The router's congestion report lists only overflowing gcells, and neither level overflowed, so it was not used.
* ``tests/fit_coupling.tcl`` takes the nets and quantities that ``tests/correlate_cap.tcl`` compares (the
  estimate's ``nets.txt`` and the sign-off-style extraction ``slow.spef``). It sets each net's relative error, which
  is also the error of its capacitance per micron, against the mean usage of the layer that holds most of its
  global route. It then fits a term to add to the estimate by least squares of the relative error, on the estimate's
  own length per layer: a per-layer constant alone (``layer``), a constant and a slope on usage over capacity
  (``usage``), or that with the layers below and above and other nets' guides as well (``neighbours``). Each fit is
  applied unchanged to the other layouts.

The layouts were SO-12's two levels (release 1.5) and SO-11's ECO'd top (release 1.4, ``msc_top_eco``), each read
from its own build with its own extraction. SO-11's partition is SO-12's byte for byte (``final.odb``, ``grt.odb``
and ``nets.txt``), so it gives no second test of the partition. Without a term the script gives 10.19%, 11.79%
and 11.96%, which ``tests/correlate_cap.tcl`` on the same files reports as 10.2%, 11.8% and 12.0%.

Results
=======

R2 of the relative error against the mean usage over capacity of each net's leading layer. The last row takes
each net's usage as the mean over its layers, weighted by the estimate's length.

=====  ==============  ==============  ==============
layer  SO-12 msc_part  SO-12 msc_top   SO-11 msc_top
=====  ==============  ==============  ==============
M2     0.005           0.148           0.079
M3     0.008           0.055           0.062
M4     0.004           0.077           0.070
M5     0.026           0.023           0.017
M6     0.010           0.089           0.054
M7     \-              0.013           0.002
all    0.016           0.071           0.056
=====  ==============  ==============  ==============

Free tracks and other nets' guides give much the same (0.004 and 0.013 over the partition, 0.065 and 0.086 over
SO-12's top). The usage explains under 2% of the error in the partition and 6 to 7% at the top.

Mean absolute and mean signed error of the nets over 20 um, with the term fitted on the layout in the first column:

==============  ======  ==================  ==================  ==================
fitted on       term    SO-12 msc_part      SO-12 msc_top       SO-11 msc_top
==============  ======  ==================  ==================  ==================
\-              none    10.19% / -1.45%     11.79% / +1.97%     11.96% / +1.71%
SO-12 msc_part  layer   10.13% / -1.55%     11.74% / +1.64%     11.91% / +1.41%
SO-12 msc_part  usage   9.99% / -1.52%      11.67% / -0.28%     11.76% / -0.70%
SO-12 msc_part  neigh.  9.73% / -1.45%      17.87% / -6.42%     17.78% / -6.70%
SO-12 msc_top   layer   10.49% / -4.26%     11.61% / -2.16%     11.82% / -2.33%
SO-12 msc_top   usage   11.74% / +5.95%     10.75% / -1.93%     11.20% / -2.08%
SO-12 msc_top   neigh.  15.49% / +11.20%    10.33% / -1.79%     11.09% / -1.88%
==============  ======  ==================  ==================  ==================

In sample the usage term takes 0.2 points off the partition and 1.0 off the top. Out of sample it takes at most
0.8 points off (the top's fit on SO-11's top), and the top's fit makes the partition worse by 1.6 points. The slopes
are positive on every layer but the top's M7 and the partition's M2, 0.018 to 0.073 fF/um per unit of usage over
capacity. The neighbours term fits the noise of its own layout and fails on the other level. No term comes near 5%.

The fits were then applied, unchanged, to release 1.6's layouts of run SO-13, a new build with another clock plan
at the top and a rebuilt partition:

==============  ======  ==================  ==================
fitted on       term    SO-13 msc_part      SO-13 msc_top
==============  ======  ==================  ==================
\-              none    10.82% / -2.89%     11.96% / +1.46%
SO-12 msc_part  usage   10.63% / -3.03%     11.71% / -1.18%
SO-12 msc_top   usage   11.74% / +4.49%     11.08% / -2.63%
==============  ======  ==================  ==================

On the new build the term takes 0.2 to 0.9 points off, and the top's fit again makes the partition worse.

Decision
========

The flow is not changed. The best figure out of sample is 11.20% (SO-11's top), against 11.96% without a term, and
the partition stays at 10% whichever way it is fitted. The global router's usage counts tracks over a 0.57 um gcell,
while the coupling that extraction finds depends on which track a net takes and what runs on the next one, which
the global route does not decide. The estimate's crowding allowance already follows the same usage.

Bad inputs
==========

``make fit-coupling-bad`` gives the fit a usage table cut off in the middle of line 301 and a timing folder without
``slow.spef``. Each run exits 1:

::

   FAIL: build/timing/bad/coupling/usage_cut.txt: cannot read the line '_0300_ 2 0 0.0000 0 0.0000 0.0000 0.0000'
   FAIL: cannot read build/timing/bad/coupling/no_spef/slow.spef

``tests/route_usage.tcl`` on SO-12's ``floorplan.odb`` stops with ``has no gcell grid`` and exits 1.

Not run
=======

No layout was built with a term, so its effect on repair after global routing and on the slack correlation is
unknown. A term per gcell, rather than per net and layer, was not tried, because the estimate prices a layer's
capacitance per micron with no hook for each gcell. The command was::

   make fit-coupling COUPLING_FIT="SO-12:msc_part SO-12:msc_top" COUPLING_LAYOUTS="\
     SO-12:msc_part:REL15/msc_part/final.odb:REL15/timing/msc_part \
     SO-12:msc_top:REL15/msc_top/final.odb:REL15/timing/msc_top \
     SO-11:msc_top:REL14/msc_top_eco/final.odb:REL14/timing/msc_top \
     SO-13:msc_part:REL16/msc_part/final.odb:REL16/timing/msc_part \
     SO-13:msc_top:REL16/msc_top/final.odb:REL16/timing/msc_top"

with REL16, REL15 and REL14 the folders of releases 1.6, 1.5 and 1.4's builds.
