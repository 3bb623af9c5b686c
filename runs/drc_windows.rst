Sign-off DRC windows on release 1.6
===================================

ASAP7 has no sign-off DRC deck of its own, so sign-off runs the flow's KLayout deck on windows of the
GDS: the die is cut into windows of at most 10 um a side, and one run judges 36 of them or a fifth,
whichever is more. The channel has 96 windows, of which a run judges 36, and the top 650, of which a run
judges 130. Each run draws its windows from its seed, so several seeds were run on the release 1.6
build (the ECO's GDS of both levels), each into a folder of its own::

   signoff run signoff/awg_channel_eco.toml -j 3 --only drc [--seed N] --out .../drc_awg_channel_seedN
   signoff run signoff/tegmine_awg_eco.toml -j 5 --only drc [--seed N] --out .../drc_tegmine_awg_seedN

``scripts/drc_windows.py`` counts the distinct windows over the runs. A window's clip is the same GDS in
every run but for the dates in its headers, which the script zeroes before it hashes the clip. Every run
judged 36 or 130 distinct clips, so no two windows of a level have equal clips.

Results
-------

Every run passed, with no marker outside the classes that stock blocks break too.

=========  ============  =======  ===========  ========  ===============  ============
Level      Seed          Windows  New windows  Distinct  Stock markers    Time (s)
=========  ============  =======  ===========  ========  ===============  ============
channel    default       36       36           36        17,621           377
channel    1             36       15           51        17,236           552
channel    2             36       8            59        17,302           481
channel    3             36       3            62        17,297           508
channel    4             36       1            63        17,646           518
channel    5             36       1            64        17,657           476
top        default       130      130          130       101,603          877
top        1             130      79           209       98,571           745
top        2             130      65           274       101,911          710
top        3             130      62           336       101,922          724
top        4             130      42           378       104,239          660
=========  ============  =======  ===========  ========  ===============  ============

The channel's draws stop growing at 64 windows, where six independent draws of 36 from 96 would reach
about 90. The draw probably leaves out windows that lie wholly over the five SRAMs, which have no drawn
layout in the GDS; this was not checked. The top's draws still add windows at the fifth run (independent draws would reach about 437).

What went unchecked
-------------------

The deck ran on 64 of the channel's 96 windows and 378 of the top's 650, so a third of the channel's
windows and two fifths of the top's were not judged in these runs. The top's windows hold the channels' layout too, so
each channel copy is also sampled there. The router's own
check (no marker in the channel, 66 at the notch pins of the top) and ``make notch-drc`` cover the whole
layout by their own rules.
