Runs
====

Each row is one run that decided something. Slack is at SS with ideal clocks
unless the stage says otherwise. A record of each run stands beside this
table.

====  ================================  ===============  ========  ========  =====  ==========  =====  ===========
run   design and change                 stage reached    WNS ps    TNS ns    hold   overflow    DRC    area um2
====  ================================  ===============  ========  ========  =====  ==========  =====  ===========
01    tile, first synthesis             synthesis        n/a       n/a       n/a    n/a         n/a    5,654
01    tile, shared front end            synthesis        n/a       n/a       n/a    n/a         n/a    4,890
02    tile, first placement             placement        -186.3    -215.5    +14.2  n/a         n/a    9,323 die
02    tile, shared front end, budgets   placement        -22.2     -0.91     +15.0  n/a         n/a    9,323 die
03    top, 16 tiles, one bus register   global route     -194      -2.3      -1.9   28,295      n/a    n/a
03    top, 12 tiles, group copies free  global route     -494      n/a       n/a    609,357     n/a    n/a
03    top, 12 tiles, fenced copies      global route     -26.8     -0.06     +16.1  147,776     n/a    196,900 die
04    tile, routed, final sign-off      GDS, sign-off    +13.8     0         +5.2   0           0      9,547 die
05    top, closed arms, 88 um spine     placement        -33.0     n/a       +26.6  2           n/a    n/a
05    top, clock tree and global route  global route     -95.5     -0.77     +10.3  924         n/a    n/a
06    top, delay cells, 20% bands       global route     -0.2      0         +10.1  0           n/a    n/a
06    top, first detailed route         detailed route   +34.9     0         -8.2   0           2,822  n/a
06    top, M7 held back at result end   GDS              +9.0      0         +8.9   0           1      n/a
06    top, M6 pairs clear, ECO          GDS              +29.0     0         +10.1  0           0      172,529 die
07    top, whole sign-off               GDS, sign-off    +2.8      0         +9.4   0           0      172,529 die
08    tile, routed-layout ECO           GDS, slack only  +13.8     0         +13.4  0           0      9,547 die
10    tile, R10 pin gaps, ECO stage     GDS, sign-off    +12.6     0         +16.7  0           0      9,547 die
10    top, 0.16 um gap straps           detailed route   n/a       n/a       n/a    0           6,659  n/a
10    top, single-track gap straps      GDS              +21.1     0         +10.1  0           0      n/a
10    top, slew ECO, whole sign-off     GDS, sign-off    +21.2     0         +8.0   0           0      172,529 die
12    top, ray repeaters in bus rows    detailed route   n/a       n/a       n/a    0           548    n/a
12    top, heavy wires 2x wide (rule)   GDS, electrical  +15.8     0         +10.1  0           0      n/a
12    top, heavy wires on M4 to M7      GDS, sign-off    +21.2     0         +8.8   0           0      172,529 die
12    tile, clean clone, sign-off       GDS, sign-off    +12.6     0         +16.7  0           0      9,547 die
13    both, release 1.0, clean clone    GDS, release     +21.2     0         +8.8   0           0      172,529 die
14    top16, 88 um spine, copy 2 south  placement        -26.4     n/a       n/a    14,819      n/a    n/a
14    top16, copy 2 north, 104 um       placement        -104.4    n/a       n/a    123         n/a    331,399 box
14    top16, skid data band, shares     global route     -27.9     -0.07     +9.3   0           n/a    n/a
14    top16, route ended at iteration   GDS              +19.4     0         +10.2  0           0      247,652 die
      1, ECO
15    three levels, clean clone         GDS, sign-off    +17.6     0         +10.2  0           0      247,652 die
      (top16's figures)
16    three levels, clean clone, with   GDS, sign-off,   +17.6     0         +10.2  0           0      247,652 die
      release runs (top16's figures)    release
17    top16, copy enables by group      global route     n/a       n/a       n/a    0           n/a    n/a
      (probe, placed: enables +4.0 ps)
17    top16, trunk split by direction   global route     n/a       n/a       n/a    1,304       n/a    n/a
17    top16, no M7 cut, route run on    detailed route   n/a       n/a       n/a    0           8,320  n/a
17    top16, results led round the      detailed route   n/a       n/a       n/a    0           13756  n/a
      near tiles
17    top16, release cuts, route run    detailed route   n/a       n/a       n/a    0           7,610  n/a
      on (stopped in iteration 12)
17    three levels, clean clone, copy   GDS, sign-off,   +22.1     0         +9.2   0           0      247,652 die
      enables (top16's figures)         release
18    CI with coverage, top16 checks,   placement (CI)   n/a       n/a       n/a    n/a         n/a    331,399 box
      placed tile equivalence
====  ================================  ===============  ========  ========  =====  ==========  =====  ===========

The top's slack in its global-route column is after placement; with
global-route parasitics it is -111 ps. From run 06 on, the top's slack is
the layout flow's own after global or detailed routing, hold at FF. Rows
whose stage is a sign-off give sign-off's figures. Run 12's last two rows
are the whole ``make signoff`` on clean clones of ``d92ea35`` and
``b509cc1``, which built the same layouts (``runs/12_last_misses.rst``). Run 13's row is the top's
figures of the whole ``make signoff`` with the release runs on a clean
clone of ``ae2b7a3`` (release 1.0), which built the same layouts again
(``runs/13_flow_against_signoff.rst``). Run 15's row gives ``obt_top16``'s
sign-off figures from ``make signoff`` on a clean clone of ``af0dde9``,
which rebuilt release 1.0's layouts and run 14's to the byte
(``runs/15_release_1_1.rst``); that record also holds the two further DRC
draws on each top's release layout, ``obt_top16``'s run after the tag. Run
16 is the same ``make signoff`` with its release runs on a clean clone of
``0e184eb``; it rebuilt every layout to the byte and gave the same figures
(``runs/16_release_runs.rst``). Run 17 is release 1.2's power recovery:
the copy enables, the trunk split that was not taken, the routes of
``obt_top16`` over its near tiles, and ``make signoff`` on a clean clone of
``7e69018`` (``runs/17_power_recovery.rst``). Its routes' DRC column is the
router's count when it was stopped.
Run 18 is ``make ci`` with coverage, ``obt_top16``'s function and early
runs and the placed tile's equivalence added, on a clean clone of
``3570d2e``: 21 of 21 steps in 966 s (``runs/18_ci_checks.rst``).
