ECO: offset-binary DAC samples (release 1.6)
=============================================

The RF DAC takes offset binary, and release 1.5 sent each half of ``dac_data`` in two's complement with
0 while ``dac_valid`` was low. Release 1.6 inverts bit 15 of each half at the port, so that a sample v
leaves as v + 32768 and an idle or reset cycle shows 0x8000 in each half (interface specification,
section DAC ports). The change was made as an ECO on release 1.5's routed databases, whose RTL, bench,
model, constraints and flow are left as they are.

The change
----------

The RTL change is ``eco/rtl.patch``: the channel keeps its E7 register (``u_dac_out.dac_data``) in two's
complement and drives its ports through ``{~q[31], q[30:16], ~q[15], q[14:0]}``. A cleared register
therefore gives mid-scale, and no register changes its name, width, reset or clock. The model and the
bench are patched alike (``eco/model.patch``, ``eco/tb.patch``); ``make eco-source`` applies every patch
to a copy under ``build/eco/src``, which the ECO's design files (``designs/awg_channel_eco.json``,
``designs/tegmine_awg_eco.json``) name.

The patched bench compares every valid sample with the patched model in offset binary, and a monitor of
its own checks every DAC port of every channel in every cycle: mid-scale whenever ``dac_valid`` is low,
and no sample with mid-scale from the fifth core clock edge of each core reset (the E7 register clears on
the fourth, after the reset synchronizer and the spine stage), on ``scan_clk`` in test mode too. Samples
that the tests read back are converted from offset binary first. ``make eco-bench-probe`` runs the patched
bench on release 1.5's RTL and passes only when the bench stops on its own mid-scale check::

   BENCH FAIL axil cycle 60: channel 0: dac_valid 0 dac_data 0x00000000 in core reset, expected no sample and mid-scale, in cycle 5

The model's self-test is patched too (``eco/tests.patch``) and runs as ``make eco-model-selftest``. On the
patched RTL the mutants are caught as in release 1.5 (channel 28 of 30, control 19 of 20; top 26 of 30,
control 18 of 20), and coverage is 100% of lines and branches in the channel and 99.7% at the top. The
draw put no mutant on the two inverted bits, which the probe and the monitor cover.

How it was made
---------------

In the routed channel each sign register's QN drove an ``INVx1`` and then the port buffer::

   u_dac_out.dac_data[15]/QN -> _00016_ -> _14314_ (INVx1) -> net1406 -> output1406 (BUFx2) -> dac_data[15]
   u_dac_out.dac_data[31]/QN -> _00032_ -> _14330_ (INVx1) -> net1424 -> output1424 (BUFx2) -> dac_data[31]

QN holds the inverted bit, which is what offset binary needs, so a metal-only change serves: the stage
``flow/awg_channel/13_eco.tcl`` finds each chain by query from the port, checks its shape, moves the port
buffer's input from the inverter's output to QN, removes the wires of the two touched nets of each bit,
and routes them again incrementally with every other wire kept. The inverter stays where it was, with
its input on QN and no load, so that no cell is added, removed or moved. The router closed in its first
pass with no marker; the whole stage takes 8 seconds. A comparison of the DEFs shows exactly the four
nets ``_00016_``, ``_00032_``, ``net1406`` and ``net1424`` changed, and no component.

The top's stage (``flow/tegmine_awg/13_eco.tcl``) reads release 1.5's routed top with the changed
channel's views at SS, TT and FF, both modes, on the release's parasitics, and stops if any scene fails.
None does, so the top is left as it is: its DEF, netlist and SPEF equal release 1.5's byte for byte
(``make eco-unchanged``), and its GDS is merged again with the changed channel's.

Flow timer, release 1.5's top with the release's channel views and with the ECO's, worst slack in ps:

=========  ===============  ===============  ===============  ===============
Scene      DAC setup        DAC hold         sign bits setup  sign bits hold
=========  ===============  ===============  ===============  ===============
func SS    +29.1 / +29.1    +87.7 / +87.7    +45.6 / +49.3    +99.5 / +94.9
func TT    +104.3 / +104.3  +57.2 / +57.2    +120.0 / +123.2  +65.2 / +63.2
func FF    +146.2 / +146.2  +39.7 / +39.7    +161.3 / +163.6  +45.4 / +44.4
shift FF   n/a              +39.2 / +39.2    n/a              +44.9 / +43.9
=========  ===============  ===============  ===============  ===============

The sign bits gain 2 to 4 ps of setup and lose 1 to 5 ps of hold, one inverter's delay, and neither
bounds the DAC buses: the worst DAC paths stay on other bits (``dac_data[115]`` for setup, ``dac_data[1]``
for hold).

Frozen figures
--------------

Each level has its own sign-off configuration (``signoff/awg_channel_eco.toml``,
``signoff/tegmine_awg_eco.toml``) with the same locked limits and a [frozen] table against release 1.5's
routed layout. The channel keeps ports, pins, pin order, outline, clock tree, placement and base layers.
The top keeps the same and its netlist. Sign-off's database reader cannot read the router's ``.odb``
(schema revision 0.139 against its 0.129), so ``make eco-start`` reads each level's routed release DEF
into OpenROAD and writes it as the database that the check starts from
(``flow/common/release_db.tcl``). Figures of run release-1.6c:

==================  =========  ====================  ====================
Figure              Goal       Channel               Top
==================  =========  ====================  ====================
cells_added         0          0                     0
cells_removed       0          0                     0
cells_moved         0          0                     0
cells_resized       0          0                     0
nets_rerouted       4 / 0      4                     0
kept kinds          all        7 of 7 unchanged      8 of 8 unchanged
==================  =========  ====================  ====================

``make eco-unchanged`` also compares the top's DEF, netlist and SPEF with release 1.5's byte for byte, and
``make eco-unchanged-probe`` sees that comparison fail on the changed channel.

Runs release-1.6 and release-1.6b named release 1.5's DEF itself as the start. At the top the check then
stops with "frozen.start is the final layout itself", because the ECO leaves the top's DEF with the same
content as its start, and gives no figure, so both runs ended SIGNOFF OPEN on 'tool:' rows for the frozen
check and the goals on its figures. Release 1.5's netlist (``final.v``) as the start gave only the three
kinds that a netlist holds, and was not taken. With the database start the channel gives the same figures
as from its DEF.

Proofs
------

``make equiv-eco`` proves both ECO'd netlists equal to the patched RTL (exit 0 at both levels, 16 s).
``make equiv-eco-probe`` proves release 1.5's channel against the patched RTL and passes only on a
counterexample at a DAC sign bit; on this build the proof gave one at ``dac_data[15]`` (its lines are
quoted in ``tools/README.rst``).

Release run
-----------

Run release-1.6 is one ``make signoff`` in a clean checkout of commit 1cf7f63 with an empty HOME, 62.2
minutes on this machine while other runs shared it. It built release 1.5 from synthesis to GDS, gave
SIGNOFF PASS at both of its levels and passed every own check, then built the ECO and gave:

.. code-block:: text

   SIGNOFF PASS awg_channel-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tegmine_awg-eco (not signed off): 28 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults

``make eco-own-checks`` passed every check on the ECO's layouts (flow checks, scan shift, four-state
simulation, flat timing, hold report, hold at TT, utilization, IR, the notch pins' DRC and both proofs
against the patched RTL), and ``eco-unchanged``, its probe, ``equiv-eco-probe``, ``eco-bench-probe`` and
the patched model's self-test passed. ``make handoff`` then built release 1.6's hand-off views from the
ECO's layouts in the same checkout (9.3 minutes): the port comparison passed with every arc within 2.5 ps
of flat timing (worst 2.3 ps, ``scan_out``'s earliest arc at SS; DAC arcs within 0.4 ps), and
``make handoff-compare-probe`` refused the damaged view. The lock check reads "not applicable" in a checkout outside the
project's workspace; in the working checkout it passes (``runs/signoff/*-eco.txt``). ``signoff run
--release`` on the channel's ECO gave SIGNOFF PASS (30 passed) on the working build. CI (``.ci/run`` on a
clean clone of commit f931117, empty HOME) passed 18 of 18 steps in 28.5 minutes while the release run
shared the machine; the ECO's function checks took 522 s of it. On commit 6decb07, alone on the machine,
it passed 18 of 18 in 22.0 minutes (the ECO's steps 10.1 minutes of it).

Run release-1.6b repeated the same ``make signoff`` and ``make handoff`` from a clean checkout of commit
54ff3c5 in the project's workspace, where the lock check compares the locked limits (55.3 and 9.4
minutes). Every figure and report equals release-1.6's, and the lock check passed at all four
configurations::

   SIGNOFF PASS awg_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN tegmine_awg-eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Run release-1.6c is the same ``make signoff`` and ``make handoff`` from a clean checkout of commit ee81499 in
the project's workspace (65.3 and 10.5 minutes), with each level's frozen check starting from release
1.5's layout as an OpenROAD database (``make eco-start``). Release 1.5 was rebuilt to the same layouts
and signed off again at both levels, and both ECO configurations passed::

   SIGNOFF PASS awg_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tegmine_awg-eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's frozen check passed 8 of 8 kinds and its goals 7 of 7. Every other figure, own check and probe
equals release-1.6's, and the port comparison of ``make handoff`` passed again with every arc within
2.5 ps of flat timing. The summaries in ``runs/signoff/`` are this run's. ``signoff run --release`` on the
top's ECO configuration of that build also gave SIGNOFF PASS (31 passed), and CI on a clean clone of commit
05afb3e with an empty HOME passed 18 of 18 steps in 23.7 minutes.

Before and after
----------------

SRAM timing rests on the typical-only view of the macros, so every slack here is an estimate. Release
1.5 figures are from its record; release 1.6 figures from the runs named in the last column.

=====================================  ==============  ==============  ============================
Target                                 Release 1.5     Release 1.6     Run
=====================================  ==============  ==============  ============================
Channel setup / hold (sign-off)        +22.7 / +9.0    +22.7 / +9.0    eco sign-off, channel
Channel DAC output hold at FF          +52.2 ps        +51.3 ps        eco sign-off, channel
                                       (bit 27)        (bit 31)
Top setup / hold (sign-off)            +46.5 / +16.3   +46.5 / +16.3   eco sign-off, top
DAC output budget (310 ps) at SS       +58.5 ps        +58.5 ps        eco sign-off, top
Flat setup at SS                       +18.6 ps        +18.6 ps        make eco-own-checks
Flat hold at FF, functional / shift    +9.7 / +9.3     +9.7 / +9.3     make eco-own-checks
Hold at TT, flat                       +17.5 ps        +17.5 ps        make eco-own-checks
Hold-fix share (channel/top/design)    1.96/3.68/2.09  1.96/3.68/2.09  make eco-own-checks
Static IR, both levels, VDD / VSS      1.96% / 2.43%   1.96% / 2.43%   make eco-own-checks
core_clk insertion / skew, SS          349.5 / 34.7    349.5 / 34.7    make eco-own-checks
Scan chains                            16, 0.5% apart  16, 0.5% apart  make eco-own-checks
Router DRC, channel / top              0 / 66 (notch)  0 / 66 (notch)  flow checks
=====================================  ==============  ==============  ============================

What failed on the way
----------------------

* The first stage script matched the register's name with ``string match``, which the escaped brackets
  of the database's names defeat; the stage stopped with its own error and changed nothing. It now
  compares the name without escapes.
* The flow timer has no ``-to`` on ``worst_slack``, so the top's stage reads the DAC and sign-bit slacks
  from end-point reports.
* The top's [frozen] table first named release 1.5's DEF, then its 12_final.def (the same content); the
  check stops on both, and release 1.5's .odb cannot be read by the sign-off's OpenROAD. The top stayed
  OPEN on 'tool:' rows through runs release-1.6 and release-1.6b, until the start became the release DEF
  written again as an OpenROAD database (release-1.6c).
* A first form of ``eco-unchanged-probe`` overrode the release's build folder on make's command line, which
  redirected the release's own rules and deleted release 1.5's channel netlist; ``make gds`` made it
  again with the same content, and no layout stage was redone. The probe now compares the folders
  without touching make's variables.
