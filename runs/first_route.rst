First routed layouts
====================

Both levels were taken from placement through the clock tree, global and detailed routing, extraction
and the GDS merge, and the whole sign-off was run on each. Slacks below are at SS for setup and FF for
hold, from the flow's own extraction unless a sign-off run is named. SRAM timing rests on the
typical-only view of the macros, so every slack is an estimate.

SRAM clocks
-----------

The tree builder put the five SRAMs of the channel on the register tree's leaves, where their 25 fF
clock pins slowed the leaf to 217 ps against 96 to 183 ps at the registers. Their inputs need 50 ps of
hold, so hold repair added 3,201 buffers. The SRAMs are now taken off the net before the tree is built
and each is clocked by a buffer of its own, fed three levels above the leaf nearest its clock pin and
only from the ungated tree. The SRAM paths keep more than 300 ps of setup slack.

===========================  ===============  ===============
Channel, 9_cts               SRAM on a leaf   own buffer
===========================  ===============  ===============
hold endpoints before fix    2,374            473
hold buffers inserted        3,225            1,381
===========================  ===============  ===============

Port budgets and parasitics
---------------------------

The SDC finds the register nearest the mean clock arrival when it is read, and reading an SDC drops
the parasitics in hand. A stage that read the SDC after extraction timed the layout with no wires at
all (hold -11.9 ps in a fresh session against +6.2 ps in the routing session, for the same database).
The flow now makes the parasitics, reads the SDC, and makes them again (``read_constraints_again`` in
``flow/common/flow.tcl``), and times extracted wires with ``-for_timing``.

Top routing faults
------------------

The first detailed route of the top left 8,219 markers. 7,812 were V6 cut spacing in the power grid,
where the M6-M7 vias stood on a pitch that the router's rules refuse; a 78 nm cut pitch cleared them
(check on the grid alone: 7,884 markers to 72). 330 end-of-line markers sat at the channels' south pins:
channels 1 to 5 stood off the top's M5 tracks, since the channel pitch (83.514 um) is no whole number
of 48 nm tracks. The pitch is now rounded up to the track grid (83.52 um). Seven shorts and two spacing
faults on M6 at the channels' north pins went with it, and extraction no longer stops (RCX-0577).

=========================  ===========  =============  ==============
Top, 11_drt                first route  V6 cut pitch   channel on track
=========================  ===========  =============  ==============
router markers             8,219        412            72
of them at the notch pins  66           66             68
=========================  ===========  =============  ==============

The 68 left lie where the measurement pins meet the notch, which the router counts as an obstruction;
no wire can cure them. Four more are M7 VSS straps over channel 4 that start 11 nm below the die. Both
stand in ``signoff/pending``. The sign-off DRC deck passed both levels.

Hold at the DAC buses and the reset synchronizers
-------------------------------------------------

The top timed its DAC outputs against its own mean clock arrival, which at FF came 26.5 ps after the
channel's, and no cell may stand on these nets (there are no rows between the channels and the die
edge). The channel flow now keeps 35 ps more hold at its DAC pins, which took the top from -26.5 ps to
+10.3 ps at FF. The cfg reset's core-side synchronizer was missing from the SDC's list of first stages,
so its port path was timed for hold against a 480 ps clock and took 608 hold buffers; it is listed now.

Shift mode
----------

The first whole sign-off of the top failed hold in shift mode by up to 200 ps at SS: the load_clk tree
(211 ps) and the cfg_clk tree reach their registers far ahead of the core tree (459 ps), and in shift
mode scan_clk drives all three. The load tree is now delayed at its root by a chain of SLVT buffers up
to the core registers' mean arrival (15 buffers, 517 ps against 511 ps). In functional mode load_clk is
asynchronous to core_clk and its port budgets follow its tree. The cfg tree's scan leg is delayed the
same way in ``9_scan_leg``, measured in a session with the shift SDC alone.

Sign-off
--------

``signoff run signoff/awg_channel.toml`` gave SIGNOFF PASS (27 checks) on the routed channel of commit
c89dd8c: setup +19.8 ps, hold +5.4 ps, 16,546 cells, 25.9 mW. The top's open items of that run were
listed in ``signoff/pending``. The summaries in ``runs/signoff/`` are those of the latest full sign-off run
(``runs/runs.rst``), not of this one.
