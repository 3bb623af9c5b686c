Runs
====

Each row is one run of the flow on this machine. Setup slack is at SS and hold at FF, with 5% derates,
ideal clocks before the tree and propagated after it. They rest on the typical-only SRAM view, so they
are estimates. Area is the standard-cell area in um2.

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
channel-route          12_final    +19.8 (so)   0         +5.4 (so)   none      0          2,994
top-first-route        11_drt      -            -         -           none      8,219      -
top-route-on-track     12_final    +2.4         0         +10.3       none      72         1,708
top-scan-leg           12_final    +12.0 (so)   0         see text    none      72         1,722
top-mutants            mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-edges      mutants     n/a          n/a       n/a         n/a       n/a        n/a
top-mutants-ready      mutants     n/a          n/a       n/a         n/a       n/a        n/a
=====================  ==========  ===========  ========  ==========  ========  =========  ==========

Rows marked (so) are the sign-off command's figures; the others are the flow's own extraction.

The mutants rows are sign-off runs of the bench, its coverage and its mutants on the RTL (25 of 30
caught at the top in each), and stand apart from the flow.

Records: ``runs/first_placement.rst``, ``runs/first_route.rst``, ``runs/mutants.rst``.
