Runs
====

Each row is one run of the flow on this machine. Slacks are at SS with 5% derates and ideal clocks, and
rest on the typical-only SRAM view, so they are estimates. Area is the placed standard-cell area.

=====================  ==========  ===========  ========  ==========  ========  =========  ==========
Run                    Stage       WNS (ps)     TNS (ps)  Hold (ps)   Overflow  DRC        Area (um2)
=====================  ==========  ===========  ========  ==========  ========  =========  ==========
channel-first          8_place     +36.2        0         +18         n/a       not run    6,713
channel-final          8_place     +23.2        0         not read    n/a       not run    see record
top-4ch                8_place     +4.0         -2.9      not read    n/a       not run    1,043
top-6ch                8_place     -0.3         -31.2     not read    n/a       not run    see record
top-6ch-driver         8_place     -82.1        -283.1    not read    n/a       not run    see record
top-6ch                9_cts       see record   n/a       n/a         n/a       not run    n/a
top-6ch-cone-fence     8_place     -4.0         -4.0      not read    n/a       not run    see record
=====================  ==========  ===========  ========  ==========  ========  =========  ==========

Records: ``runs/first_placement.rst``.
