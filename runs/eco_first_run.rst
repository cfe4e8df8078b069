ECO stage, first run on r09
===========================

The routed layout of r09 passed the sign-off command, but with a hold slack
of +7.9 ps at FF, under the 10 ps margin that the flow repairs to. The
routing stage repairs hold only where it falls under 5 ps, so the margin that
detailed routing took was never given back.

The ECO stage now runs between detailed routing and fill (``make eco``, and
``make gds`` through it). It times the routed database one corner and mode
at a time, SS_aged and FF in ``func`` and ``shift``, each in a session of its
own, and repairs only what misses the flow's margins. It then legalises only
the new and resized cells, takes the wires off the nets whose pins changed,
and routes them again incrementally. On r09 only hold missed.

The first try (commit ae34a85) repaired the ends under 10 ps and aimed them
1 ps past it. It added 13 hold buffers and resized one buffer, and the stage's own timing read
+10.1 ps at FF. The sign-off command read +9.8 ps on that layout, because its
own extraction put the worst path, a scan path between two bank registers
of channel 3, 0.65 ps under the flow's figure (+10.4 ps there), and the ECO
had left that path alone. Once an end misses 10 ps, the stage therefore
repairs every end under 12 ps. The second try (commit 5fe5108) added 146 hold
buffers and nothing else. It took 105 s at 8 threads: 34 s of timing before,
35 s for the ECO and 36 s of timing after. The lines below are from ``build/flow/eco/eco.log`` of that try::

    routed: setup 74.7 ps, hold 7.6 ps, 0 pins over a limit; margins setup 0.0 ps, hold 10.0 ps
    eco: repairing hold
    eco session before: SS_aged  setup     76.2 hold     13.4
    eco session before: FF       setup    346.5 hold      7.8
    cells added: 146, resized: 0 masters, moved: 0, removed: 0
      added HB1xp67_ASAP7_75t_R: 146
    nets rerouted: 292
    antenna violations: 0
    eco session after: SS_aged  setup     76.2 hold     19.6
    eco session after: FF       setup    346.5 hold     12.1
    router violations left: 0

The stage's own figures come from ``build/flow/eco/reports/timing.txt``, one
session for each corner and mode on the flow's extraction, in ps. Setup
after the ECO was the same in both tries.

============  ======  =============  =============  ============  ============  ============
Corner        Mode    Setup before   Setup after    Hold before   Hold, try 1   Hold, try 2
============  ======  =============  =============  ============  ============  ============
SS_aged       func    +74.7          +74.7          +13.4         +19.6         +19.6
SS_aged       shift   +592.0         +592.0         +13.4         +19.6         +19.6
FF            func    +346.9         +346.9         +7.6          +10.1         +11.9
FF            shift   +934.8         +934.8         +7.6          +10.1         +11.9
============  ======  =============  =============  ============  ============  ============

No pin was over a slew, capacitance or fanout limit before or after either
try. Fill then read the ECO database and found no router marker and no
wiring fault, and the GDS was merged from its DEF. After the second try the
worst hold path at FF runs from the input port ``dfi_init_complete[0]`` to
its register in channel 0. Setup at SS_aged did not move in either try, so
no path had to trade setup for hold.

Sign-off
--------

``signoff run signoff/swale_dmc.toml --only slack,electrical --out
build/sig_eco`` gave these figures, in ps, against those of run s2 on r09.
Both checks passed in each run.

=============================  ============  ============  ============
Figure                         r09 (s2)      ECO, try 1    ECO, try 2
=============================  ============  ============  ============
Setup, func, SS_aged           +80.2         +80.2         +80.4
Setup, shift, SS_aged          +601.5        +601.5        +601.5
Hold, func and shift, FF       +7.9          +9.8          +11.2
Hold, func and shift, TT       not recorded  +13.4         +13.9
Hold, func and shift, SS_aged  not recorded  +19.1         +19.1
=============================  ============  ============  ============

After the second try the worst hold path at sign-off is a scan path in the
ring node, from a register of the ring reset synchronizer, at +11.2 ps. Every
slew and capacitance item passed at every corner and mode, and neither
Liberty nor the constraints limit fanout. Each sign-off run took about
16 minutes.

What was not run
----------------

Only the slack and electrical checks of the sign-off command were run on the
new layouts, not the whole command, and the project's own checks were not
run on them. ``make test-eco-cases`` shows the stage failing on a timing
table without the FF shift figures and on a mode without a clock, but its
stop on router violations has not been seen to fail on a bad input. A copy
of the stage that routed with no iteration of repair still left no
violation, so no such input was found. The retry on DRT-1231 was not reached
in either try, and neither were the setup and limit repairs, since nothing
missed there.
